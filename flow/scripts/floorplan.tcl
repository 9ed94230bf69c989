# L-shaped die and core, sized from the synthesized area
source [file join [file dirname [info script]] setup.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design karajo_acq
read_constraints func

# ABC's buffers are left to timing repair after placement
remove_buffers

# areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline: a square of side S without its northeast quarter, which is left to
# the L5 front end. The L core at 52% gives
#   (S - 2m)^2 - (S/2)^2 = area / 0.52
# and each leg must still hold its macro stack (four macros, two channels of
# 100 um and one back gap of 40 um) within the core margin.
set utilization 0.52
set margin 20.16
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set side_by_area [expr {(4.0 * $margin + sqrt(4.0 * $margin * $margin + 3.0 * $core_target)) / 1.5}]
set capture_stack [expr {4 * 219.77 + 2 * 100.0 + 40.0}]
set side_by_legs [expr {2.0 * ($capture_stack + $margin)}]
set side [expr {max($side_by_area, $side_by_legs)}]

# Keep the notch corner on the site grid: x in 0.96 um steps and y in rows of
# 3.78 um, so both halves of the die start on a whole site and row.
set width [expr {ceil($side / 0.96) * 0.96}]
set height [expr {ceil($side / 7.56) * 7.56}]
set notch_x [expr {$width / 2.0}]
set notch_y [expr {$height / 2.0}]
set margin_y 18.9

puts [format "floorplan: cells %.0f um2, macros %.0f um2, side by area %.1f um, by legs %.1f um" \
  $cell_area $macro_area $side_by_area $side_by_legs]
puts [format "floorplan: die %.2f x %.2f um, notch from (%.2f, %.2f)" $width $height $notch_x $notch_y]

set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $margin $margin_y \
  [expr {$width - $margin}] $margin_y \
  [expr {$width - $margin}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin}] [expr {$height - $margin_y}] \
  $margin [expr {$height - $margin_y}]]
initialize_floorplan -site CoreSite -die_area $die -core_area $core

# Routing tracks on the cell grid: 0.48 um across and 0.42 um along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage floorplan
