# scan_clk routes to the four clock muxes, sourced by the tree stage
# scan_clk is held low in func, so the tree builder leaves its net alone. In
# shift its insertion is that of the deepest functional tree plus its route
# to that tree's mux, and the limit of 2.7 ns leaves little for the route.
# One strong buffer at the port used to drive the start of all four routes,
# a net of about 2 mm, and each route had a second repeater halfway, which
# put scan_clk at the core mux 0.2 ns after core_clk reaches it from its own
# port. Each mux now gets a route like a functional clock: its own buffer at
# the port and one more every 1500 um. The routes differ only by their wire,
# and the tree balance makes up the rest in shift.

set block [ord::get_db_block]
set repeater [[ord::get_db] findMaster sg13g2_buf_16]
set spacing 1500000
set port [$block findBTerm scan_clk]
set port_net [$port getNet]
set box [$port getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# each route runs along x from the port, then along y to the mux
foreach clock {core l1 l5 ring} {
  set mux [$block findInst u_clock_reset.u_${clock}_clk_mux.u_cell]
  lassign [$mux getLocation] mux_x mux_y
  set run_x [expr {$mux_x - $port_x}]
  set run_y [expr {$mux_y - $port_y}]
  set length [expr {abs($run_x) + abs($run_y)}]
  set stages [expr {max(1, int(ceil($length / double($spacing))))}]
  set input [$mux findITerm A1]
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
    set buffer [odb::dbInst_create $block $repeater scan_clk_${clock}_$stage]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_clk_${clock}_net_$stage]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    set x [expr {min(max($x, $core_x0 * 1000), $core_x1 * 1000 - 10000)}]
    set y [expr {min(max($y, $core_y0 * 1000), $core_y1 * 1000 - 10000)}]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  }
  $input connect $net
  puts "scan clock: $clock mux $stages repeaters over [expr {$length / 1000}] um"
}
