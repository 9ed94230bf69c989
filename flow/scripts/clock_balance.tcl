# Tree balance after the tree builder, sourced by the tree stage
# The builder times each tree alone, and the core tree comes out more than a
# nanosecond deeper than the others. In shift every flop hangs on scan_clk,
# so the shorter trees get repeaters at their root, at the slow corner, until
# they lie within the spread target of the deepest.

set balance_spread 0.3
set balance_root_buffer sg13g2_buf_8

# register clock pins by clock, in ns at the slow corner, without SRAMs
proc flop_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} continue
      dict set found $clock [$inst getName] [expr {[dict get $corners slow] * 1e9}]
    }
  }
  return $found
}

proc mux_pin {clock} {
  set name [string map {_clk {}} $clock]
  return [get_pins u_clock_reset.u_${name}_clk_mux.u_cell/X]
}

proc mux_net {clock} {
  return [sta::sta_to_db_net [get_nets -of_objects [mux_pin $clock]]]
}

proc mux_arrival {clock} {
  set vertex [lindex [[mux_pin $clock] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] $clock slow] * 1e9}]
}

# A buffer between a net and some of its loads, placed at their centre.
# insert_buffer crashes on this flat netlist (makeNewInstName), so the
# buffer is made in the database.
proc buffer_loads {net loads master} {
  global block added
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_balance_$added]
  set branch [odb::dbNet_create $block clock_balance_net_$added]
  $branch setSigType CLOCK
  set xs 0
  set ys 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr xs $x
    incr ys $y
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  incr added
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set block [ord::get_db_block]
set added 0
set root_buffers {}

estimate_parasitics -placement

# core delay chain
# The builder delays the ungated core registers with a chain of buffers at
# the root, to meet the gated branches, but it overshoots: with five of them
# the ungated flops came out latest. Buffers are taken out of the chain as far
# as that narrows the spread of the core tree, judged from the arrivals of the
# flops behind the chain and of the others.
proc clock_path_through {inst members} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set cell [$driver getInst]
    if {[$cell getName] in $members} { return 1 }
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_mux2* $master]} { return 0 }
    set input [expr {[string match sg13g2_slgcp* $master] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return 0
}

set chain {}
set net [[[$block findInst core_clk_root] findITerm X] getNet]
while 1 {
  set next ""
  foreach iterm [loads_of $net] {
    if {[string match delaybuf_* [[$iterm getInst] getName]]} { set next [$iterm getInst] }
  }
  if {$next eq ""} break
  lappend chain $next
  set net [[$next findITerm X] getNet]
}

if {[llength $chain]} {
  set names [lmap inst $chain {$inst getName}]
  set core_flops [dict get [flop_latencies] core_clk]
  set chain_in [lindex [[get_pins [lindex $names 0]/A] vertices] 0]
  set chain_out [lindex [[get_pins [lindex $names end]/X] vertices] 0]
  set step [expr {([dict get [::clock_arrival::at_vertex $chain_out rise 1] core_clk slow] \
    - [dict get [::clock_arrival::at_vertex $chain_in rise 1] core_clk slow]) * 1e9 / [llength $chain]}]
  set behind {}
  set others {}
  dict for {name arrival} $core_flops {
    if {[clock_path_through [$block findInst $name] $names]} {
      lappend behind $arrival
    } else {
      lappend others $arrival
    }
  }
  set best 0
  set best_spread ""
  for {set count 0} {$count <= [llength $chain]} {incr count} {
    set shift [expr {$count * $step}]
    set high [expr {max([tcl::mathfunc::max {*}$behind] - $shift, [tcl::mathfunc::max {*}$others])}]
    set low [expr {min([tcl::mathfunc::min {*}$behind] - $shift, [tcl::mathfunc::min {*}$others])}]
    if {$best_spread eq "" || $high - $low <= $best_spread} {
      set best $count
      set best_spread [expr {$high - $low}]
    }
  }
  if {$best > 0} {
    foreach inst [lrange $chain end-[expr {$best - 1}] end] {
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm X] getNet]
      foreach iterm [loads_of $out_net] {
        $iterm disconnect
        $iterm connect $in_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
    }
  }
  puts [format "clock balance: core_clk %d of %d delay buffers removed, %.3f ns a buffer, spread %.3f ns" \
    $best [llength $chain] $step $best_spread]
  estimate_parasitics -placement
}

# core branches
# The builder's balance of gated against free branches is coarse: its delay
# buffers left the lanes 0.6 ns behind the branch of the FFT gate. Each round
# takes the latest and the earliest core register. A delay buffer on the
# latest one's clock path is taken out, nearest the register first, if the
# branch behind it stays clear of the earliest; else the gate of the earliest
# gets a buffer at its clock input, if its branch stays clear of the latest.
# The tree is timed again after every change, since a buffer's delay depends
# on its load.
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_mux2* $master]} break
    lappend path $cell
    set input [expr {[string match sg13g2_slgcp* $master] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return $path
}

proc branch_range {core_flops member} {
  global block
  set low ""
  set high ""
  dict for {name arrival} $core_flops {
    if {$member ni [clock_path [$block findInst $name]]} continue
    if {$low eq "" || $arrival < $low} { set low $arrival }
    if {$high eq "" || $arrival > $high} { set high $arrival }
  }
  return [list $low $high]
}

proc remove_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [loads_of $out_net] {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

set balance_step 0.1
for {set round 0} {$round < 24} {incr round} {
  set core_flops [dict get [flop_latencies] core_clk]
  set latest_name ""
  set earliest_name ""
  dict for {name arrival} $core_flops {
    if {$latest_name eq "" || $arrival > [dict get $core_flops $latest_name]} { set latest_name $name }
    if {$earliest_name eq "" || $arrival < [dict get $core_flops $earliest_name]} { set earliest_name $name }
  }
  set latest [dict get $core_flops $latest_name]
  set earliest [dict get $core_flops $earliest_name]

  set changed 0
  foreach cell [clock_path [$block findInst $latest_name]] {
    if {![string match delaybuf_* [$cell getName]]} continue
    lassign [branch_range $core_flops $cell] low high
    if {$low - $balance_step >= $earliest} {
      puts [format "clock balance: %s taken out, branch %.3f to %.3f ns, core %.3f to %.3f" \
        [$cell getName] $low $high $earliest $latest]
      remove_buffer $cell
      set changed 1
    }
    break
  }
  if {!$changed} {
    set gate ""
    foreach cell [clock_path [$block findInst $earliest_name]] {
      if {[string match sg13g2_slgcp* [[$cell getMaster] getName]]} {
        set gate $cell
        break
      }
    }
    if {$gate eq ""} break
    lassign [branch_range $core_flops $gate] low high
    if {$high + $balance_step > $latest} break
    puts [format "clock balance: buffer ahead of %s, branch %.3f to %.3f ns, core %.3f to %.3f" \
      [$gate getName] $low $high $earliest $latest]
    buffer_loads [[$gate findITerm CLK] getNet] [list [$gate findITerm CLK]] $balance_root_buffer
  }
  estimate_parasitics -placement
}

proc tree_delays {} {
  set tree {}
  dict for {clock flops} [flop_latencies] {
    dict set tree $clock [expr {[tcl::mathfunc::max {*}[dict values $flops]] - [mux_arrival $clock]}]
  }
  return $tree
}

# tree roots, compared from the mux, since the mux arrival differs by port.
# A repeater is added to every tree that lies beyond the spread target and
# the trees are timed again, since a repeater's delay depends on its load.
for {set round 0} {$round < 16} {incr round} {
  set tree [tree_delays]
  set slowest [tcl::mathfunc::max {*}[dict values $tree]]
  set short {}
  dict for {clock value} $tree {
    if {$slowest - $value > $balance_spread} {
      lappend short $clock
    }
  }
  if {![llength $short]} break
  foreach clock $short {
    set net [mux_net $clock]
    buffer_loads $net [loads_of $net] $balance_root_buffer
    dict incr root_buffers $clock
  }
  estimate_parasitics -placement
}
dict for {clock value} [tree_delays] {
  puts [format "clock balance: %s tree %.3f ns from its mux" $clock $value]
}

dict for {clock count} $root_buffers {
  puts "clock balance: $clock root $count buffers"
}
puts "clock balance: $added buffers in all"
