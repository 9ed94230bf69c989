# Shift hold of the port paths, on the built trees
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/cts.odb

# The tree, global-route and ECO stages read the shift constraints ahead of
# func and without the trees' reference pins, and leave the port paths to
# func. In shift a port's budget counts from scan_clk's mean arrival at all
# the tester ports' registers, so a port path can meet func hold and miss
# shift hold (run 47: -4.5 ps from stop_l5_req). OpenSTA takes only one set
# of reference-pin delays in a session, so these paths get a session of
# their own. Paths between registers are left to the other stages.
set ::clock_tree_built 1
read_constraints shift
set_false_path -hold -from [all_registers] -to [all_registers]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
report_worst_slack -min -digits 3

# The margin covers the routed clock trees, which placement estimates read
# short, and the repairs of later stages around these paths.
repair_timing -hold -hold_margin 0.1
report_worst_slack -min -digits 3
detailed_placement
check_placement -verbose
global_connect
save_stage port_hold
