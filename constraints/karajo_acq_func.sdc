# Karajo-ACQ constraints, mode func

# clocks
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name l1_clk -period 61.095 [get_ports l1_clk]
create_clock -name l5_clk -period 48.876 [get_ports l5_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.250 [get_clocks core_clk]
set_clock_uncertainty -setup 1.833 [get_clocks l1_clk]
set_clock_uncertainty -setup 1.466 [get_clocks l5_clk]
set_clock_uncertainty -setup 1.200 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# functional clocks pass the clock muxes
set_case_analysis 0 [get_ports scan_mode]
# clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low by the tester interface in functional use
set_case_analysis 0 [get_ports scan_clk]

source constraints/karajo_acq_common.sdc

# L1 front end
set_input_delay {*}[at_mean_arrival l1_clk] -max 30.0 [get_ports {l1_i* l1_q*}]
set_input_delay {*}[at_mean_arrival l1_clk] -min 0.0 [get_ports {l1_i* l1_q*}]

# L5 front end
set_input_delay {*}[at_mean_arrival l5_clk] -max 17.0 [get_ports {l5_i* l5_q*}]
set_input_delay {*}[at_mean_arrival l5_clk] -min 0.0 [get_ports {l5_i* l5_q*}]

# register ring
set_input_delay {*}[at_mean_arrival ring_clk] -max 18.0 [get_ports ring_in*]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 [get_ports ring_in*]
set_output_delay {*}[at_mean_arrival ring_clk] -max 18.0 [get_ports ring_out*]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0.0 [get_ports ring_out*]

# reports
set_input_delay {*}[at_mean_arrival core_clk] -max 3.8 [get_ports rpt_ready]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports rpt_ready]
set_output_delay {*}[at_mean_arrival core_clk] -max 3.8 [get_ports {rpt_data* rpt_valid}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {rpt_data* rpt_valid}]

# stop handshakes
foreach domain {core l1 l5 ring} {
  set_input_delay {*}[at_mean_arrival ${domain}_clk] -max 3.8 [get_ports stop_${domain}_req]
  set_input_delay {*}[at_mean_arrival ${domain}_clk] -min 0.0 [get_ports stop_${domain}_req]
  set_output_delay {*}[at_mean_arrival ${domain}_clk] -max 3.8 [get_ports stop_${domain}_ack]
  set_output_delay {*}[at_mean_arrival ${domain}_clk] -min 0.0 [get_ports stop_${domain}_ack]
}

# scan chains
# Chains 0 to 4 run in the core domain and 5, 6 and 7 in l1, l5 and ring, so
# the chain ports keep their budget against the chain's own clock.
foreach {bits clock} {{0 1 2 3 4} core_clk {5} l1_clk {6} l5_clk {7} ring_clk} {
  foreach bit $bits {
    set_input_delay {*}[at_mean_arrival $clock] -max 10.0 [get_ports scan_in[$bit]]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports scan_in[$bit]]
    set_output_delay {*}[at_mean_arrival $clock] -max 10.0 [get_ports scan_out[$bit]]
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports scan_out[$bit]]
  }
}

# scan_en is held low, so no scan flop samples its SCD pin in func. The SCD
# setup and hold checks are disabled in this mode only, and shift times them.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_*]

# Each scan_out is gated by scan_mode, which is held low above, so the chain
# outputs carry no path in func.

# resets
set_input_delay {*}[at_mean_arrival core_clk] 0.0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival l1_clk] 0.0 [get_ports l1_rst_n]
set_input_delay {*}[at_mean_arrival l5_clk] 0.0 [get_ports l5_rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] 0.0 [get_ports ring_rst_n]
# core_rst_n asserts asynchronously and releases through the core reset_sync,
# so only its arrival within one core cycle is bounded.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 8.333
# core_rst_n has no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n]
# l1_rst_n asserts asynchronously and releases through the L1 reset_sync.
set_max_delay -ignore_clock_latency -from [get_ports l1_rst_n] 61.095
# l1_rst_n has no hold relation to any clock.
set_false_path -hold -from [get_ports l1_rst_n]
# l5_rst_n asserts asynchronously and releases through the L5 reset_sync.
set_max_delay -ignore_clock_latency -from [get_ports l5_rst_n] 48.876
# l5_rst_n has no hold relation to any clock.
set_false_path -hold -from [get_ports l5_rst_n]
# ring_rst_n asserts asynchronously and releases through the ring reset_sync.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 40.0
# ring_rst_n has no hold relation to any clock.
set_false_path -hold -from [get_ports ring_rst_n]

# partner resets into the core links
# A reset of L1, L5 or the ring clears its side of a core link at once, and
# the core must drop the link before the cleared pointer or toggle looks like
# an event. The core's event synchronizers have three stages and its reset
# clear two, so the clear wins when the reset reaches the link within one core
# cycle. The bound leaves 2.3 ns for the clear arc, the gate and setup.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins {u_ring_link.u_link.u_partner_rst.stage*/RESET_B}] 6.0
set_max_delay -ignore_clock_latency -from [get_ports l1_rst_n] -to [get_pins {u_l1_link.u_link.u_partner_rst.stage*/RESET_B}] 6.0
set_max_delay -ignore_clock_latency -from [get_ports l5_rst_n] -to [get_pins {u_l5_link.u_link.u_partner_rst.stage*/RESET_B}] 6.0
# The L5 domain closes its epoch compare on its own copy of the L1 reset,
# which must arrive within one L5 period of the cleared epoch count. Half a
# period is kept for the clear arc, the gate and setup.
set_max_delay -ignore_clock_latency -from [get_ports l1_rst_n] -to [get_pins {u_l5_capture.u_l1_rst.stage*/RESET_B}] 24.0

# clock domain crossings
source constraints/karajo_acq_crossings.sdc
