# Karajo-ACQ acquisition engine: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size 58,000 placed cells at 24 lanes, the smallest accepted lane
# count (the first estimate of 31,000 was low); ceiling at twice that.
cells = 116000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["l1_clk"]
modes = ["func"]
period_ns = 61.095
uncertainty_ns = [0.05, 1.833]

[[timing.clock]]
name = ["l5_clk"]
modes = ["func"]
period_ns = 48.876
uncertainty_ns = [0.05, 1.466]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# functional ports by interface
[[timing.port]]
name = ["l5_*"]
modes = ["func"]
input_ns = [0.0, 17.0]

[[timing.port]]
name = ["l1_*"]
modes = ["func"]
input_ns = [0.0, 30.0]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["rpt_*", "stop_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# scan ports in every mode, every port in shift
[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput and restart figures from the testbench
[[goal]]
figure = "bench_pass_cycles"
max = 2100

[[goal]]
figure = "bench_max_restart_cycles"
max = 50000

[[goal]]
figure = "bench_max_resume_cycles"
max = 4

[[goal]]
figure = "bench_max_compaction_cycles"
max = 520

# outline fixed at RTL freeze: the L at 52% starting utilization of the
# frozen netlist, a bounding box of 2483.52 by 2487.24 um
[[goal]]
figure = "die_area_um2"
min = 6177000
max = 6177200
