# Detailed route
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/grt.odb

# detailed route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

# A diode on a routed net takes another detailed route, and the rerouted
# nets can break the rule again, so up to three rounds are run. The fill
# leaves no room for the diodes, so it is taken out around the repair.
for {set round 0} {$round < 3 && [check_antennas -report_file $build_dir/route_antennas.rpt]} {incr round} {
  remove_fillers
  repair_antennas_all sg13g2_antennanp -iterations 3
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
}
global_connect
save_stage route
