# Wire RC by corner
# The platform's values are nominal. Sign-off extracts the slow corner with
# 12% more capacitance and the fast one with 12% less, so each loaded corner
# gets the platform's values scaled the same way.

set rc_scale {slow 1.12 typ 1.0 fast 0.88}

set rc_file [open $::platform_dir/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file

foreach line $rc_lines {
  set line [string trim $line]
  if {![regexp {^(set_layer_rc|set_wire_rc)\s} $line]} continue
  set command [lindex $line 0]
  set options [lrange $line 1 end]
  foreach corner $::corners {
    set scaled {}
    for {set i 0} {$i < [llength $options]} {incr i} {
      set key [lindex $options $i]
      lappend scaled $key
      if {$key in {-signal -clock -data}} continue
      set value [lindex $options [incr i]]
      if {[string match -*capacitance $key]} {
        set value [expr {$value * [dict get $rc_scale $corner]}]
      }
      lappend scaled $value
    }
    $command {*}$scaled -corner $corner
  }
}
