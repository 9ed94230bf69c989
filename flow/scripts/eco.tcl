# Slew, capacitance and timing ECO on the routed database, on extracted parasitics
# Global routing reads some long nets lighter than extraction does, so the
# last slew, capacitance and hold misses show only after routing. They are
# repaired here on parasitics extracted as sign-off extracts them, with the
# routed cells locked, and only the nets that the repair touches are routed
# again.
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/route.odb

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

# Parasitics extracted from route.odb by extract.tcl, in a session of its
# own: after extract_parasitics the resizer stops on any estimate (EST-0104).
set ::clock_tree_built 1
read_constraints func

# Shift hold through the SCD pins, as in the tree stage
unset_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_*]
set_false_path -setup -to [get_pins */SCD]

# Nets that the repair changes are estimated from placement; every other net
# keeps its extracted figure, once the estimate source is set back to
# placement after read_spef. The touched nets are routed again afterwards.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_$corner.spef
}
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
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# repair with the routed cells held in place
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
est::set_parasitics_src placement

# Slew and capacitance on the extracted parasitics
# repair_design is not used here. It judges a fix on the placement estimate
# of the net, which reads long nets light, so it left the misses of run 17 as
# they were (SRAM data inputs at 0.94 ns behind a sg13g2_buf_4 1.2 mm away);
# and the timer counts antenna diodes as fanout, which sign-off does not, so
# on run 18 it split diode nets with weak buffers into paths that had met
# timing (a sg13g2_buf_1 that it added took 0.45 ns of a path that then
# failed by 0.14 ns). Instead every net over its limit on the extracted
# figures, and every SRAM input above 0.5 ns of its slow-corner limit of
# 0.595 ns, gets the strongest size of its driver's kind, or a
# sg13g2_buf_16 beside a driver that has none. The SRAM margin covers the
# reroute after this stage, which left an SRAM input at 0.598 ns on run 19.
# Clock nets are left to the tree stage.
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [get_property $pin slew_max] > 0.5} {
        lappend pins $name
      }
    }
  }
  return [lsort -unique $pins]
}

# insert_buffer crashes on this flat netlist (makeNewInstName), so buffers
# and swaps are made in the database.
set strengthened {}
set eco_buffers 0
foreach name [limit_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "eco: violating pin $name not found"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[dict exists $strengthened [$net getName]] || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind] && $master ne "sg13g2_${kind}_16"} {
    $driver swapMaster [[ord::get_db] findMaster sg13g2_${kind}_16]
    $driver setPlacementStatus PLACED
    dict set strengthened [$net getName] "$master to sg13g2_${kind}_16"
  } else {
    # The loads keep their net, so that its extracted figure still holds
    # behind the buffer, which sits at the driver's pin.
    set output [$net getFirstOutput]
    lassign [$output getAvgXY] found x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] eco_buffer_$eco_buffers]
    set stub [odb::dbNet_create $block eco_net_$eco_buffers]
    $output disconnect
    $output connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr eco_buffers
    dict set strengthened [$net getName] "sg13g2_buf_16 after $master"
  }
}
dict for {name change} $strengthened {
  puts "eco: $name $change"
}
puts "eco: [dict size $strengthened] nets strengthened on the extracted parasitics"

# timing, after every change of cells
# The cells changed in the database behind the estimator's back, so the
# parasitics are set up again as at the start (else EST-0104). The
# strengthened nets keep their names and their extracted figures; the stubs
# are estimated.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_$corner.spef
}
est::set_parasitics_src placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# resized cells may move, the others stay where they are routed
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
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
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
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $build_dir/eco_antennas.rpt]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# final database, DEF and netlist
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
