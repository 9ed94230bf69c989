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

# Shift hold of the port paths
# The earlier rounds read shift without the trees' reference pins and leave
# these paths out. Their tree balance moves scan_clk's mean arrival at the
# tester ports' registers, so on run 48 the port-hold stage's +0.12 ns from
# stop_l5_req came out at -0.2 ps. Paths between registers were repaired in
# round 2 and are left alone, because func is not loaded here to guard their
# setup.
eco_parasitics
set_false_path -hold -from [all_registers] -to [all_registers]
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.05
report_worst_slack -min -digits 3
