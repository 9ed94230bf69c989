# ECO round 3: SRAM inputs near their slew limit, shift hold of port paths

# SRAM inputs
# The earlier rounds leave a net that is already behind a sg13g2_buf_16 as
# it is. On run 48 one such net, bit 52 of the write data shared by the four
# LLR banks, reached the two lower banks at 0.595 ns at the slow corner and
# 0.494 ns at typical, over their limits of 0.595 and 0.476 ns. Every SRAM
# input above 90% of its limit at any corner gets a buffer of its own in
# front of the pin, just past the halo, which takes the pin off the long net.
sta::redirect_string_begin
report_check_types -max_slew -max_count 20000
set text [sta::redirect_string_end]
set parsed 0
set slow_inputs {}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> name limit value]} {
    incr parsed
    if {$value > 0.90 * $limit} {
      lappend slow_inputs $name
    }
  }
}
if {$parsed == 0} {
  error "eco: no slew check parsed"
}

set gap [ord::microns_to_dbu [expr {$macro_halo + 2.0}]]
set sram_buffers 0
foreach name [lsort -unique $slow_inputs] {
  lassign [split $name /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco3_sram_buffer_$sram_buffers]
  set branch [odb::dbNet_create $block eco3_sram_net_$sram_buffers]
  $iterm disconnect
  $iterm connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr sram_buffers
  puts "eco: $name behind [$buffer getName]"
}
puts "eco: $sram_buffers SRAM inputs buffered"

# scan_clk insertion
# scan_clk reaches each tree's mux over a route of its own, and in run 49 the
# route to the l5 mux was the longest (1.087 ns, against 0.70 to 0.77 ns at
# the other muxes). The root buffers that balance a short tree against the
# core tree in func sit behind the mux, so scan_clk passes them as well, and
# the latest flop saw it at 2.736 ns, over the limit of 2.7 ns. While the
# latest flop in shift lies above the limit less the clock report's room of
# 0.15 ns, the first root buffer behind that flop's mux moves ahead of the
# mux's functional input. It keeps its delay in func, and scan_clk skips it.
set scan_target [expr {2.7 - 0.15}]

proc scan_latest {} {
  set latest ""
  set value 0.0
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} continue
      set arrival [expr {[dict get $corners slow] * 1e9}]
      if {$arrival > $value} {
        set value $arrival
        set latest $inst
      }
    }
  }
  return [list $latest $value]
}

proc scan_mux {inst} {
  set input [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? "A" : "CLK"}]
  set net [[$inst findITerm $input] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set cell [[$net getFirstOutput] getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_mux2* $master]} {
      return $cell
    }
    set net [[$cell findITerm [expr {[string match sg13g2_slgcp* $master] ? "CLK" : "A"}]] getNet]
  }
  error "eco: no clock mux above [$inst getName]"
}

set moved_roots 0
for {set round 0} {$round < 4} {incr round} {
  lassign [scan_latest] latest value
  set mux [scan_mux $latest]
  puts [format "eco: scan_clk latest at %.3f ns, %s behind %s" $value [$latest getName] [$mux getName]]
  if {$value <= $scan_target} break
  set root_net [[$mux findITerm X] getNet]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set root [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![regexp {^(clock_balance_|eco[0-9]_clock_)} [$root getName]]} {
    puts "eco: no root buffer left behind [$mux getName]"
    break
  }
  set root_out [[$root findITerm X] getNet]
  foreach iterm [$root_out getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $root_net
  }
  set func_input [$mux findITerm A0]
  set func_net [$func_input getNet]
  [$root findITerm A] disconnect
  [$root findITerm A] connect $func_net
  $func_input disconnect
  $func_input connect $root_out
  puts "eco: [$root getName] moved ahead of [$mux getName]/A0"
  incr moved_roots
  eco_parasitics
}
puts "eco: $moved_roots root buffers moved ahead of a mux"

# scan_clk route into a mux without a root buffer to move
# The core tree is the deepest and has no root buffer, and scan_clk reaches
# its mux over 1.3 mm from one repeater at the port. In run 52 that wire
# took 0.19 ns and left a slow edge that cost the mux 0.33 ns, so the latest
# flop saw scan_clk at 2.702 ns. While the latest flop still lies above the
# target, its mux's scan route gets a sg13g2_buf_16 halfway along, on the
# path that the tree stage lays (across, then up or down), drawn back toward
# the port while the spot lies in a macro or its halo. A trial on run 52's
# extraction took 0.09 ns off the mux output.
lassign [scan_latest] latest value
if {$value > $scan_target} {
  set mux [scan_mux $latest]
  set input [$mux findITerm A1]
  set net [$input getNet]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] from_x from_y
  lassign [$mux getLocation] to_x to_y
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set halo [ord::microns_to_dbu $macro_halo]
  set keep_out {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set run_x [expr {$to_x - $from_x}]
  set run_y [expr {$to_y - $from_y}]
  set length [expr {abs($run_x) + abs($run_y)}]
  set step [ord::microns_to_dbu 10.0]
  set placed 0
  for {set along [expr {$length / 2}]} {$along > 0} {incr along -$step} {
    if {$along <= abs($run_x)} {
      set x [expr {$from_x + ($run_x < 0 ? -$along : $along)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($run_y < 0 ? -($along - abs($run_x)) : ($along - abs($run_x)))}]
    }
    set clear 1
    foreach box $keep_out {
      lassign $box x0 y0 x1 y1
      if {$x + [$master getWidth] > $x0 && $x < $x1 && $y + [$master getHeight] > $y0 && $y < $y1} {
        set clear 0
      }
    }
    if {$clear} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "eco: no clear spot on the scan_clk route into [$mux getName]"
  }
  set repeater [odb::dbInst_create $block $master eco3_scan_clk_repeater]
  set branch [odb::dbNet_create $block eco3_scan_clk_net]
  $branch setSigType CLOCK
  $input disconnect
  $input connect $branch
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $branch
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  puts [format "eco: scan_clk repeater %.0f um along the %.0f um route into %s" \
    [ord::dbu_to_microns $along] [ord::dbu_to_microns $length] [$mux getName]]
  eco_parasitics
  lassign [scan_latest] latest value
  puts [format "eco: scan_clk latest at %.3f ns, %s" $value [$latest getName]]
}

# Shift hold
# The earlier rounds read shift without the trees' reference pins and leave
# the port paths out. Their tree balance moves scan_clk's mean arrival at the
# tester ports' registers, so on run 48 the port-hold stage's +0.12 ns from
# stop_l5_req came out at -0.2 ps. A moved root buffer makes the tree behind
# it early in shift, which shortens hold on the paths that leave it. All
# shift hold is repaired here with the margin of round 2, so that only such
# paths change, and port paths once more with 0.1 ns, because this session
# read them 0.05 ns better than sign-off did in run 48.
eco_parasitics
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.05
set_false_path -hold -from [all_registers] -to [all_registers]
repair_timing -hold -hold_margin 0.1
report_worst_slack -min -digits 3
