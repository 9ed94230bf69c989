# Hand-off abstract read back into OpenROAD against the die outline of the DEF
set views $::env(VIEWS)
set failures 0

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $views/karajo_acq.lef
set master [[ord::get_db] findMaster karajo_acq]
if {$master eq "NULL"} {
  puts "VIEWCHECK FAIL no master karajo_acq"
  exit 1
}

# die outline from the DEF header
set def_file [open $::env(FLOW_BUILD)/final.def]
set header [read $def_file 200000]
close $def_file
regexp {UNITS DISTANCE MICRONS (\d+)} $header -> def_units
regexp {DIEAREA([^;]*);} $header -> die_points
set xs {}
set ys {}
foreach {x y} [regexp -all -inline {\-?\d+} $die_points] {
  lappend xs [expr {$x * 1.0 / $def_units}]
  lappend ys [expr {$y * 1.0 / $def_units}]
}
set width [tcl::mathfunc::max {*}$xs]
set height [tcl::mathfunc::max {*}$ys]
set notch_x $width
set notch_y $height
foreach x $xs y $ys {
  if {$x > 0 && $x < $width} { set notch_x $x }
  if {$y > 0 && $y < $height} { set notch_y $y }
}
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "VIEWCHECK die from the DEF: %.2f by %.2f um, notch from (%.2f, %.2f), L area %.0f um2" \
  $width $height $notch_x $notch_y $l_area]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# size and class
set size [list [um [$master getWidth]] [um [$master getHeight]]]
puts "VIEWCHECK master karajo_acq: class [$master getType], size [join $size { by }] um"
if {abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001} {
  puts "VIEWCHECK FAIL size is not the die's bounding box"
  incr failures
}

# A box lies in the notch when it overlaps the notch with some area.
proc in_notch {box} {
  lassign $box left bottom right top
  return [expr {$right > $::notch_x + 0.0005 && $top > $::notch_y + 0.0005}]
}

# obstructions: each layer covers the L exactly and nothing of the notch
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[in_notch $corners]} {
    puts "VIEWCHECK FAIL obstruction on $layer in the notch: $corners"
    incr failures
  }
  lassign $corners left bottom right top
  dict set covered $layer [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0.0}]
  dict set covered $layer [expr {[dict get $covered $layer] + ($right - $left) * ($top - $bottom)}]
}
foreach polygon [$master getPolygonObstructions] {
  set layer [[$polygon getTechLayer] getName]
  set points {}
  set vertices [[$polygon getPolygon] getPoints]
  for {set i 0} {$i < [$vertices size]} {incr i} {
    set point [$vertices get $i]
    lappend points "([um [$point getX]] [um [$point getY]])"
  }
  puts "VIEWCHECK polygon obstruction on $layer: [join $points]"
}
dict for {layer area} $covered {
  puts [format "VIEWCHECK obstruction %-9s %10.0f um2 (%.4f of the L)" $layer $area [expr {$area / $l_area}]]
  if {abs($area - $l_area) > 1.0} {
    puts "VIEWCHECK FAIL obstruction on $layer does not cover the L exactly"
    incr failures
  }
}
foreach layer {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $covered $layer]} {
    puts "VIEWCHECK FAIL no obstruction on $layer"
    incr failures
  }
}
if {[dict exists $covered TopMetal2]} {
  puts "VIEWCHECK FAIL TopMetal2 is obstructed, where the chip grid crosses the block"
  incr failures
}

# pins by edge and layer
# expected edge and layer of each port group, by pattern in this order
set expected {
  {l1_*} west Metal3
  {l5_i* l5_q*} notch_west Metal3
  {l5_clk l5_rst_n} notch_south Metal2
  {ring_* core_clk core_rst_n scan_*} south Metal2
  {rpt_* stop_*} east Metal3
  {VDD VSS} interior TopMetal1
}
proc edge_of {box} {
  lassign $box left bottom right top
  set edges {}
  if {$left == 0} { lappend edges west }
  if {$right == $::width} { lappend edges east }
  if {$bottom == 0} { lappend edges south }
  if {$top == $::height} { lappend edges north }
  if {$right == $::notch_x && $bottom >= $::notch_y} { lappend edges notch_west }
  if {$top == $::notch_y && $left >= $::notch_x} { lappend edges notch_south }
  if {![llength $edges]} { return interior }
  return [join $edges +]
}
set found {}
set pin_count 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set group ""
  foreach {patterns edge layer} $expected {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group [list $patterns $edge $layer]
        break
      }
    }
    if {$group ne ""} break
  }
  if {$group eq ""} {
    puts "VIEWCHECK FAIL pin $name belongs to no interface"
    incr failures
    continue
  }
  lassign $group patterns edge layer
  incr pin_count
  set boxes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr boxes
      set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      set pin_layer [[$box getTechLayer] getName]
      set pin_edge [edge_of $corners]
      dict lappend found "$patterns|$pin_edge|$pin_layer" $name
      if {$pin_edge ne $edge || $pin_layer ne $layer || [in_notch $corners]} {
        puts "VIEWCHECK FAIL pin $name on $pin_layer at $corners ($pin_edge), expected $edge on $layer"
        incr failures
      }
    }
  }
  if {!$boxes} {
    puts "VIEWCHECK FAIL pin $name has no shape"
    incr failures
  }
}
dict for {key names} $found {
  lassign [split $key |] patterns edge layer
  puts [format "VIEWCHECK pins %-34s %4d shapes of %2d pins, edge %-12s %s" $patterns [llength $names] \
    [llength [lsort -unique $names]] $edge $layer]
}
puts "VIEWCHECK $pin_count pins"

if {$failures} {
  puts "VIEWCHECK FAIL $failures failures"
  exit 1
}
puts "VIEWCHECK done"
