# Scan flop replacement
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/io.odb
read_constraints func

# The reset release stages stay plain flops, so shifting never resets a
# region. OpenROAD's scan_replace crashes on IHP once the power grid exists,
# so it runs here, ahead of the grid.
# A reset_sync is the only module with a flop named stage2; its stage1 goes
# with it.
set block [ord::get_db_block]
set release_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*\.)stage2\$} [$inst getName] -> prefix]} {
    foreach stage [$block getInsts] {
      if {[string match "${prefix}stage\[12\]\$*" [$stage getName]]} {
        lappend release_flops [get_cells [$stage getName]]
      }
    }
  }
}
puts "scan: [llength $release_flops] reset release flops kept plain"
set_dont_touch $release_flops
scan_replace
unset_dont_touch $release_flops

# scan enable to every scan flop; the chains are stitched after placement
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
puts "scan: $scan_flops scan flops, $plain_flops plain flops"

save_stage scan
