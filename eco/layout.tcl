# Layout ECO on the 1.0 final database: changed cones copied in, placed and routed
source [file join [file dirname [info script]] .. flow scripts setup.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# Fill is taken out first, to leave room for the new cells.
remove_fillers

# Incremental global routing keeps the guides of every net that the ECO
# leaves alone, so that the router works only on the changed ones.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# connectivity for the netlist diff
proc dump_connectivity {path} {
  set channel [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $channel "I [$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      puts $channel "P [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType]"
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $channel "B [$bterm getName] [$net getName] [$bterm getIoType]"
  }
  close $channel
}

set cone_copy [list python3 [file join $project_dir eco cone_copy.py] \
  --new $::env(ECO_NEW_NETLIST) --liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
dump_connectivity $build_dir/layout_start.dump
puts [exec {*}$cone_copy --old $::env(ECO_OLD_NETLIST) --db $build_dir/layout_start.dump \
  --work $build_dir/layout_diff --plan $build_dir/layout_plan.txt 2>@1]

# Every cell of the start database is locked, so that only the new ones move.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# The plan is applied as written. Its lines are split on spaces, not read as
# Tcl lists, because the names carry escaped brackets.
set touched {}
set channel [open $build_dir/layout_plan.txt]
while {[gets $channel line] >= 0} {
  set fields [split $line " "]
  lassign $fields action first second third
  switch $action {
    net { odb::dbNet_create $block $first }
    inst { odb::dbInst_create $block [$db findMaster $second] $first }
    connect { [[$block findInst $first] findITerm $second] connect [$block findNet $third] }
    disconnect { [[$block findInst $first] findITerm $second] disconnect }
    delete { odb::dbInst_destroy [$block findInst $first] }
    rename { [$block findInst $first] rename $second }
    destroy { odb::dbNet_destroy [$block findNet $first] }
    place {
      set inst [$block findInst $first]
      $inst setLocation $second $third
      $inst setPlacementStatus PLACED
    }
    touched { lappend touched $first }
    default { error "layout: unknown plan line $line" }
  }
}
close $channel

# New cells legalized around the locked ones. These are kept by name, after
# the plan renamed some, since a destroyed cell's handle is given to the next
# cell made.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    lappend locked [$inst getName]
  }
}
detailed_placement

# Setup of the new cones, repaired by sizing on placement estimates with
# only the new cells free. The margin is 0.8 ns, because the new nets route
# around a finished layout: on the first ECO layout the new pairing compare
# (38 gates from u_l5_link.info to the sequencer state) read 0.56 ns slower
# extracted than estimated here, and the 1.0 ECO stage after this one, which
# repairs with 0.05 ns on estimates of the nets that it changes, left it at
# -0.146 ns. Buffering and cloning are left out, since they reroute old nets.
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach name $locked {
  [$block findInst $name] setDoNotTouch 1
}
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin 0.8 -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_worst_slack -max -digits 3
foreach name $locked {
  [$block findInst $name] setDoNotTouch 0
}
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The edited database must implement the new netlist at every register,
# macro and output before it is routed.
dump_connectivity $build_dir/layout_edited.dump
puts [exec {*}$cone_copy --verify --db $build_dir/layout_edited.dump --work $build_dir/layout_verify 2>@1]

# touched nets routed again
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "layout: [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/layout_congestion.rpt

# A diode on a routed net takes another detailed route, and the rerouted
# nets can break the rule again, so up to three rounds are run.
detailed_route -output_drc $build_dir/layout_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $build_dir/layout_antennas.rpt]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route -output_drc $build_dir/layout_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage route
