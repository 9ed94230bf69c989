# Crossings between the functional clocks, mode func
# Every crossing passes a sync_2ff or is qualified by a synchronized handshake.
# Each path is bounded by the smaller period of its two clocks, clock latency
# ignored, so the data settles before the synchronized qualifier can see it.
# Hold between asynchronous clocks has no meaning, so it is not checked.

# L1 capture to core
# capture buffer ownership, Gray counts, flags, counts and checksums
set_max_delay -ignore_clock_latency -from [get_clocks l1_clk] -to [get_clocks core_clk] 8.333
# asynchronous clocks, synchronized in the core
set_false_path -hold -from [get_clocks l1_clk] -to [get_clocks core_clk]
# buffer release and arming, Gray counts
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks l1_clk] 8.333
# asynchronous clocks, synchronized in L1
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks l1_clk]

# L5 capture to core
# capture buffer ownership, Gray counts, flags, L5 stopped level
set_max_delay -ignore_clock_latency -from [get_clocks l5_clk] -to [get_clocks core_clk] 8.333
# asynchronous clocks, synchronized in the core
set_false_path -hold -from [get_clocks l5_clk] -to [get_clocks core_clk]
# buffer release and arming, Gray counts
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks l5_clk] 8.333
# asynchronous clocks, synchronized in L5
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks l5_clk]

# L1 millisecond level to L5
# toggle level through a sync_2ff in L5
set_max_delay -ignore_clock_latency -from [get_clocks l1_clk] -to [get_clocks l5_clk] 48.876
# asynchronous clocks, synchronized in L5
set_false_path -hold -from [get_clocks l1_clk] -to [get_clocks l5_clk]

# register ring and core
# configuration, start and abort behind a request and acknowledge
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 8.333
# asynchronous clocks, synchronized in the core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# status snapshot behind a request and acknowledge
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 8.333
# asynchronous clocks, synchronized in the ring node
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# level monitors to the register ring
# L1 monitor counts behind a request and acknowledge
set_max_delay -ignore_clock_latency -from [get_clocks l1_clk] -to [get_clocks ring_clk] 40.0
# asynchronous clocks, synchronized in the ring node
set_false_path -hold -from [get_clocks l1_clk] -to [get_clocks ring_clk]
# L5 monitor counts behind a request and acknowledge
set_max_delay -ignore_clock_latency -from [get_clocks l5_clk] -to [get_clocks ring_clk] 40.0
# asynchronous clocks, synchronized in the ring node
set_false_path -hold -from [get_clocks l5_clk] -to [get_clocks ring_clk]
# monitor snapshot request from the ring node to L1
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks l1_clk] 40.0
# asynchronous clocks, synchronized in L1
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks l1_clk]
# monitor snapshot request from the ring node to L5
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks l5_clk] 40.0
# asynchronous clocks, synchronized in L5
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks l5_clk]
