# Detailed route and the final database, DEF and netlist
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/grt.odb

# detailed route
lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

# A diode on a routed net takes another detailed route.
if {[check_antennas -report_file $build_dir/route_antennas.rpt]} {
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
  check_antennas -report_file $build_dir/route_antennas.rpt
}
global_connect
save_stage route

# final database, DEF and netlist, written ahead of any extraction
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
