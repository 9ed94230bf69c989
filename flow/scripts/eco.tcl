# Slew, capacitance and timing ECO on the routed database, on extracted parasitics
# Global routing reads some long nets lighter than extraction does, so the
# last slew, capacitance and hold misses show only after routing. They are
# repaired here on parasitics extracted as sign-off extracts them, with the
# routed cells locked, and only the nets that the repair touches are routed
# again. The stage runs three times (ECO_ROUND 1 to 3), each on the
# extraction of the one before, because the reroute of the touched nets moved
# three of them over their limits on the release layout. The third round
# reads shift alone, with the trees' reference pins (see eco_ports.tcl).
source [file join [file dirname [info script]] setup.tcl]

set eco_round $::env(ECO_ROUND)
set spef_stage [dict get {1 route 2 eco1 3 eco2} $eco_round]
set result_stage [dict get {1 eco1 2 eco2 3 final} $eco_round]
read_db $build_dir/$spef_stage.odb

# Fill is taken out first, to leave room for new cells. Taken out after the
# parasitics are read, it left the resizer stopping on EST-0104.
remove_fillers

# Incremental global routing keeps the guides of every net that the repair
# leaves alone, so that the router works only on the changed ones.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Modes
# Rounds 1 and 2 read func, then shift, then func again. A port delay with a
# reference pin can't be replaced once it is set, so the first two are read
# without the trees' reference pins, as in the tree stage, and only the last
# one, for the timing repair, with them. Round 3 reads shift with them.
if {$eco_round < 3} {
  set ::clock_tree_built 0
  read_constraints func
  set_propagated_clock [all_clocks]
} else {
  set ::clock_tree_built 1
  read_constraints shift
}

# Parasitics extracted from the input database by extract.tcl, in a
# session of its own: after extract_parasitics the resizer stops on any
# estimate (EST-0104). Nets that the repair changes are estimated from
# placement; every other net keeps its extracted figure, once the estimate
# source is set back to placement after read_spef. The touched nets are
# routed again afterwards.
proc eco_parasitics {} {
  global corners build_dir spef_stage
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build_dir/${spef_stage}_$corner.spef
  }
  est::set_parasitics_src placement
  if {[info exists ::nets_before]} {
    eco_estimate_changed
  }
}

proc eco_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# A net whose pins changed since the snapshot below, or whose driver the
# repair moved, keeps a stale extracted
# figure after read_spef, where OpenSTA drops the pins that it can't find
# and gives a load new to the net no wire at all (a scan mux input moved to
# the port buffer's net read the buffer's own output arrival, and sign-off
# then found shift hold 0.15 ns worse than this stage had repaired it).
# Every such net is estimated from placement again.
proc eco_estimate_changed {} {
  global block nets_before
  set moved {}
  if {[info exists ::moved_clock_drivers]} {
    foreach name $::moved_clock_drivers {
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set moved [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [eco_pins $net]
        && ![dict exists $moved $name]} continue
    set found [get_nets -quiet $name]
    if {[llength $found] != 1} {
      error "eco: changed net $name not found by the timer"
    }
    est::estimate_parasitic_net $found
    incr count
  }
  sta::delays_invalid
  puts "eco: $count changed nets estimated"
}
eco_parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the database before the repair
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [eco_pins $net]
}

# Repair with the routed cells held in place. They are kept by name, since
# the handle of a cell that the tree balance removes is given to the next
# cell made.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# Rounds 1 and 2 repair the trees, slew, capacitance and timing; the last
# round only the misses that they leave by design.
if {$eco_round < 3} {
  source [file join [file dirname [info script]] eco_repair.tcl]
} else {
  source [file join [file dirname [info script]] eco_ports.tcl]
}

# resized cells may move, the others stay where they are routed
set locked [lmap name $locked {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set inst
}]
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [lindex [dict get $cells_before [$inst getName]] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net whose pins changed, or that reaches a cell that was added,
# resized or moved, is routed again.
set touched {}
foreach net [$block getNets] {
  set pins [eco_pins $net]
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name $net
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $now} {
      dict set touched $name $net
      break
    }
  }
}
foreach net [dict values $touched] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/${result_stage}_congestion.rpt

detailed_route -output_drc $build_dir/${result_stage}_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $build_dir/${result_stage}_antennas.rpt]} {incr round} {
  repair_antennas_all sg13g2_antennanp -iterations 3
  detailed_route -output_drc $build_dir/${result_stage}_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# result database, and after the last round the final DEF and netlist
save_stage $result_stage
if {$result_stage eq "final"} {
  write_def $build_dir/final.def
  write_verilog $build_dir/final.v
}
