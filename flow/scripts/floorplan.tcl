# L-shaped die and core on the frozen outline
source [file join [file dirname [info script]] setup.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design karajo_acq
read_constraints func

# ABC's buffers are left to timing repair after placement
remove_buffers

# Outline fixed at RTL freeze: a square without its northeast quarter, which
# is left to the L5 front end. The figures come from the frozen netlist at
# 52% starting utilization (see the flow document), and the notch corner lies
# on a whole site (0.96 um) and a whole pair of rows (7.56 um).
set width 2483.52
set height 2487.24
set notch_x 1241.76
set notch_y 1243.62
set margin 20.16
set margin_y 18.9

set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $margin $margin_y \
  [expr {$width - $margin}] $margin_y \
  [expr {$width - $margin}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin}] [expr {$height - $margin_y}] \
  $margin [expr {$height - $margin_y}]]
puts [format "floorplan: die %.2f x %.2f um, notch from (%.2f, %.2f)" $width $height $notch_x $notch_y]
initialize_floorplan -site CoreSite -die_area $die -core_area $core

# Routing tracks on the cell grid: 0.48 um across and 0.42 um along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage floorplan
