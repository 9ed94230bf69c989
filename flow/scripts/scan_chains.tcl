# Scan chains stitched by location, sourced after global placement
# OpenROAD's execute_dft_plan crashes on this design, so the chains are built
# here: five in the core domain and one each in l1, l5 and ring, never across
# clocks, each ordered in rows that alternate direction.

# clock domain of a flop: the clock mux at the root of its tree
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_mux2* $master]} { return [$cell getName] }
    set input [expr {[string match sg13g2_slgcp* $master] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return ""
}

set block [ord::get_db_block]
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_root $inst] $inst
}
dict for {root flops} $domains {
  puts "scan: [llength $flops] flops under $root"
}

# chains by domain, scan_in and scan_out bit by chain
set plan {}
foreach {pattern chains} {*core* 5 *l1* 1 *l5* 1 *ring* 1} {
  set flops {}
  dict for {root members} $domains {
    if {[string match $pattern $root]} { lappend flops {*}$members }
  }
  if {![llength $flops]} { error "no scan flops under a clock mux matching $pattern" }

  # rows of 50 um, alternating direction
  set ordered {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / 50000}]
    lappend ordered [list $band [expr {$band % 2 ? -$x : $x}] $flop]
  }
  set ordered [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $ordered]] {lindex $entry 2}]
  set size [expr {([llength $ordered] + $chains - 1) / $chains}]
  for {set i 0} {$i < $chains} {incr i} {
    lappend plan [lrange $ordered [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
  }
}

# Each scan_out is the last flop ANDed with scan_mode, so in func the port is
# held low by case analysis and carries no core-clock path to its 10 ns budget.
set out_gate [[ord::get_db] findMaster sg13g2_and2_2]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set bit 0
foreach chain $plan {
  # End no chain on a synchronizer's first stage.
  while {[regexp {\.stage1\$} [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }

  set scan_in [$block findBTerm scan_in\[$bit\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$bit]
    $scan_in connect $net
  }
  foreach flop $chain {
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
  }

  # scan_out moves from its tie net to a gate on the last flop
  set scan_out [$block findBTerm scan_out\[$bit\]]
  set out_net [odb::dbNet_create $block scan_out_$bit]
  $scan_out connect $out_net
  set port_buffer [odb::dbInst_create $block $out_gate scan_out_gate_$bit]
  [$port_buffer findITerm A] connect $net
  [$port_buffer findITerm B] connect $scan_mode_net
  [$port_buffer findITerm X] connect $out_net
  $port_buffer setLocation {*}[[lindex $chain end] getLocation]
  $port_buffer setPlacementStatus PLACED
  puts "scan: chain $bit of [llength $chain] flops"
  incr bit
}
