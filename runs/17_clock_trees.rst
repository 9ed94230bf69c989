Clock trees by design
=====================

On run 16 the core tree took 3.19 ns to its latest register, against the
specification's 3.0 ns, and ``scan_clk`` 3.54 ns over all trees, against
2.7 ns. Read stage by stage on run 16's routed layout (placement estimate,
slow corner), the latest core register's clock path was::

   core_clk (in)                               0.029
   core_clk_port_0/X  (sg13g2_buf_16)          0.161
   core_clk_port_1/X  (sg13g2_buf_16)          0.437
   u_clock_reset.u_core_clk_mux.u_cell/X       0.789
   core_clk_root/X    (sg13g2_buf_16)          0.959
   clkbuf_0_core_root_clk/X                    1.109 ... twelve buffers, nine of them delaybuf_*
   clkbuf_leaf_4_core_root_clk/X               2.101
   u_front.u_lane_array.g_gate[0].u_gate_code.u_cell/GCLK   2.304
   clkbuf_2_3__f_..._gclk/X                    2.586  (register pin 2.589 late, 3.197 mean)

So 0.79 ns went to the port and the mux, and 1.1 ns of the tree went to the
builder's delay buffers, with which it balanced the lane gates against the
ungated registers and overshot. The ungated tree itself was nine levels of
``sg13g2_buf_16`` at 0.12 to 0.2 ns, because repeaters every 300 um were
asked for on a wire that the platform reads at 2.5 ohm/um. The l1, l5 and
ring trees then got up to ten root buffers each to lie within 0.3 ns of the
core tree, so every tree was as slow as the slowest.

Changes, each judged on run 16's placement with the tree stage alone and the
clock report (placement estimate):

==  ==========================================================  ========  =======  ======  ==========
                                                                core ins  skew     spread  scan ins
==  ==========================================================  ========  =======  ======  ==========
0   run 16 (repeaters every 300 um, platform RC)                3.193     0.649    0.596   3.540
a   wire RC fitted to extraction (run record 14)                2.809     0.695    0.593   3.239
b   a, clocks on Metal4 and Metal5, repeaters every 600 um      2.625     0.620    0.571   3.055
c   b, one port repeater per 1.5 mm, root balance re-timed      2.559     0.620    0.380   2.787
d   c with repeaters every 1000 um                              2.599     0.663    0.419   2.826
e   c, buffers ahead of early gates, scan_clk one stage/2 mm    2.560     0.586    0.377   2.737
f   e, delay buffers taken off the latest core branch           2.332     0.358    0.347   2.509
==  ==========================================================  ========  =======  ======  ==========

Step d shows that spacing repeaters wider than 600 um gains nothing, since
the builder puts a buffer at every branch point of its tree anyway. In step
f, ``clock_balance.tcl`` works round by round on the core tree: it takes a
delay buffer off the latest register's clock path if the branch behind it
stays clear of the earliest register, or else puts a buffer ahead of the
earliest register's clock gate if that branch stays clear of the latest, and
times the tree again after each change::

   clock balance: delaybuf_24_core_clk taken out, branch 2.529 to 2.560 ns, core 1.940 to 2.560
   clock balance: delaybuf_25_core_clk taken out, branch 2.434 to 2.488 ns, core 1.940 to 2.488
   clock balance: delaybuf_26_core_clk taken out, branch 2.316 to 2.388 ns, core 1.940 to 2.388
   clock balance: buffer ahead of u_back.u_fft_gate.u_cell, branch 1.940 to 2.150 ns, core 1.940 to 2.332
   clock balance: buffer ahead of u_front.u_lane_array.g_gate\[1\].u_gate_chain.u_cell, branch 1.967 to 2.137 ns, core 1.967 to 2.332
   clock balance: buffer ahead of u_back.u_test_gate.u_cell, branch 1.975 to 2.194 ns, core 1.975 to 2.332
   clock balance: core_clk tree 1.812 ns from its mux

The root balance of the other trees now adds one buffer at a time and times
again, where it used to count buffers from a fixed 0.13 ns step that turned
out to be 0.10 ns. Clock trunks (nets from clock buffer to clock buffer) get
a rule of twice the width and spacing on Metal4 and Metal5 from the routing
stage on. The placement estimate does not see that rule, so the figures
above carry no credit for it.

The root and mux stay where the builder puts them (at the root of each
tree), and each port keeps its edge (core_clk and scan_clk on the south edge
below the corner region), so the port repeater and the mux still take 0.52
ns of the core clock's 2.33 ns. The mux is the kit's ``sg13g2_mux2_2`` inside
the RTL's clock_mux wrapper, and takes 0.32 to 0.35 ns alone at the slow
corner.
