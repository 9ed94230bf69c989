# ECO rounds 1 and 2: trees, far clock loads, slew and capacitance, timing

# Clock buffers routed around an SRAM
# The tree builder can leave a buffer on the far side of an SRAM from its
# loads. On run 51 it put clkbuf_4_15 of the test clock below LLR bank 3 and
# its five leaf buffers above it, so the net ran 1.9 mm round the west end of
# the bank for 457 um of HPWL. That took 0.24 ns of wire and a slow edge into
# the leaves, made the core tree's latest flop 2.69 ns in func, and put
# scan_clk's latest flop at 2.89 ns, over its limit of 2.7 ns. The driver of
# a tree net routed over 2.5 times its HPWL and over 1 mm moves to the median
# of its loads, when that spot is 100 um away and clear of every macro and
# its halo. The detour then lies on the driver's input, which its parent, a
# sg13g2_buf_16, drives over a net that already reaches past the SRAM.
proc eco_route_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne {}} {
        incr total [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [ord::dbu_to_microns $total]
}

proc eco_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set ::moved_clock_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match clkbuf_* [$inst getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 3} continue
  set hpwl [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set length [eco_route_length $net]
  if {$length <= 1000.0 || $length <= 2.5 * $hpwl} continue
  set load_xs {}
  set load_ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend load_xs $x
    lappend load_ys $y
  }
  set x [eco_median $load_xs]
  set y [eco_median $load_ys]
  lassign [$inst getLocation] old_x old_y
  set distance [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set blocked 0
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
      set blocked 1
    }
  }
  set text [format "eco: clock net %s routed %.0f um for %.0f um of HPWL" [$net getName] $length $hpwl]
  if {$distance < 100.0 || $blocked} {
    puts "$text, driver left in place"
    continue
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  lappend ::moved_clock_drivers [$inst getName]
  puts [format "%s, %s moved %.0f um to its loads" $text [$inst getName] $distance]
}
eco_parasitics

# trees, judged in func and then in shift, which stays loaded
source [file join [file dirname [info script]] clock_rebalance.tcl]
eco_parasitics

# Clock sinks far from their leaf driver
# The tree builder can put a flop into a leaf whose other sinks lie hundreds
# of um away. On run 38 two lane flops hung 430 um from their leaf buffer and
# saw 190 ps of clock slew at typical, over the limit of 150 ps, while every
# other register clock pin stayed under 120 ps. A clock net with a register
# pin over 0.16 ns at the slow corner (about 0.13 ns at typical) gets a
# sg13g2_buf_8 at the centre of its loads that lie over 150 um from the
# driver, and those loads move to it. Timing repair below accounts for the
# added delay.
set far_slew 0.16
set far_distance 150.0
set far_buffers 0
set far_nets {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $far_slew} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set far_nets [$net getName] $net
  }
}
dict for {name net} $far_nets {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    puts "eco: clock net $name over $far_slew ns has no driving cell"
    continue
  }
  lassign [$output getAvgXY] found driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    if {$distance > $far_distance} {
      lappend far $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {![llength $far]} {
    puts "eco: clock net $name over $far_slew ns with no load over $far_distance um away"
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco${eco_round}_far_clock_$far_buffers]
  set branch [odb::dbNet_create $block eco${eco_round}_far_clock_net_$far_buffers]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  incr far_buffers
  puts "eco: clock net $name, [llength $far] loads over $far_distance um moved behind [$buffer getName]"
}
puts "eco: $far_buffers buffers for far clock loads"
eco_parasitics

# Slew and capacitance on the extracted parasitics
# repair_design is not used here. It judges a fix on the placement estimate
# of the net, which reads long nets light, so it left the misses of run 17 as
# they were (SRAM data inputs at 0.94 ns behind a sg13g2_buf_4 1.2 mm away);
# and the timer counts antenna diodes as fanout, which sign-off does not, so
# on run 18 it split diode nets with weak buffers into paths that had met
# timing (a sg13g2_buf_1 that it added took 0.45 ns of a path that then
# failed by 0.14 ns). Instead every net over its limit on the extracted
# figures, and every SRAM input above 0.5 ns of its slow-corner limit of
# 0.595 ns, gets the strongest size of its driver's kind, or a
# sg13g2_buf_16 beside a driver that has none. The SRAM margin covers the
# reroute after this stage, which left an SRAM input at 0.598 ns on run 19.
# The first round also takes nets above 90% of a limit, the second those
# above 97%, since a reroute added up to 15% to a net's capacitance on the
# release layout. Clock nets are left to the tree stage.
set limit_margin [dict get {1 0.90 2 0.97} $eco_round]
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 20000
  set text [sta::redirect_string_end]
  set pins {}
  set parsed 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin limit value]} {
      incr parsed
      if {$value > $::limit_margin * $limit} {
        lappend pins $pin
      }
    }
  }
  if {$parsed == 0} {
    error "eco: no slew or capacitance check parsed"
  }
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [get_property $pin slew_max] > 0.5} {
        lappend pins $name
      }
    }
  }
  return [lsort -unique $pins]
}

# insert_buffer crashes on this flat netlist (makeNewInstName), so buffers
# and swaps are made in the database.
set strengthened {}
set eco_buffers 0
foreach name [limit_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "eco: violating pin $name not found"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[dict exists $strengthened [$net getName]] || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_16$} $master]} {
    puts "eco: $name left as it is, behind a $master"
    continue
  }
  if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind] && $master ne "sg13g2_${kind}_16"} {
    $driver swapMaster [[ord::get_db] findMaster sg13g2_${kind}_16]
    $driver setPlacementStatus PLACED
    dict set strengthened [$net getName] "$master to sg13g2_${kind}_16"
  } else {
    # The loads keep their net, so that its extracted figure still holds
    # behind the buffer, which sits at the driver's pin.
    set output [$net getFirstOutput]
    lassign [$output getAvgXY] found x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] eco${eco_round}_buffer_$eco_buffers]
    set stub [odb::dbNet_create $block eco${eco_round}_net_$eco_buffers]
    $output disconnect
    $output connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr eco_buffers
    dict set strengthened [$net getName] "sg13g2_buf_16 after $master"
  }
}
dict for {name change} $strengthened {
  puts "eco: $name $change"
}
puts "eco: [dict size $strengthened] nets strengthened on the extracted parasitics"

# Timing, after every change of cells
# The cells changed in the database behind the estimator's back, so the
# parasitics are set up again as at the start (else EST-0104). The
# strengthened nets keep their names and their extracted figures; the stubs
# are estimated. Shift hold comes first, since the trees and the scan_clk
# paths to the muxes may have changed above. Its port paths are left out,
# as in the global-route stage.
eco_parasitics
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.05
report_worst_slack -min -digits 3

# func with the trees' reference pins, and shift hold through the SCD pins
# as in the tree stage
sta::clear_sta
set ::clock_tree_built 1
read_constraints func
unset_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_*]
set_false_path -setup -to [get_pins */SCD]
eco_parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
