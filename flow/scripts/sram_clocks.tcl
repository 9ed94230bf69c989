# SRAM clock pins ahead of their read flops, sourced by the tree stage
# Read data leave an SRAM 6.56 ns after its clock at the slow corner, so each
# read port must be clocked early against the flops that take its DOUT. The
# tree builder hangs the SRAMs on leaves of its macro tree, up to 1.1 mm away,
# and they came out 0.1 to 0.4 ns late. Each port's clock pin is moved to a
# pair of buffers of its own, one at the tap and one beside the macro, fed
# from the tree net nearest to the macro among those that arrive early
# enough.

set sram_lead 0.30
set write_lead 0.10
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_16]

# net arrival in ns at the slow corner
proc net_arrival {net clock} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {$pin eq ""} { return "" }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock slow]} { return "" }
  return [expr {[dict get $arrivals $clock slow] * 1e9}]
}

# flops that take a read port's data, through at most three buffers
proc read_flops {sram port} {
  set found {}
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend found [$inst getName]
        } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# flops that drive a port's address, data and enables, through at most three
# buffers
proc write_flops {sram port} {
  set found {}
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp "^${port}_(ADDR|DIN|MEN|WEN)" $pin] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set level 0} {$level < 4} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend found [$inst getName]
        break
      }
      if {![string match sg13g2_buf* [[$inst getMaster] getName]]} break
      set net [[$inst findITerm A] getNet]
    }
  }
  return [lsort -unique $found]
}

# whether a clock net's path from its mux passes no clock gate
proc ungated {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_mux2* $master]} { return 1 }
    if {![string match sg13g2_buf* $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# tree nets of a clock that no clock gate lies behind, with their arrival
proc tree_nets {clock} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf* $master]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {![ungated $net]} continue
    set arrival [net_arrival $net $clock]
    if {$arrival eq ""} continue
    lappend found [list $net $arrival]
  }
  return $found
}

# A tree buffer left without loads goes, and so on up the tree.
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { return }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return }
    set inst [$driver getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} { return }
    set up [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $up
  }
}

estimate_parasitics -placement
set flop_arrivals [flop_latencies]
set moved 0
set pair_buffers {}
foreach sram [[ord::get_db_block] getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  foreach port {A B} {
    set clock_pin [$sram findITerm ${port}_CLK]
    if {$clock_pin eq "NULL"} continue
    set old_net [$clock_pin getNet]
    if {$old_net eq "NULL"} continue
    # A read port leads its read flops. A write-only port is clocked with the
    # flops that drive it, a little early, so that its hold does not rest on
    # a long leaf wire.
    set flops [read_flops $sram $port]
    set lead $sram_lead
    if {![llength $flops]} {
      set flops [write_flops $sram $port]
      set lead $write_lead
    }
    if {![llength $flops]} continue

    # the clock of the port, and the mean arrival of its read flops
    set clock ""
    set sum 0.0
    set count 0
    dict for {name_clock members} $flop_arrivals {
      foreach flop $flops {
        if {[dict exists $members $flop]} {
          set clock $name_clock
          set sum [expr {$sum + [dict get $members $flop]}]
          incr count
        }
      }
    }
    if {!$count} continue
    set target [expr {$sum / $count - $lead}]

    # nearest tree net whose arrival leaves room for two buffers before the target
    set box [$clock_pin getBBox]
    set pin_x [$box xMin]
    set pin_y [$box yMin]
    set best ""
    set best_distance ""
    # A net that already drives eight loads is passed over, since the tap
    # would make it nine and the fanout split after this script would then
    # add a stage to every branch of it.
    foreach entry [tree_nets $clock] {
      lassign $entry net arrival
      if {$arrival > $target - 0.25 || $arrival < $target - 0.5} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
      }
      if {$loads >= 8} continue
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "sram clocks: [$sram getName] $port no tree net arrives before [format %.3f $target] ns"
      continue
    }
    set tap_arrival [net_arrival $best $clock]

    # one buffer at the tap drives the wire to a second beside the clock pin
    set name [string map {. _} [$sram getName]]_${port}_clk
    lassign [[[$best getFirstOutput] getInst] getLocation] tap_x tap_y
    set net $best
    foreach {suffix x y} [list tap $tap_x $tap_y pin $pin_x $pin_y] {
      set buffer [odb::dbInst_create [ord::get_db_block] $sram_buffer ${name}_$suffix]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create [ord::get_db_block] ${name}_${suffix}_net]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend pair_buffers $buffer
    }
    $clock_pin disconnect
    $clock_pin connect $net
    remove_unloaded $old_net
    incr moved
    puts [format "sram clocks: %s %s from %s (%.3f ns, %.0f um away), its flops at %.3f ns" \
      [$sram getName] $port [$best getName] $tap_arrival [expr {$best_distance / 1000.0}] \
      [expr {$sum / $count}]]
  }
}
puts "sram clocks: $moved ports moved"

# The buffer beside the pin drives a single SRAM clock pin, so the pairs are
# sized for their load like the rest of the tree.
size_clock_buffers $pair_buffers
