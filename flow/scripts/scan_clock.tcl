# scan_clk routes of matched delay to the four clock muxes, sourced by the tree stage
# scan_clk is held low in func, so the tree builder leaves its net alone. Each
# mux gets its own chain of repeaters from the port, every chain with the same
# number of stages, spread evenly along its path, so that the four arrivals
# differ only by their wire.

set block [ord::get_db_block]
set repeater [[ord::get_db] findMaster sg13g2_buf_16]
set port [$block findBTerm scan_clk]
set port_net [$port getNet]
set box [$port getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2}]

# stages: one per 2000 um of the longest path, since a sg13g2_buf_16 drives
# 2 mm of the extracted wire in about 0.1 ns
set muxes {}
set longest 0
foreach clock {core l1 l5 ring} {
  set mux [$block findInst u_clock_reset.u_${clock}_clk_mux.u_cell]
  lassign [$mux getLocation] x y
  set length [expr {abs($x - $port_x) + abs($y - $port_y)}]
  set longest [expr {max($longest, $length)}]
  lappend muxes $clock $mux
}
set stages [expr {max(1, int(ceil($longest / 2000000.0)))}]
puts "scan clock: $stages stages over [expr {$longest / 1000}] um"

# one strong buffer at the port drives the four chains
set port_buffer [odb::dbInst_create $block $repeater scan_clk_port]
[$port_buffer findITerm A] connect $port_net
set trunk [odb::dbNet_create $block scan_clk_port_net]
$trunk setSigType CLOCK
[$port_buffer findITerm X] connect $trunk
$port_buffer setLocation [expr {int($port_x)}] 20000
$port_buffer setPlacementStatus PLACED

# each chain runs along x from the port, then along y to the mux
foreach {clock mux} $muxes {
  lassign [$mux getLocation] mux_x mux_y
  set run_x [expr {$mux_x - $port_x}]
  set run_y [expr {$mux_y - $port_y}]
  set length [expr {abs($run_x) + abs($run_y)}]
  set input [$mux findITerm A1]
  $input disconnect
  set net $trunk
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / ($stages + 1.0)}]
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
    $buffer setLocation [expr {int($x)}] [expr {max(int($y), 20000)}]
    $buffer setPlacementStatus PLACED
  }
  $input connect $net
}
