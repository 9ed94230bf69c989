# Clock trees from the clock muxes, then timing repair on the built trees
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/place.odb
read_constraints func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# clock trees
# Each functional tree starts at its clock_mux output. Leaves take eight
# sinks at most, because Liberty's fanout limit of 8 holds on clock nets too.
# The trees are routed on Metal4 and Metal5, whose extracted resistance is a
# fifth of the platform's Metal2 figure, so repeaters every 600 um rather
# than 300 took 0.18 ns off the core tree. Further apart changed nothing,
# since the builder buffers every branch point anyway. Dummy loads are left
# out, because the builder hung up to 24 of them on one buffer and broke the
# fanout limit.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 600 -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# The builder moves each mux to the root of its tree, so the port repeaters
# follow the tree.
source [file join [file dirname [info script]] clock_ports.tcl]

# every buffer of the trees sized for its load
source [file join [file dirname [info script]] clock_sizing.tcl]
place_leaf_buffers
size_clock_buffers
detailed_placement
save_stage cts_tree

# trees balanced by hand, clocks propagated as in sign-off
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] clock_fanout.tcl]
source [file join [file dirname [info script]] scan_clock.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
detailed_placement

# Shift hold
# Every flop is clocked by scan_clk in shift, so paths between trees and along
# the chains are repaired here first. Port paths are left to func, because
# these constraints are read as before the tree and so have no reference pin.
sta::clear_sta
read_constraints shift
set_propagated_clock [all_clocks]
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]
estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.03
detailed_placement

# port budgets now follow the propagated trees
sta::clear_sta
set ::clock_tree_built 1
read_constraints func

# Shift paths run from flop to flop through the SCD pins, which the func
# constraints leave untimed. The flow times their hold here on the same
# trees, so that hold repair covers them in this mode too.
unset_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_*]
set_false_path -setup -to [get_pins */SCD]

estimate_parasitics -placement
report_clock_latency -clocks {core_clk l1_clk l5_clk ring_clk} -scenes slow
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# timing repair in func, both corners
# Global routing reads the worst paths about 0.7 ns slower than placement
# does, and its repair, under incremental routing, did not recover weak gates
# that drive long wires: in run 41 the test's stage-3 path read +0.12 ns here
# and ended at -0.51 ns there. So setup is repaired here with 0.3 ns of margin.
repair_timing -setup -repair_tns 100 -setup_margin 0.3
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

# supplies of the cells added here
global_connect

estimate_parasitics -placement
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
save_stage cts
