# Global route, timing repair on routed parasitics, antenna repair, fill
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/port_hold.odb

# Shift hold comes first. OpenSTA cannot replace an input delay that has a
# reference pin, so the shift constraints are read before the func ones, as
# before the tree. Their port paths were repaired in a session of their own
# (port_hold.tcl).
read_constraints shift
set_propagated_clock [all_clocks]
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]

# routing resources
# Metal2 is crowded by the cell pins, so the router is kept further off it;
# this halved detailed routing against a flat adjustment.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Hold repair runs on global-route parasitics written out and read back as
# SPEF. The nets that it changes are then estimated from placement, while
# every other net, the clock trees too, keeps its routed figure. Under
# incremental routing hold repair had not ended after 23 minutes; this way it
# took seconds. Setup repair stays under incremental routing, because a long
# net that it buffers or resizes reads far too short from placement.
proc annotate_routed {} {
  global build_dir
  estimate_parasitics -global_routing -spef_file $build_dir/grt.spef
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $build_dir/grt_$corner.spef
  }
}

proc repair_setup {} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 100 -setup_margin 0.3
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_tns -digits 3
}

# global route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/grt_congestion.rpt -verbose
annotate_routed

# Hold margin
# The SDC already holds the 50 ps hold uncertainty and the 5% derates that
# sign-off applies, so the margin only covers the gap between these
# parasitics and extraction. The ECO stage repairs whatever extraction still
# finds with the same 0.05 ns, with every routed cell in place. A margin of
# 0.2 ns here padded 5,426 endpoints of release 1.1 whose worst slack was
# -0.007 ns, most of its hold delay cells.
set hold_margin 0.05

# hold in shift
# Every flop hangs on scan_clk here, so paths between the trees count.
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $build_dir/grt_congestion_shift.rpt

# func, with port budgets from the built trees
sta::clear_sta
set ::clock_tree_built 1
read_constraints func

# Shift hold through the SCD pins, as in the tree stage
unset_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_*]
set_false_path -setup -to [get_pins */SCD]

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair sees a transition limit of 0.75 ns in this session, against the
# kit's 2.5 ns. The kit's NAND3 and OAI21 come in one size only, and in run 42
# three such gates in the test's stage-3 path each drove 230 to 450 um of wire
# at 1.2 ns of slew, which setup repair only buffered at the far end (-0.49
# ns). The limit makes repair_design buffer them at the driver.
set_max_transition 0.75 [current_design]

# Slew and capacitance first with margins, on the read-back parasitics, since
# under incremental routing with the margins this step had not ended after
# 20 minutes. Setup, then hold, then setup again on the routes that the hold
# buffers moved.
annotate_routed
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $build_dir/grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_setup
annotate_routed
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $build_dir/grt_congestion_final.rpt
estimate_parasitics -global_routing
report_worst_slack -min -digits 3
repair_setup
report_worst_slack -min -digits 3

# SRAM pin diodes
# check_antennas counts an SRAM input's gate area but not the macro's own
# wire to that gate, which takes up to 41% of the limit, and a driver
# protects a gate only from the layer whose metal joins the two, so a route
# that climbs to Metal5 can leave an SRAM input over the limit on the GDS.
# Every SRAM input therefore gets a sg13g2_antennanp of its own in front of
# its pin just past the halo, and every gate that an SRAM output drives gets
# one beside it. They go in after timing repair, which would count them as
# fanout.
proc halo_spot {iterm gap} {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

proc add_diode {net x y} {
  global diode_count
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] sram_diode_$diode_count]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diode_count
}

global_route -start_incremental
set diode_count 0
set input_diodes 0
set output_diodes 0
set gap [ord::microns_to_dbu [expr {$macro_halo + 2.0}]]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      add_diode $net {*}[halo_spot $iterm $gap]
      incr input_diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
        add_diode $net {*}[[$load getInst] getLocation]
        incr output_diodes
      }
    }
  }
}
puts "grt: $input_diodes diodes at SRAM inputs, $output_diodes at gates behind SRAM outputs"
if {$input_diodes == 0 || $output_diodes == 0} {
  error "grt: no SRAM pin diode placed"
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_diodes.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# antennas
repair_antennas_all sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $build_dir/grt_antennas.rpt

# Fill has no decap cells, whose Metal1 breaks M1.b. It is placed before
# detailed routing so that the router sees it.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
save_stage grt
