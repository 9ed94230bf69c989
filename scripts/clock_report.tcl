# Clock insertion and skew by clock at the slow corner, against the plan's limits
set ::env(FLOW_CORNERS) slow
source [file join [file dirname [info script]] .. flow scripts setup.tcl]

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/cts.odb"}]
read_db $database

# The constraints are read as before the tree, so that no port delay takes a
# reference pin and both modes can be read in one session, and the clocks
# are then propagated here.
proc read_mode {mode} {
  sta::clear_sta
  read_constraints $mode
  set_propagated_clock [all_clocks]
  estimate_parasitics -$::parasitics
}

# Routed databases are timed on global-route parasitics, others on placement.
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "placement"}]

# limits in ns: insertion and skew by clock, each tree from its mux
set limits {
  core_clk {3.0 0.6}
  l1_clk {2.7 0.8}
  l5_clk {2.7 0.8}
  ring_clk {2.7 0.8}
  scan_clk {2.7 0.8}
}
set tree_limit 2.4
set tree_spread_limit 0.5

set failures {}
set report [open $build_dir/clock_report.rpt w]
proc line {text} {
  puts $::report $text
  puts $text
}

# Mean of early and late arrival at each register clock pin of a clock, as
# sign-off measures it, flops and SRAMs apart.
proc sink_arrivals {latencies clock} {
  set flops {}
  set macros {}
  set pins [dict get $latencies $clock]
  dict for {pin corners} $pins {
    set arrival [expr {[dict get $corners slow] * 1e9}]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macros $arrival
    } else {
      lappend flops $arrival
    }
  }
  return [list $flops $macros]
}

proc mux_arrival {clock} {
  set name [string map {_clk {}} $clock]
  set vertex [lindex [[get_pins u_clock_reset.u_${name}_clk_mux.u_cell/X] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock slow]
}

proc check {name value limit} {
  if {$value > $limit} {
    lappend ::failures [format "%s %.3f ns over %.3f ns" $name $value $limit]
    return MISS
  }
  return ok
}

# functional trees
read_mode func
set latencies [::clock_arrival::latencies]
line [format "%-9s %6s %9s %9s %9s %9s %9s  %s" clock sinks mux_ns insert_ns tree_ns skew_ns sram_ns verdict]
set tree_insertion {}
foreach clock {core_clk l1_clk l5_clk ring_clk} {
  lassign [sink_arrivals $latencies $clock] flops macros
  set root [expr {[mux_arrival $clock] * 1e9}]
  set latest [tcl::mathfunc::max {*}$flops]
  set earliest [tcl::mathfunc::min {*}$flops]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$flops]] / [llength $flops]}]
  set tree [expr {$latest - $root}]
  set skew [expr {$latest - $earliest}]
  dict set tree_insertion $clock $tree
  lassign [dict get $limits $clock] insertion_limit skew_limit
  set verdicts [list [check "$clock insertion" $latest $insertion_limit] \
    [check "$clock skew" $skew $skew_limit] [check "$clock tree from its mux" $tree $tree_limit]]

  # SRAMs are clocked early on purpose: the figure is their lead on the flops' mean.
  set sram_lead "-"
  if {[llength $macros]} {
    set sram_lead [expr {$mean - [tcl::mathfunc::max {*}$macros]}]
    set sram_lead [format %.3f $sram_lead]
  }
  line [format "%-9s %6d %9.3f %9.3f %9.3f %9.3f %9s  %s" $clock [llength $flops] $root $latest $tree $skew \
    $sram_lead [expr {"MISS" in $verdicts ? "MISS" : "ok"}]]
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $tree_insertion]] - [tcl::mathfunc::min {*}[dict values $tree_insertion]]}]
line [format "tree insertion spread %.3f ns (limit %.1f) %s" $spread $tree_spread_limit \
  [check "tree insertion spread" $spread $tree_spread_limit]]

# scan_clk over all four trees
read_mode shift
lassign [sink_arrivals [::clock_arrival::latencies] scan_clk] flops macros
set latest [tcl::mathfunc::max {*}$flops]
set skew [expr {$latest - [tcl::mathfunc::min {*}$flops]}]
lassign [dict get $limits scan_clk] insertion_limit skew_limit
set verdicts [list [check "scan_clk insertion" $latest $insertion_limit] [check "scan_clk skew" $skew $skew_limit]]
line [format "%-9s %6d %9s %9.3f %9s %9.3f %9s  %s" scan_clk [llength $flops] - $latest - $skew - \
  [expr {"MISS" in $verdicts ? "MISS" : "ok"}]]
close $report

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] clock limits missed in $database"
}
puts "clock_report: every tree within its limits"
