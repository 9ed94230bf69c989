# Floorplan and scan targets on the placed design
source [file join [file dirname [info script]] .. flow scripts setup.tcl]

set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
read_db $placed
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

# outline: the frozen L, corner by corner, and the core margins
set frozen {0 0 2483.52 0 2483.52 1243.62 1241.76 1243.62 1241.76 2487.24 0 2487.24}
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [um [$point getX]] [um [$point getY]]
}
# The polygon repeats its first corner at the end.
if {[lrange $corners 0 1] eq [lrange $corners end-1 end]} {
  set corners [lrange $corners 0 end-2]
}
set found {}
foreach {x y} $corners {
  lappend found [format "%.2f %.2f" $x $y]
}
set wanted {}
foreach {x y} $frozen {
  lappend wanted [format "%.2f %.2f" $x $y]
}
if {[lsort $found] ne [lsort $wanted]} {
  fail "the die is not the frozen outline: corners $found"
}
set shape [outline]
set width [ord::microns_to_dbu [dict get $shape width]]
set height [ord::microns_to_dbu [dict get $shape height]]
set notch_x [ord::microns_to_dbu [dict get $shape notch_x]]
set notch_y [ord::microns_to_dbu [dict get $shape notch_y]]
lassign [core_box] core_left core_bottom core_right core_top
set core_frozen [list 20.16 18.90 [expr {2483.52 - 20.16}] [expr {2487.24 - 18.9}]]
foreach value [list $core_left $core_bottom $core_right $core_top] frozen_value $core_frozen {
  if {abs($value - $frozen_value) > 0.005} {
    fail [format "the core box is %.2f %.2f %.2f %.2f, frozen %.2f %.2f %.2f %.2f" \
      $core_left $core_bottom $core_right $core_top {*}$core_frozen]
    break
  }
}

# notch: no row, cell, pin or supply shape beyond the inner corner
set big 100000000
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_x $notch_y $big $big]} {
    fail "row [$row getName] lies in the notch"
    break
  }
}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $notch_x $notch_y $big $big]} {
    fail "instance [$inst getName] lies in the notch"
    break
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "port [$bterm getName] has no pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $notch_x $notch_y $big $big]} {
        fail "pin [$bterm getName] lies in the notch"
        break
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps $wire $notch_x $notch_y $big $big]} {
        fail "a [$net getName] strap lies in the notch"
        break
      }
    }
  }
}

# utilization inside the L core, counted on the rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) -
  ($core_right - ([um $notch_x] - $core_left)) * ($core_top - ([um $notch_y] - $core_bottom))}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.1f%% of the L core (%.0f um2 cells, %.0f um2 macros, %.0f um2 core)" \
  [expr {100.0 * $utilization}] $cell_area $macro_area $core_area]
if {$utilization > 0.62} {
  fail [format "utilization %.1f%% leaves no room for the clock tree and repair" [expr {100.0 * $utilization}]]
}

# macros: orientation and region by instance
set plan {
  u_l1_buf.u_macro    MX capture
  u_l5_buf0.u_macro   R0 capture
  u_l5_buf1.u_macro   MX capture
  u_l5_buf2.u_macro   R0 capture
  u_list_buf.u_macro  MX corner_south
  u_psum_buf.u_macro  R0 corner
  u_llr_bank0.u_macro MX backend
  u_llr_bank1.u_macro R0 backend
  u_llr_bank2.u_macro MX backend
  u_llr_bank3.u_macro R0 backend
}
foreach {name orient region} $plan {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "macro $name is missing"
    continue
  }
  if {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient], planned $orient"
  }
  set box [$inst getBBox]
  switch $region {
    capture {
      set good [expr {[$box yMin] >= $notch_y - 40000 && [um [$box xMin]] - $core_left < 1.0}]
    }
    corner_south {
      set good [expr {[$box xMax] <= $notch_x && [um [$box yMin]] - $core_bottom < 1.0}]
    }
    corner {
      set good [expr {[$box xMax] <= $notch_x && [$box yMax] <= $notch_y}]
    }
    backend {
      set good [expr {[$box xMin] >= $notch_x && [$box yMax] <= $notch_y && $core_right - [um [$box xMax]] < 2.0}]
    }
  }
  if {!$good} {
    fail "$name is outside its region ($region)"
  }
}
set capture_order {}
foreach name {u_l1_buf.u_macro u_l5_buf0.u_macro u_l5_buf1.u_macro u_l5_buf2.u_macro} {
  lappend capture_order [[[$block findInst $name] getBBox] yMin]
}
if {$capture_order ne [lsort -integer $capture_order]} {
  fail "the capture leg is not ordered u_l1_buf, u_l5_buf0, u_l5_buf1, u_l5_buf2 from the bottom"
}

# halos: no cell and no row within 40 um of a macro
set halo [ord::microns_to_dbu $macro_halo]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
      fail "row [$row getName] lies in the halo of [$macro getName]"
      break
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      fail "cell [$inst getName] lies in the halo of [$macro getName]"
      break
    }
  }
}

# pins: edge by port prefix, Metal2 on horizontal and Metal3 on vertical edges
proc pin_edge {bterm} {
  global width notch_x notch_y
  set box [$bterm getBBox]
  if {[$box xMin] == 0} { return west }
  if {[$box yMin] == 0} { return south }
  if {[$box xMax] == $width} { return east }
  if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} { return notch }
  if {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} { return notch }
  return inside
}
set sides {l1_ west l5_ notch ring_ south scan_ south core_ south rpt_ east stop_ east}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {prefix side} $sides {
    if {[string match $prefix* $name]} { set expected $side }
  }
  set edge [pin_edge $bterm]
  if {$expected eq ""} {
    fail "port $name has no planned edge"
  } elseif {$edge ne $expected} {
    fail "pin $name is on the $edge edge, planned $expected"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set wanted [expr {$edge in {south} || ($edge eq "notch" && [[$bterm getBBox] yMax] == $notch_y) ? "Metal2" : "Metal3"}]
  if {$layer ne $wanted} {
    fail "pin $name is on $layer, planned $wanted"
  }
}
foreach name {core_clk scan_clk} {
  if {[[[$block findBTerm $name] getBBox] xMax] > $notch_x} {
    fail "pin $name is not below the corner region"
  }
}
foreach name {l5_clk l5_rst_n l5_i[0] l5_q[0]} {
  set box [[$block findBTerm $name] getBBox]
  if {abs([$box xMin] - $notch_x) + abs([$box yMin] - $notch_y) > 200000} {
    fail "pin $name is not near the inner corner"
  }
}

# layers: signals on Metal2 to Metal5, supplies on TopMetal1 pins
if {$signal_layers ne {Metal2 Metal5}} {
  fail "the flow routes signals on $signal_layers"
}
set allowed {Metal2 Metal3 Metal4 Metal5}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} {
            fail "supply pin [$bterm getName] is on [[$box getTechLayer] getName]"
          }
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getName] ni $allowed} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# scan: every flop but the reset release stages is a scan flop on scan_en
proc through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend loads {*}[through_buffers [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set scan_enable_loads {}
foreach iterm [through_buffers [[$block findBTerm scan_en] getNet]] {
  dict set scan_enable_loads [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
    if {![dict exists $scan_enable_loads $name]} {
      fail "scan flop $name has no scan enable"
    }
  } elseif {[string match sg13g2_df* $master]} {
    # only a reset_sync has a stage2, and its stages stay plain
    if {![regexp {^(.*\.)stage[12]\$} $name -> prefix] || [$block findInst "${prefix}stage2\$_DFF_PN0_"] eq "NULL"} {
      fail "flop $name is not a scan flop"
    }
  }
}

# chains: from each scan_in to its scan_out, through scan flops only
set chained 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set length 0
  set last ""
  while {1} {
    set next ""
    foreach iterm [through_buffers $net] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  set chained [expr {$chained + $length}]
  if {!$length} {
    fail "[$bterm getName] starts no chain"
    continue
  }
  puts "scan: [$bterm getName] chain of $length flops ending at [$last getName]"
  if {[regexp {\.stage1\$} [$last getName]]} {
    fail "the chain from [$bterm getName] ends on a synchronizer's first stage"
  }
}
if {$chained != [llength $scan_flops]} {
  fail "chains hold $chained of [llength $scan_flops] scan flops"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] floorplan checks failed"
}
puts "check_floorplan: outline, notch, utilization, macros, halos, pins, layers and scan clean"
