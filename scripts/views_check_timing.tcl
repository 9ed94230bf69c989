# Hand-off netlist, parasitics and constraints of one mode and corner, read back in sta
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set failures 0

# libraries of the corner
set suffix [dict get {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m40C} $corner]
set sram_suffix [dict get {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_$suffix.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_${corner}_$sram_suffix.lib
}

# netlist, parasitics and constraints
read_verilog $views/karajo_acq.v
link_design karajo_acq
puts "VIEWCHECK netlist [llength [get_cells *]] instances, [llength [get_ports *]] ports"
read_spef $views/karajo_acq_$corner.spef

# The constraints stand alone: no file of a tool is sourced, and no port
# budget procedure is called.
set sdc_file [open $views/karajo_acq_$mode.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set outside [regexp -all -inline -line {^.*(\msource\M|at_mean_arrival|mean_clock_arrival|clock_arrival::).*$} $sdc_text]
if {[llength $outside]} {
  puts "VIEWCHECK FAIL karajo_acq_$mode.sdc reaches outside itself: [lindex $outside 0]"
  incr failures
} else {
  puts "VIEWCHECK karajo_acq_$mode.sdc: [llength [split $sdc_text \n]] lines, no source and no port budget procedure"
}
read_sdc $views/karajo_acq_$mode.sdc

# unconstrained endpoints and other setup faults
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  puts "VIEWCHECK FAIL check_setup reports the lines above"
  incr failures
} else {
  puts "VIEWCHECK check_setup -verbose: clean"
}
sta::redirect_string_begin
report_checks -unconstrained -path_delay max -group_path_count 1 -format end
set unconstrained [sta::redirect_string_end]
if {[regexp -nocase {unconstrained} $unconstrained]} {
  puts $unconstrained
  puts "VIEWCHECK FAIL report_checks -unconstrained lists an unconstrained path"
  incr failures
}

# worst slack, every check type
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "VIEWCHECK slack %s %s setup %.3f hold %.3f" $mode $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# port timing for the comparison with the timing model
# For an input, setup is the data delay from the port to the register, plus
# its setup time, less the clock latency at the register; hold likewise with
# the early delays. For an output it is the arrival at the port from the
# clock edge at the clock port. Each is taken with the derates of the SDC and
# again without them, and an input also gives the delay of its driving cell.
proc port_figures {uncertainty} {
  set rows {}
  foreach port {l1_i[0] l1_q[1] l5_i[0] l5_q[1] ring_in[0] ring_in_valid rpt_ready stop_core_req stop_l5_req} {
    foreach delay {max min} {
      set path_end [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1] 0]
      if {$path_end eq ""} {
        error "no $delay path from $port"
      }
      set points [get_property $path_end points]
      set port_arrival [get_property [lindex $points 0] arrival]
      set driver [expr {[get_property [lindex $points 1] arrival] - $port_arrival}]
      set end_arrival [get_property [lindex $points end] arrival]
      set slack [get_property $path_end slack]
      set clock [get_full_name [get_property $path_end endpoint_clock]]
      if {$delay eq "max"} {
        set required [expr {$slack + $end_arrival - [get_property [get_clocks $clock] period]}]
        set figure [expr {$end_arrival - $port_arrival - $required - [dict get $uncertainty setup $clock]}]
        lappend rows [list $port setup $clock $figure $slack $driver]
      } else {
        set required [expr {$end_arrival - $slack}]
        set figure [expr {$required - [dict get $uncertainty hold $clock] - ($end_arrival - $port_arrival)}]
        lappend rows [list $port hold $clock $figure $slack $driver]
      }
    }
  }
  foreach port {ring_out[0] ring_out_valid rpt_data[0] rpt_valid stop_core_ack stop_l5_ack} {
    foreach delay {max min} {
      set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1] 0]
      if {$path_end eq ""} {
        error "no $delay path to $port"
      }
      set clock [get_full_name [get_property $path_end endpoint_clock]]
      set arrival [get_property [lindex [get_property $path_end points] end] arrival]
      lappend rows [list $port [expr {$delay eq "max" ? "output_max" : "output_min"}] $clock $arrival \
        [get_property $path_end slack] 0.0]
    }
  }
  return $rows
}

if {$mode eq "func"} {
  set sdc_file [open $views/karajo_acq_$mode.sdc]
  set uncertainty {}
  foreach {-> side value clock} [regexp -all -inline -line {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} [read $sdc_file]] {
    dict set uncertainty $side $clock $value
  }
  close $sdc_file
  set derated [port_figures $uncertainty]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set underated [port_figures $uncertainty]

  set ports_file [open $views/check/ports_$corner.tsv w]
  foreach row $derated plain $underated {
    lassign $row port kind clock figure slack
    lassign $plain - - - plain_figure - driver
    puts $ports_file [join [list $port $kind $clock [format %.4f $figure] [format %.4f $plain_figure] \
      [format %.4f $driver] [format %.4f $slack]] \t]
  }
  close $ports_file
  puts [exec cat $views/check/ports_$corner.tsv]
}

if {$failures} {
  puts "VIEWCHECK FAIL $failures failures"
  exit 1
}
puts "VIEWCHECK done"
