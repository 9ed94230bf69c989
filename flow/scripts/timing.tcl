# Timing at placement: slow corner, both corners loaded, ideal clocks
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/place.odb
read_constraints func
estimate_parasitics -placement

set report [open $build_dir/timing.rpt w]

# worst and total negative slack by clock
puts $report [format "%-10s %10s %10s %10s" clock wns_ns tns_ns failing]
foreach clock {core_clk l1_clk l5_clk ring_clk} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_group $clock -corner slow -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $report [format "%-10s %10.3f %10.3f %10d" $clock $worst $total $failing]
}

# worst core_clk paths with their logic depth
puts $report ""
puts $report [format "%8s %6s  %-50s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -path_group core_clk -corner slow -group_path_count 10 -endpoint_path_count 1] {
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  # the launching register's output is not a logic level
  incr depth -1
  puts $report [format "%8.3f %6d  %-50s %s" [get_property $path_end slack] $depth \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

sta::redirect_string_begin
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
puts $report "\n[sta::redirect_string_end]"
close $report
puts [exec cat $build_dir/timing.rpt]
