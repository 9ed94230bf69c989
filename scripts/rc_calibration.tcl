# Routed length by layer and via count of every signal net, for the RC fit
source [file join [file dirname [info script]] .. flow scripts setup.tcl]

read_db $build_dir/route.odb
set out [open $build_dir/rc_lengths.txt w]
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set lengths [dict create]
  set vias 0
  set last {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        lassign $last x0 y0
        lassign $point x1 y1
        dict incr lengths [[$decoder getLayer] getName] [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set last [lrange $point 0 1]
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      incr vias
    } else {
      set last {}
    }
  }
  puts $out "[$net getName] $vias [dict get $lengths]"
}
close $out
