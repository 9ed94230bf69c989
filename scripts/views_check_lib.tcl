# Timing model of one corner read back in sta, its port arcs set beside the netlist's port timing
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set check_dir $views/check
set failures 0

read_liberty $views/karajo_acq_$corner.lib
set cell [get_lib_cells karajo_acq_$corner/karajo_acq]
if {$cell eq ""} {
  puts "VIEWCHECK FAIL no cell karajo_acq in karajo_acq_$corner.lib"
  exit 1
}
puts "VIEWCHECK library karajo_acq_$corner: cell karajo_acq with [llength [get_lib_pins karajo_acq_$corner/karajo_acq/*]] ports"

# a test top that holds the model, with the netlist's own port list
set netlist [open $views/karajo_acq.v]
set text [read $netlist 20000]
close $netlist
if {![regexp {module karajo_acq \(([^;]*)\);(.*?)\n\s*(wire|[a-z0-9_]+ [a-z\\])} $text -> port_list declarations]} {
  puts "VIEWCHECK FAIL no port list in karajo_acq.v"
  exit 1
}
set connections {}
foreach port [split [string map {" " "" "\n" ""} $port_list] ,] {
  lappend connections ".$port\($port\)"
}
set top_file [open $check_dir/model_top_$corner.v w]
puts $top_file "module model_top ($port_list);"
foreach line [split $declarations \n] {
  if {[regexp {^\s*(input|output)} $line]} {
    puts $top_file $line
  }
}
puts $top_file " karajo_acq u_model ([join $connections {, }]);"
puts $top_file "endmodule"
close $top_file
read_verilog $check_dir/model_top_$corner.v
link_design model_top
set_load 0.020 [all_outputs]

# arc value of the model between two of its pins, largest of rise and fall
proc arc {from to role} {
  set worst ""
  foreach edge [get_timing_edges -from [get_pins u_model/$from] -to [get_pins u_model/$to]] {
    foreach arc [$edge timing_arcs] {
      if {[$arc role] ne $role} continue
      foreach value [$edge arc_delays $arc] {
        set value [sta::time_sta_ui $value]
        if {$worst eq "" || $value > $worst} { set worst $value }
      }
    }
  }
  return $worst
}

# the netlist's port timing from the timing read-back of func at this corner
set ports_name $check_dir/ports_$corner.tsv
if {![file exists $ports_name]} {
  puts "VIEWCHECK FAIL no port timing of the netlist in $ports_name"
  exit 1
}
set ports_file [open $ports_name]
set rows [split [string trim [read $ports_file]] \n]
close $ports_file

# The model has no driving cell and no derate, so it is held to the
# netlist's figure without derates and, at an input, without the driver.
# It has a single clock-to-output table, taken on the late path, so the
# early arrival at an output is listed beside it but not judged.
set tolerance 0.1
puts [format "VIEWCHECK %-15s %-10s %-9s %8s %8s %8s %8s %8s %8s" port arc clock model sign-off \
  underated driver expected difference]
foreach row $rows {
  lassign [split $row \t] port kind clock figure underated driver slack
  switch $kind {
    setup { set model [arc $clock $port setup] }
    hold { set model [arc $clock $port hold] }
    output_max { set model [arc $clock $port "Reg Clk to Q"] }
    output_min { set model [arc $clock $port "Reg Clk to Q"] }
  }
  if {$model eq ""} {
    puts "VIEWCHECK FAIL no $kind arc from $clock to $port in the model"
    incr failures
    continue
  }
  set expected [expr {$kind eq "hold" ? $underated + $driver : $underated - $driver}]
  set difference [expr {$model - $expected}]
  puts [format "VIEWCHECK %-15s %-10s %-9s %8.3f %8.3f %8.3f %8.3f %8.3f %+8.3f" $port $kind $clock $model $figure \
    $underated $driver $expected $difference]
  if {$kind ne "output_min" && abs($difference) > $tolerance} {
    puts "VIEWCHECK FAIL $port $kind of the model is $difference ns from the netlist's"
    incr failures
  }
}

if {$failures} {
  puts "VIEWCHECK FAIL $failures failures"
  exit 1
}
puts "VIEWCHECK done"
