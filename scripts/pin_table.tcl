# Die outline and block pins of a routed database, by interface and edge
# Usage: DB=build/flow/final.odb openroad -exit -no_init scripts/pin_table.tcl

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/final.odb"}]
read_db $database
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# outline
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [format "(%.2f, %.2f)" [um [$point getX]] [um [$point getY]]]
}
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
puts [format "outline %.2f x %.2f um, corners %s" $width $height [join $corners " "]]

# The notch corner is the one corner of the polygon inside the bounding box.
set notch_x ""
set notch_y ""
for {set i 0} {$i < [$points size]} {incr i} {
  set x [um [[$points get $i] getX]]
  set y [um [[$points get $i] getY]]
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x eq ""} { error "the outline has no notch corner" }
puts [format "notch from (%.2f, %.2f) to (%.2f, %.2f)" $notch_x $notch_y $width $height]

# edge of a pin centre
proc edge_of {x y} {
  global width height notch_x notch_y
  set tolerance 1.0
  if {$x < $tolerance} { return west }
  if {$y < $tolerance} { return south }
  if {abs($x - $width) < $tolerance} { return east }
  if {abs($y - $height) < $tolerance} { return north }
  if {abs($x - $notch_x) < $tolerance && $y > $notch_y - $tolerance} { return "notch vertical" }
  if {abs($y - $notch_y) < $tolerance && $x > $notch_x - $tolerance} { return "notch horizontal" }
  return inside
}

# one line a pin
set groups {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    puts "pin $name has no shape"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
      set layer [[$box getTechLayer] getName]
      set edge [edge_of $x $y]
      puts [format "pin %-16s %-6s %-16s %-7s %9.2f %9.2f" $name [string tolower [$bterm getIoType]] $edge $layer $x $y]
      set along [expr {$edge in {west east {notch vertical}} ? $y : $x}]
      regsub {\[.*} $name {} base
      dict lappend groups [list $base $edge $layer] $along
    }
  }
}

# ports of one name by edge and layer, with their span along the edge
foreach key [lsort [dict keys $groups]] {
  lassign $key base edge layer
  set spots [lsort -real [dict get $groups $key]]
  puts [format "group %-16s %-16s %-7s %3d pins %9.2f to %9.2f" $base $edge $layer [llength $spots] \
    [lindex $spots 0] [lindex $spots end]]
}

# supply pins
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps 0
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal1"} { incr straps }
    }
  }
  set shapes 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      incr shapes [llength [$bpin getBoxes]]
    }
  }
  puts "supply $name: $straps TopMetal1 strap shapes, $shapes pin shapes"
}
