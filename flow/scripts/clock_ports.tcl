# Repeaters from each functional clock port to its clock mux, sourced by the tree stage
# The tree builder moves each mux to the root of its tree, up to 1.3 mm from
# the port, and the port's own driver then takes about a nanosecond over the
# bare wire and the mux. A strong buffer at the port, and one more every
# 1500 um along the route, keeps the edge sharp up to the mux. With the
# extracted wire resistance (0.44 ohm/um) 1.5 mm of wire adds about 60 ps to
# a sg13g2_buf_16, against 100 ps for another stage.

set block [ord::get_db_block]
set repeater [[ord::get_db] findMaster sg13g2_buf_16]
set spacing 1500000

foreach clock {core l1 l5 ring} {
  set port [$block findBTerm ${clock}_clk]
  set port_net [$port getNet]
  set box [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # The mux is weak, so a strong buffer beside it drives the first buffers of
  # the tree.
  set mux [$block findInst u_clock_reset.u_${clock}_clk_mux.u_cell]
  lassign [$mux getLocation] mux_x mux_y
  set root_net [[$mux findITerm X] getNet]
  set root_buffer [odb::dbInst_create $block $repeater ${clock}_clk_root]
  set mux_net [odb::dbNet_create $block ${clock}_clk_root_net]
  $mux_net setSigType CLOCK
  [$mux findITerm X] disconnect
  [$mux findITerm X] connect $mux_net
  [$root_buffer findITerm A] connect $mux_net
  [$root_buffer findITerm X] connect $root_net
  $root_buffer setLocation $mux_x $mux_y
  $root_buffer setPlacementStatus PLACED
  set run_x [expr {$mux_x - $port_x}]
  set run_y [expr {$mux_y - $port_y}]
  set length [expr {abs($run_x) + abs($run_y)}]
  set stages [expr {max(1, int(ceil($length / double($spacing))))}]

  # The first repeater sits at the port, the rest evenly along x, then y.
  set input [$mux findITerm A0]
  $input disconnect
  set net $port_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    if {$along <= abs($run_x)} {
      set x [expr {$port_x + ($run_x < 0 ? -$along : $along)}]
      set y $port_y
    } else {
      set x $mux_x
      set rest [expr {$along - abs($run_x)}]
      set y [expr {$port_y + ($run_y < 0 ? -$rest : $rest)}]
    }
    set buffer [odb::dbInst_create $block $repeater ${clock}_clk_port_$stage]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${clock}_clk_port_net_$stage]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set x [expr {min(max($x, $core_x0 * 1000), $core_x1 * 1000 - 10000)}]
    set y [expr {min(max($y, $core_y0 * 1000), $core_y1 * 1000 - 10000)}]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  }
  $input connect $net
  puts "clock ports: ${clock}_clk $stages repeaters over [expr {$length / 1000}] um"
}
