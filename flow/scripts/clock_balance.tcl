# Tree balance after the tree builder, sourced by the tree stage
# The builder times each tree alone, and the core tree comes out more than a
# nanosecond deeper than the others. In shift every flop hangs on scan_clk,
# so the shorter trees get repeaters at their root, at the slow corner, until
# they lie within the spread target of the deepest.

set balance_spread 0.35
set balance_root_buffer sg13g2_buf_8
set balance_root_step 0.13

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

estimate_parasitics -placement
set latest {}
set tree {}
dict for {clock flops} [flop_latencies] {
  dict set latest $clock [tcl::mathfunc::max {*}[dict values $flops]]
  dict set tree $clock [expr {[dict get $latest $clock] - [mux_arrival $clock]}]
}
set slowest [tcl::mathfunc::max {*}[dict values $tree]]

# tree roots, compared from the mux, since the mux arrival differs by port
dict for {clock value} $tree {
  if {$slowest - $value <= $balance_spread} continue
  set count [expr {int(ceil(($slowest - $value - $balance_spread) / $balance_root_step))}]
  for {set i 0} {$i < $count} {incr i} {
    set net [mux_net $clock]
    buffer_loads $net [loads_of $net] $balance_root_buffer
  }
  puts "clock balance: $clock root $count buffers"
}

puts "clock balance: $added buffers in all"
