# Scan chains ordered by clock leaf, sourced by the tree stage
# The chains stitched after placement follow rows, so nearly every hop joins
# flops on two different leaf buffers, and in shift the skew between those
# leaves must be covered by hold delay cells on the SCD pins. Once the trees
# are built, each domain's chains are stitched again in the order of a walk
# down its tree: the branches of a net are taken nearest first, and the flops
# of a leaf one after the other. Most hops then stay on one leaf net, and the
# rest join leaves that share a parent. Every chain keeps its scan_in and
# scan_out bit and its domain.

proc scan_order_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_mux2* $master]} { return $cell }
    set input [expr {[string match sg13g2_slgcp* $master] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return ""
}

proc scan_order_distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# Walks the clock net from the cursor position and appends its scan flops
# to the order: the flops of the net itself first, nearest next, then each
# branch, nearest first.
proc scan_order_walk {net} {
  global scan_order scan_cursor
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend flops $inst
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend branches [list $inst [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_slgcp* $master]} {
      lappend branches [list $inst [[$inst findITerm GCLK] getNet]]
    }
  }
  while {[llength $flops]} {
    lassign $scan_cursor x y
    set best 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
      if {[scan_order_distance [lindex $flops $i] $x $y] < [scan_order_distance [lindex $flops $best] $x $y]} {
        set best $i
      }
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend scan_order $flop
    set scan_cursor [$flop getLocation]
  }
  while {[llength $branches]} {
    lassign $scan_cursor x y
    set best 0
    for {set i 1} {$i < [llength $branches]} {incr i} {
      if {[scan_order_distance [lindex $branches $i 0] $x $y] < [scan_order_distance [lindex $branches $best 0] $x $y]} {
        set best $i
      }
    }
    set branch_net [lindex $branches $best 1]
    set branches [lreplace $branches $best $best]
    if {$branch_net ne "NULL"} {
      scan_order_walk $branch_net
    }
  }
}

# the net that feeds the first SCD of a chain, found from its scan_in port
# through the port buffer and any repair buffers
proc scan_order_head {bit} {
  set net [[[ord::get_db_block] findBTerm scan_in\[$bit\]] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} { return $net }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  error "scan order: no scan flop behind scan_in\[$bit\]"
}

# A repair buffer on an old hop that lost its loads goes, and so on back.
proc scan_order_prune {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
      if {[llength [$net getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}

set block [ord::get_db_block]

# chain bits by domain, from the present stitching
set domain_bits {}
set heads {}
for {set bit 0} {[$block findBTerm scan_in\[$bit\]] ne "NULL"} {incr bit} {
  set head [scan_order_head $bit]
  dict set heads $bit $head
  foreach iterm [$head getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      dict lappend domain_bits [[scan_order_root [$iterm getInst]] getName] $bit
      break
    }
  }
}

set hops 0
set leaf_hops 0
dict for {root bits} $domain_bits {
  set mux [$block findInst $root]
  set scan_order {}
  set scan_cursor [$mux getLocation]
  scan_order_walk [[$mux findITerm X] getNet]

  # every scan flop of the domain must be on the walk
  set expected 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [scan_order_root $inst] eq $mux} {
      incr expected
    }
  }
  if {$expected != [llength $scan_order]} {
    error "scan order: $root has $expected scan flops, the walk found [llength $scan_order]"
  }

  set size [expr {([llength $scan_order] + [llength $bits] - 1) / [llength $bits]}]
  foreach bit [lsort -integer $bits] {
    set chain [lrange $scan_order 0 [expr {$size - 1}]]
    set scan_order [lrange $scan_order $size end]

    # End no chain on a synchronizer's first stage.
    while {[regexp {\.stage1\$} [[lindex $chain end] getName]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }

    set net [dict get $heads $bit]
    foreach flop $chain {
      set scd [$flop findITerm SCD]
      $scd disconnect
      $scd connect $net
      set clock_net [[$flop findITerm CLK] getNet]
      if {[info exists previous_clock]} {
        incr hops
        if {$previous_clock eq $clock_net} { incr leaf_hops }
      }
      set previous_clock $clock_net
      set net [[$flop findITerm Q] getNet]
    }
    unset previous_clock

    # scan_out gate at the new last flop
    set gate [$block findInst scan_out_gate_$bit]
    set input [$gate findITerm A]
    $input disconnect
    $input connect $net
    $gate setLocation {*}[[lindex $chain end] getLocation]
    $gate setPlacementStatus PLACED
    puts "scan order: chain $bit under $root, [llength $chain] flops"
  }
}
puts "scan order: $leaf_hops of $hops hops on one leaf net"
puts "scan order: [scan_order_prune] repair buffers of the old hops removed"
