# Tree balance on the extracted parasitics, sourced by the ECO stage
# The tree stage balances on placement estimates. Extracted, the release
# layout read the core tree 0.22 ns longer from its mux than the estimate,
# and the ring tree 0.09 ns shorter, so core skew, the spread between the
# trees and scan_clk missed their targets by up to 0.11 ns. The moves of
# the tree stage are made again here on extracted figures: a delay buffer
# on the latest core branch is taken out, or a buffer goes ahead of the
# earliest branch; short trees get a root buffer; and in shift the tree
# whose flops see scan_clk earliest gets a buffer ahead of its mux input.
# Each move is judged again after the parasitics are read back, and the
# targets keep a margin for the reroute of the nets that it touches.

set rebalance_core_skew 0.45
set rebalance_spread 0.35
set rebalance_scan_skew 0.65
set rebalance_step 0.12
set rebalance_buffer sg13g2_buf_8
set rebalance_fanout 8
set rebalance_added 0

# register clock pins by instance, in ns at the slow corner, without SRAMs
proc rebalance_arrivals {} {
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

proc rebalance_pin_arrival {name clock} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] $clock slow] * 1e9}]
}

proc rebalance_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# clock cells above a register or clock buffer up to its mux, nearest first
proc rebalance_path {inst} {
  set path {}
  set input [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? "A" : "CLK"}]
  set net [[$inst findITerm $input] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_mux2* $master]} {
      return [list $path $cell]
    }
    lappend path $cell
    set input [expr {[string match sg13g2_slgcp* $master] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return [list $path ""]
}

# earliest and latest register behind a clock cell, and of the others
proc rebalance_range {arrivals paths member} {
  set low ""
  set high ""
  set out_low ""
  set out_high ""
  dict for {name arrival} $arrivals {
    if {$member in [dict get $paths $name]} {
      if {$low eq "" || $arrival < $low} { set low $arrival }
      if {$high eq "" || $arrival > $high} { set high $arrival }
    } else {
      if {$out_low eq "" || $arrival < $out_low} { set out_low $arrival }
      if {$out_high eq "" || $arrival > $out_high} { set out_high $arrival }
    }
  }
  return [list $low $high $out_low $out_high]
}

# A buffer between a net and some of its loads, at their centre. The
# loads move to a new net, so both nets are routed again.
proc rebalance_buffer_loads {net loads} {
  global block rebalance_added rebalance_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $rebalance_buffer] eco${::eco_round}_clock_$rebalance_added]
  set branch [odb::dbNet_create $block eco${::eco_round}_clock_net_$rebalance_added]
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
  incr rebalance_added
  return $buffer
}

proc rebalance_remove {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [rebalance_loads $out_net] {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# parasitics after a change: estimates for the new nets, extraction for the
# rest, read at the slow corner only, since the trees are judged there
proc rebalance_retime {} {
  global build_dir spef_stage
  estimate_parasitics -placement
  read_spef -corner slow $build_dir/${spef_stage}_slow.spef
  est::set_parasitics_src placement
  eco_estimate_changed
}

# core branches
for {set round 0} {$round < 30} {incr round} {
  set core [dict get [rebalance_arrivals] core_clk]
  set paths {}
  dict for {name arrival} $core {
    dict set paths $name [lindex [rebalance_path [$block findInst $name]] 0]
  }
  set latest_name ""
  set earliest_name ""
  dict for {name arrival} $core {
    if {$latest_name eq "" || $arrival > [dict get $core $latest_name]} { set latest_name $name }
    if {$earliest_name eq "" || $arrival < [dict get $core $earliest_name]} { set earliest_name $name }
  }
  set latest [dict get $core $latest_name]
  set earliest [dict get $core $earliest_name]
  puts [format "clock rebalance: core_clk %.3f to %.3f ns, skew %.3f, latest %s, earliest %s" \
    $earliest $latest [expr {$latest - $earliest}] $latest_name $earliest_name]
  if {$latest - $earliest <= $rebalance_core_skew} break

  # A buffer that the tree stage or the builder added for delay on the
  # latest register's path is taken out, nearest the register first, when
  # the core range does not widen and the net above keeps to the fanout
  # limit. The range is judged from the branch behind the buffer, moved by
  # its delay, and the registers outside it.
  set changed 0
  foreach cell [dict get $paths $latest_name] {
    set name [$cell getName]
    if {![regexp {^(delaybuf_|clock_balance_|eco[0-9]_clock_)} $name]} continue
    set delay [expr {[rebalance_pin_arrival $name/X core_clk] - [rebalance_pin_arrival $name/A core_clk]}]
    lassign [rebalance_range $core $paths $cell] low high out_low out_high
    set in_net [[$cell findITerm A] getNet]
    set out_net [[$cell findITerm X] getNet]
    set fanout [expr {[llength [rebalance_loads $in_net]] - 1 + [llength [rebalance_loads $out_net]]}]
    set new_range [expr {max($high - $delay, $out_high) - min($low - $delay, $out_low)}]
    if {$new_range <= $latest - $earliest + 0.005 && $fanout <= $rebalance_fanout} {
      puts [format "clock rebalance: %s taken out (%.3f ns), branch %.3f to %.3f ns" $name $delay $low $high]
      rebalance_remove $cell
      set changed 1
      break
    }
  }

  # Else the highest clock cell above the earliest register whose branch
  # stays clear of the latest gets a buffer ahead of it. Gated branches and
  # ungated leaves alike, and the test unit's own leaves, which sat
  # 0.57 ns apart on the release layout because two of them hang across an
  # SRAM strip.
  if {!$changed} {
    set target ""
    foreach cell [dict get $paths $earliest_name] {
      lassign [rebalance_range $core $paths $cell] low high
      if {$high + $rebalance_step > $latest} break
      set target $cell
      set target_range [list $low $high]
    }
    if {$target eq ""} break
    set input [expr {[string match sg13g2_slgcp* [[$target getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$target findITerm $input]
    puts [format "clock rebalance: buffer ahead of %s, branch %.3f to %.3f ns" [$target getName] {*}$target_range]
    rebalance_buffer_loads [$iterm getNet] [list $iterm]
  }
  rebalance_retime
}

# tree roots, compared from the mux output
for {set round 0} {$round < 6} {incr round} {
  set tree {}
  set muxes {}
  dict for {clock flops} [rebalance_arrivals] {
    set latest_name ""
    dict for {name arrival} $flops {
      if {$latest_name eq "" || $arrival > [dict get $flops $latest_name]} { set latest_name $name }
    }
    set mux [lindex [rebalance_path [$block findInst $latest_name]] 1]
    dict set muxes $clock $mux
    dict set tree $clock [expr {[dict get $flops $latest_name] - [rebalance_pin_arrival [$mux getName]/X $clock]}]
  }
  set slowest [tcl::mathfunc::max {*}[dict values $tree]]
  set short {}
  dict for {clock value} $tree {
    puts [format "clock rebalance: %s tree %.3f ns from its mux" $clock $value]
    if {$slowest - $value > $rebalance_spread} {
      lappend short $clock
    }
  }
  if {![llength $short]} break
  foreach clock $short {
    set net [[[dict get $muxes $clock] findITerm X] getNet]
    puts "clock rebalance: $clock root buffer"
    rebalance_buffer_loads $net [rebalance_loads $net]
  }
  rebalance_retime
}

# scan_clk over all trees
# In shift every register hangs on scan_clk through its tree's mux. The
# tree whose registers see it earliest gets a buffer ahead of its mux's
# scan input, if its latest register stays clear of the latest overall.
set tree_of {}
set mux_of {}
dict for {clock flops} [rebalance_arrivals] {
  dict for {name arrival} $flops {
    dict set tree_of $name $clock
  }
  set mux [lindex [rebalance_path [$block findInst [lindex [dict keys $flops] 0]]] 1]
  dict set mux_of $clock $mux
}
sta::clear_sta
read_constraints shift
set_propagated_clock [all_clocks]
rebalance_retime
for {set round 0} {$round < 6} {incr round} {
  set low {}
  set high {}
  dict for {name arrival} [dict get [rebalance_arrivals] scan_clk] {
    set clock [dict get $tree_of $name]
    if {![dict exists $low $clock] || $arrival < [dict get $low $clock]} { dict set low $clock $arrival }
    if {![dict exists $high $clock] || $arrival > [dict get $high $clock]} { dict set high $clock $arrival }
  }
  set earliest [tcl::mathfunc::min {*}[dict values $low]]
  set latest [tcl::mathfunc::max {*}[dict values $high]]
  dict for {clock value} $low {
    puts [format "clock rebalance: scan_clk on %s %.3f to %.3f ns" $clock $value [dict get $high $clock]]
  }
  puts [format "clock rebalance: scan_clk %.3f to %.3f ns, skew %.3f" $earliest $latest [expr {$latest - $earliest}]]

  if {$latest - $earliest <= $rebalance_scan_skew} break
  set first ""
  dict for {clock value} $low {
    if {$value == $earliest} { set first $clock }
  }
  if {[dict get $high $first] + $rebalance_step > $latest} break
  set iterm [[dict get $mux_of $first] findITerm A1]
  puts "clock rebalance: buffer ahead of the $first mux's scan input"
  rebalance_buffer_loads [$iterm getNet] [list $iterm]
  rebalance_retime
}
puts "clock rebalance: $rebalance_added buffers added"
