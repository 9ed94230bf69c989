# Clock buffer sizes by level and load, sourced by the tree stage
# The tree builder and our own tree scripts place sg13g2_buf_16 everywhere,
# including leaves that drive eight flops (36 fF on average in release 1.1).
# In the kit's Liberty every sg13g2_buf_N reaches the same output transition
# at N times the load of sg13g2_buf_1 (0.16 ns at 23.4 fF a unit of drive at
# the slow corner), and its internal energy and input capacitance grow with N
# as well. Each buffer takes the smallest size whose load stays within a
# share of its drive. A leaf may carry 10 fF a unit (0.08 ns of transition and
# about 0.17 ns of delay at the slow corner), which puts most leaves on
# sg13g2_buf_4 and the heaviest, often the furthest, on sg13g2_buf_8. Buffers above the leaves carry 4 fF a unit, which keeps most
# of them on sg13g2_buf_16 at about 0.13 ns a stage, because scan_clk crosses
# the deepest tree in shift and has had only 23 ps left under its 2.7 ns of
# insertion. Their loads still fall by the leaves' input pins (15.9 fF down to
# 3.5 fF each). The builder's delay buffers (delaybuf_*) balance branches by
# their delay and keep their size. sg13g2_buf_1 is left out, because 100 um of
# leaf wire takes most of its share.

set clock_buffer_sizes {2 4 8 16}
set clock_leaf_load_per_drive 10.0e-15
set clock_tree_load_per_drive 4.0e-15

proc clock_buffer_master {load height} {
  set per_drive [expr {$height == 0 ? $::clock_leaf_load_per_drive : $::clock_tree_load_per_drive}]
  foreach size $::clock_buffer_sizes {
    if {$load <= $size * $per_drive} {
      return sg13g2_buf_$size
    }
  }
  return sg13g2_buf_[lindex $::clock_buffer_sizes end]
}

# A buffer drives a clock net when its output net is marked CLOCK.
proc clock_buffer_net {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "" }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { return "" }
  return $net
}

# Buffers nearest the sinks are sized first, because each buffer's load
# holds the input pins of the buffers below it.
proc clock_buffer_height {inst heights} {
  upvar $heights memo
  set name [$inst getName]
  if {[info exists memo($name)]} { return $memo($name) }
  set height 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[clock_buffer_net $load] ne ""} {
      set height [expr {max($height, [clock_buffer_height $load memo] + 1)}]
    }
  }
  set memo($name) $height
  return $height
}

# Sizes the given clock buffers, or every one, and returns how many changed.
proc size_clock_buffers {{insts {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  if {![llength $insts]} {
    set insts [$block getInsts]
  }
  set buffers {}
  array set heights {}
  foreach inst $insts {
    if {[clock_buffer_net $inst] eq ""} continue
    if {[string match delaybuf_* [$inst getName]]} continue
    lappend buffers [list [clock_buffer_height $inst heights] $inst]
  }

  # Ideal clock nets get no wire estimate, so the clocks are propagated
  # first. A swap drops the estimate of the nets at the swapped cell, so the
  # wire of every net is read before any swap, and each load is that wire
  # plus the pins as they are when the buffer's turn comes.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set scene [sta::cmd_scene]
  set wires {}
  foreach entry $buffers {
    set inst [lindex $entry 1]
    set net [get_nets -of_objects [get_pins [$inst getName]/X]]
    dict set wires [$inst getName] [$net wire_capacitance $scene max]
  }

  set changed 0
  set counts {}
  foreach entry [lsort -integer -index 0 $buffers] {
    lassign $entry height inst
    set net [get_nets -of_objects [get_pins [$inst getName]/X]]
    set load [expr {[dict get $wires [$inst getName]] + [$net pin_capacitance $scene max]}]
    set master [clock_buffer_master $load $height]
    if {$master ne [[$inst getMaster] getName]} {
      $inst swapMaster [$db findMaster $master]
      incr changed
    }
    dict incr counts $master
  }
  estimate_parasitics -placement
  dict for {master count} $counts {
    puts "clock sizing: $count $master"
  }
  puts "clock sizing: $changed of [llength $buffers] clock buffers resized"
  return $changed
}

# Leaf buffers beside their sinks
# The builder left some branch points of the gated lane trees driving flops
# directly from up to 450 um away, and those flops saw 196 ps of clock slew
# at typical after routing, over the 150 ps limit. A buffer that drives only
# registers is moved to the centre of its sinks when it lies more than
# 100 um (the cluster diameter) from it, so the long wire moves above it,
# where a stronger buffer drives it.
proc place_leaf_buffers {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set net [clock_buffer_net $inst]
    if {$net eq ""} continue
    set sum_x 0
    set sum_y 0
    set count 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [$master isBlock]} {
        set leaf 0
        break
      }
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {!$leaf || !$count} continue
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    lassign [$inst getLocation] inst_x inst_y
    if {abs($x - $inst_x) + abs($y - $inst_y) <= 100000} continue
    puts [format "clock sizing: %s moved %.0f um to its %d sinks" [$inst getName] \
      [expr {(abs($x - $inst_x) + abs($y - $inst_y)) / 1000.0}] $count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "clock sizing: $moved leaf buffers moved beside their sinks"
}
