# Clock insertion and skew by clock on the sign-off parasitics, slow corner, one mode a session
set ::env(FLOW_CORNERS) slow
source [file join [file dirname [info script]] .. flow scripts setup.tcl]

foreach name {CLOCK_MODE CLOCK_SPEF} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set mode $::env(CLOCK_MODE)
if {$mode ni {func shift}} {
  error "CLOCK_MODE is $mode, not func or shift"
}
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/final.odb"}]
set spef $::env(CLOCK_SPEF)

set report_file $build_dir/clock_report_$mode.rpt
file delete $report_file
proc line {text} {
  set channel [open $::report_file a]
  puts $channel $text
  close $channel
  puts $text
}

# inputs
# The parasitics are the ones that sign-off extracts from this layout. A
# missing, foreign or older file stops the report, because placement
# estimates read the trees up to 0.3 ns differently.
foreach input [list $database $spef] {
  if {![file exists $input]} {
    error "$input is missing; run signoff first, so that it extracts the layout"
  }
}
if {[file mtime $spef] < [file mtime $database]} {
  error "$spef is older than $database"
}
set channel [open $spef]
set header [read $channel 2000]
close $channel
if {![regexp -line {^\*DESIGN "([^"]*)"} $header -> spef_design] || $spef_design ne "karajo_acq"} {
  error "$spef is not a SPEF of karajo_acq"
}
if {![regexp -line {^\*DATE "([^"]*)"} $header -> spef_date]} {
  error "$spef has no *DATE line"
}
set spef_md5 [lindex [exec md5sum $spef] 0]

read_db $database
read_constraints $mode
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

line "clock report, mode $mode, slow corner"
line "layout      [file normalize $database]"
line "parasitics  [file normalize $spef]"
line "            *DATE \"$spef_date\", md5 $spef_md5"

# parasitics on every loaded driver
# Extraction leaves out only outputs that drive nothing (unread SRAM ports),
# so any other unannotated driver means that the SPEF is not of this layout.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts {}
set unloaded 0
foreach text [split $annotation \n] {
  set text [string trim $text]
  if {$text eq ""} continue
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $text -> count kind]} {
    dict set counts $kind $count
    continue
  }
  set pin [get_pins -quiet $text]
  if {[llength $pin] != 1} {
    error "report_parasitic_annotation: unread line \"$text\""
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && ([llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]])} {
    error "$text drives [get_full_name $net], which has no parasitics in $spef"
  }
  incr unloaded
}
if {[dict size $counts] != 2 || [dict get $counts "partially unannotated"] != 0 \
  || [dict get $counts unannotated] != $unloaded} {
  error "report_parasitic_annotation: $annotation"
}
line "            every loaded driver annotated, $unloaded unloaded outputs without parasitics"

# limits in ns: insertion and skew by clock, each functional tree from its mux
set limits {
  core_clk {3.0 0.6}
  l1_clk {2.7 0.8}
  l5_clk {2.7 0.8}
  ring_clk {2.7 0.8}
  scan_clk {2.7 0.8}
}
set tree_limit 2.4
set tree_spread_limit 0.5

line ""
line [format "%-9s %12s %9s %11s" clock insertion_ns skew_ns tree_ns]
foreach clock [expr {$mode eq "func" ? {core_clk l1_clk l5_clk ring_clk} : {scan_clk}}] {
  lassign [dict get $limits $clock] insertion_limit skew_limit
  line [format "%-9s %12.1f %9.1f %11s" $clock $insertion_limit $skew_limit \
    [expr {$mode eq "func" ? [format %.1f $tree_limit] : "-"}]]
}
if {$mode eq "func"} {
  line "tree spread between the functional trees $tree_spread_limit ns"
}

# Each pin arrival is the mean of its early and late rise, as sign-off
# measures insertion. Every clock here rises at 0.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_property $clock name}]
}

proc is_sram {pin} {
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] in $::sram_macros}]
}

# register clock pins of a clock: flops with their arrival, SRAM pins apart.
# all_registers gives every clock pin of a macro under each of its clocks,
# so each SRAM pin is kept only under its own clock.
proc sinks {clock} {
  set flops {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[is_sram $pin]} {
      if {$clock in [clock_names $pin]} {
        dict set srams [get_full_name $pin] [arrival $pin]
      }
    } else {
      set ::pin_object([get_full_name $pin]) $pin
      dict set flops [get_full_name $pin] [arrival $pin]
    }
  }
  if {![dict size $flops]} {
    error "$clock reaches no flop"
  }

  # An arrival past half the period would be a sink clocked inverted, or a
  # clock that does not rise at 0.
  set half [expr {[get_property [get_clocks $clock] period] / 2}]
  dict for {name time} [dict merge $flops $srams] {
    if {$time >= $half} {
      error [format "%s rises %.3f ns after %s, past half its period" $name $time $clock]
    }
  }
  return [list $flops $srams]
}

# name of the latest (max) or earliest (min) sink
proc extreme {arrivals side} {
  set found ""
  dict for {name time} $arrivals {
    if {$found eq ""} {
      set found $name
      continue
    }
    set best [dict get $arrivals $found]
    if {($side eq "max" && $time > $best) || ($side eq "min" && $time < $best)} {
      set found $name
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set failures {}
proc check {name value limit} {
  if {$value > $limit} {
    lappend ::failures [format "%s %.3f ns over %.3f ns" $name $value $limit]
    return MISS
  }
  return ok
}

proc mux_output {tree} {
  return [get_pins u_clock_reset.u_[string map {_clk {}} $tree]_clk_mux.u_cell/X]
}

# clock path of a sink, from the source port
# The tree is walked back from the sink, one driver at a time, through the
# input pin of each cell that carries the clock (A0 or A1 of a mux, CLK of a
# clock gate). The port counts as 0 ns, so the delay of the SDC's driving
# cell falls in the wire into the first stage.
proc clock_path {sink clock} {
  set stages {}
  set pin $::pin_object($sink)
  while 1 {
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $drivers]} {
      set port [get_ports -quiet -of_objects $net]
      if {[llength $port] != 1 || [get_full_name $port] ne $clock} {
        error "clock path of $sink ends on [get_full_name $net] without reaching port $clock"
      }
      return [linsert $stages 0 [list port $clock - - 0.0 0.0]]
    }
    if {[llength $drivers] > 1} {
      error "[get_full_name $net] has [llength $drivers] drivers"
    }
    set cell [get_cells -of_objects $drivers]
    set input ""
    foreach candidate [get_pins -of_objects $cell -filter "direction==input"] {
      if {$clock in [clock_names $candidate]} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      error "[get_full_name $cell] carries $clock on no input"
    }
    set stages [linsert $stages 0 [list cell [get_full_name $cell] [get_property $cell ref_name] \
      [get_full_name $input] [arrival $input] [arrival $drivers]]]
    set pin $input
  }
}

# Stages are named by their place in the tree: repeaters from the port to
# the mux, the root buffers beside the mux (balance repeaters included), the
# trunk down to the clock gate, and leaf buffers behind the gate, or the last
# buffer of an ungated branch. delaybuf is the tree builder's delay chain.
proc stage_names {stages} {
  set names {}
  set place port
  set last [expr {[llength $stages] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $stages $index] kind name cell
    if {$kind eq "port"} {
      set stage port
    } elseif {[string match sg13g2_mux2* $cell]} {
      set stage mux
      set place root
    } elseif {[string match sg13g2_slgcp* $cell]} {
      set stage "clock gate"
      set place leaf
    } elseif {$place eq "port"} {
      set stage repeater
    } elseif {$place eq "root" && ([string match *_clk_root $name] || [string match clock_balance_* $name])} {
      set stage "root buffer"
    } elseif {$place eq "leaf" || $index == $last} {
      set place leaf
      set stage "leaf buffer"
    } else {
      set place trunk
      set stage [expr {[string match delaybuf_* $name] ? "delay chain" : "trunk"}]
    }
    lappend names $stage
  }
  return $names
}

# a sink's arrival stage by stage, and for the latest one OpenSTA's own late
# clock path
proc breakdown {clock side sink sink_arrival} {
  set stages [clock_path $sink $clock]
  line ""
  line [format "%s %s sink %s at %.3f ns" $clock [expr {$side eq "max" ? "latest" : "earliest"}] $sink $sink_arrival]
  line [format "  %-12s %-66s %-17s %7s %7s %8s" stage instance cell wire_ns cell_ns total_ns]
  set previous 0.0
  set totals {}
  foreach entry $stages stage [stage_names $stages] {
    lassign $entry kind name cell input in_time out_time
    set wire [expr {$in_time - $previous}]
    set delay [expr {$out_time - $in_time}]
    line [format "  %-12s %-66s %-17s %7.3f %7.3f %8.3f" $stage $name $cell $wire $delay $out_time]
    if {![dict exists $totals $stage]} {
      dict set totals $stage 0.0
    }
    dict set totals $stage [expr {[dict get $totals $stage] + $wire + $delay}]
    set previous $out_time
  }
  set wire [expr {$sink_arrival - $previous}]
  line [format "  %-12s %-66s %-17s %7.3f %7s %8.3f" sink $sink \
    [get_property [get_cells -of_objects $::pin_object($sink)] ref_name] $wire - $sink_arrival]
  dict set totals sink $wire
  set parts {}
  dict for {stage time} $totals {
    if {$stage ne "port"} {
      lappend parts [format "%s %.3f" $stage $time]
    }
  }
  line "  by stage, wire into each stage included: [join $parts {, }]"
  if {$side eq "min"} return

  # with_output_to_variable runs its body in its own frame
  with_output_to_variable path [list report_checks -from $::pin_object($sink) -path_delay max \
    -format full_clock_expanded -digits 3]
  if {![regexp {data arrival time} $path]} {
    error "report_checks gave no path from $sink: $path"
  }
  line ""
  line "  report_checks -from $sink -path_delay max -format full_clock_expanded"
  foreach text [split [string trimright $path] \n] {
    line "  $text"
  }
}

# SRAM clock pins lead their flops on purpose, so they stay out of the skew.
proc sram_leads {clock srams flop_mean} {
  if {![dict size $srams]} return
  line ""
  line "$clock SRAM clock pins, left out of the skew: arrival minus the mean flop arrival ([format %.3f $flop_mean] ns)"
  dict for {pin time} $srams {
    line [format "  %-40s %7.3f %7.3f" $pin $time [expr {$time - $flop_mean}]]
  }
}

# OpenSTA's own summaries. Its skew is the worst launch and capture pair,
# clock gates, uncertainty and pessimism removal included, so it is printed
# for reference and not judged. report_clock_skew is called without -clocks,
# because that option fails in this OpenROAD build (it prints an undefined
# variable).
with_output_to_variable tool_latency { report_clock_latency }
with_output_to_variable tool_skew { report_clock_skew }
foreach {command text} [list report_clock_latency $tool_latency report_clock_skew $tool_skew] {
  if {![string match "*Clock *" $text]} {
    error "$command gave no clock: $text"
  }
}

line ""
line [format "%-9s %6s %7s %9s %9s %9s %9s  %s" clock flops mux_ns insert_ns tree_ns skew_ns mean_ns verdict]
set shown {}
set sram_sets {}
if {$mode eq "func"} {
  set tree_insertion {}
  foreach clock {core_clk l1_clk l5_clk ring_clk} {
    lassign [sinks $clock] flops srams
    set times [dict values $flops]
    set worst [extreme $flops max]
    set first [extreme $flops min]
    set latest [dict get $flops $worst]
    set earliest [dict get $flops $first]
    set root [arrival [mux_output $clock]]
    set tree [expr {$latest - $root}]
    set skew [expr {$latest - $earliest}]
    dict set tree_insertion $clock $tree
    lassign [dict get $limits $clock] insertion_limit skew_limit
    set verdicts [list [check "$clock insertion" $latest $insertion_limit] \
      [check "$clock skew" $skew $skew_limit] [check "$clock tree from its mux" $tree $tree_limit]]
    line [format "%-9s %6d %7.3f %9.3f %9.3f %9.3f %9.3f  %s" $clock [llength $times] $root $latest $tree $skew \
      [mean $times] [expr {"MISS" in $verdicts ? "MISS" : "ok"}]]
    dict set shown $clock [list max $worst $latest min $first $earliest]
    dict set sram_sets $clock [list $srams [mean $times]]
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $tree_insertion]] - [tcl::mathfunc::min {*}[dict values $tree_insertion]]}]
  line [format "tree insertion spread %.3f ns (limit %.1f) %s" $spread $tree_spread_limit \
    [check "tree insertion spread" $spread $tree_spread_limit]]
} else {
  # scan_clk over all four trees, and its arrival at each mux
  lassign [sinks scan_clk] flops srams
  set times [dict values $flops]
  set worst [extreme $flops max]
  set first [extreme $flops min]
  set latest [dict get $flops $worst]
  set skew [expr {$latest - [dict get $flops $first]}]
  lassign [dict get $limits scan_clk] insertion_limit skew_limit
  set verdicts [list [check "scan_clk insertion" $latest $insertion_limit] [check "scan_clk skew" $skew $skew_limit]]
  line [format "%-9s %6d %7s %9.3f %9s %9.3f %9.3f  %s" scan_clk [llength $times] - $latest - $skew [mean $times] \
    [expr {"MISS" in $verdicts ? "MISS" : "ok"}]]
  set at_muxes {}
  foreach tree {core_clk l1_clk l5_clk ring_clk} {
    lappend at_muxes [format "%s %.3f" $tree [arrival [mux_output $tree]]]
  }
  line "scan_clk at the muxes, ns: [join $at_muxes {, }]"
  dict set shown scan_clk [list max $worst $latest min $first [dict get $flops $first]]
  dict set sram_sets scan_clk [list $srams [mean $times]]
}
line "insertion is the latest flop, skew the latest less the earliest flop, both from the mean of early and late arrival"

dict for {clock entry} $sram_sets {
  sram_leads $clock {*}$entry
}

# tool summaries and stage breakdowns
line ""
line "report_clock_latency"
foreach text [split [string trimright $tool_latency] \n] {
  line "  $text"
}
line ""
line "report_clock_skew"
foreach text [split [string trimright $tool_skew] \n] {
  line "  $text"
}

dict for {clock sides} $shown {
  foreach {side sink time} $sides {
    breakdown $clock $side $sink $time
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    line "FAIL $failure"
  }
  error "[llength $failures] clock limits missed in mode $mode"
}
line "clock report $mode: every tree within its limits"
