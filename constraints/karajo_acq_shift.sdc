# Karajo-ACQ constraints, mode shift

# clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# scan_clk passes every clock mux
set_case_analysis 1 [get_ports scan_mode]
# every clock gate open and every scan flop shifting
set_case_analysis 1 [get_ports scan_en]
# core_clk is stopped by the clock controller while the tester shifts
set_case_analysis 0 [get_ports core_clk]
# l1_clk is stopped while the tester shifts
set_case_analysis 0 [get_ports l1_clk]
# l5_clk is stopped while the tester shifts
set_case_analysis 0 [get_ports l5_clk]
# ring_clk is stopped while the tester shifts
set_case_analysis 0 [get_ports ring_clk]

source constraints/karajo_acq_common.sdc

# tester ports
set tester_inputs [get_ports {l1_i* l1_q* l5_i* l5_q* ring_in* rpt_ready stop_*_req scan_in*}]
set tester_outputs [all_outputs]
set_input_delay {*}[at_mean_arrival scan_clk] -max 10.0 $tester_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $tester_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 10.0 $tester_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 $tester_outputs

# resets
set_input_delay {*}[at_mean_arrival scan_clk] 0.0 [get_ports {*_rst_n}]
# core_rst_n stays asynchronous in shift and the release stages are held
# released by scan_mode, so only its arrival within one shift cycle is bounded.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 40.0
# core_rst_n has no hold relation to scan_clk.
set_false_path -hold -from [get_ports core_rst_n]
# l1_rst_n stays asynchronous in shift.
set_max_delay -ignore_clock_latency -from [get_ports l1_rst_n] 40.0
# l1_rst_n has no hold relation to scan_clk.
set_false_path -hold -from [get_ports l1_rst_n]
# l5_rst_n stays asynchronous in shift.
set_max_delay -ignore_clock_latency -from [get_ports l5_rst_n] 40.0
# l5_rst_n has no hold relation to scan_clk.
set_false_path -hold -from [get_ports l5_rst_n]
# ring_rst_n stays asynchronous in shift.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 40.0
# ring_rst_n has no hold relation to scan_clk.
set_false_path -hold -from [get_ports ring_rst_n]
