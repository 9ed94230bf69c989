Clock trees
===========

The tree stage builds each functional tree from its ``clock_mux`` output with
OpenROAD's tree builder, then pads the shorter trees at their root and repairs
hold in shift and setup and hold in func. ``scripts/clock_report.tcl``
measures every tree at the slow corner, as the mean of early and late arrival
at each register clock pin (sign-off's own measure), and fails on a miss.

First tree
----------

With 100 um between repeaters, 60 um clusters and ``sg13g2_buf_4`` and
``sg13g2_buf_8`` (on the netlist before the last RTL change)::

   clock      sinks    mux_ns insert_ns   tree_ns   skew_ns   sram_ns  verdict
   core_clk    8696     1.009     3.990     2.981     1.106    -0.264  MISS
   l1_clk       466     0.598     1.540     0.942     0.139     0.084  ok
   l5_clk       492     0.852     1.867     1.015     0.151    -0.043  ok
   tree insertion spread 2.065 ns (limit 0.5) MISS
   scan_clk   10418         -     4.633         -     2.147         -  MISS

The core tree was 16 to 17 repeaters deep, since the builder spends one every
100 um from the root to the middle of the L. The other trees were about 2 ns
shorter, and scan_clk reached the muxes over bare wires of up to 2 mm.

Settings tried
--------------

On the placement of the current netlist, tree only:

==========================================  =========  =======  =======
repeaters, cluster diameter                 insert_ns  tree_ns  skew_ns
==========================================  =========  =======  =======
``buf_8``/``buf_16`` every 200 um, 60 um    4.40 *     \-       1.40 *
``buf_16`` every 300 um, 60 um              3.696      2.684    0.855
``buf_8``/``buf_16`` every 300 um, 100 um   3.656      2.644    0.725
==========================================  =========  =======  =======

\* from ``report_clock_latency`` (latest late arrival), not the report's mean.

Moving each mux to the centre of its flops before the tree changed nothing:
the placer had already put it there. Extra buffers ahead of early leaves and
clock gates (up to six rounds, 520 buffers) left the core skew at 0.728 ns and
raised the ring tree's from 0.16 to 0.58 ns, so that step was dropped.

Final tree stage
----------------

Repeaters every 300 um on clusters of up to 100 um, then 11, 10 and 12
``sg13g2_buf_8`` at the l1, l5 and ring roots, and nine matched repeaters
from the scan_clk port to each mux (2,020 um to the farthest)::

   clock      sinks    mux_ns insert_ns   tree_ns   skew_ns   sram_ns  verdict
   core_clk    8696     0.995     3.486     2.491     0.900    -0.140  MISS
   l1_clk       466     0.417     2.244     1.827     0.060     0.081  ok
   l5_clk       488     0.700     2.568     1.868     0.104    -0.407  ok
   ring_clk     764     0.728     2.577     1.849     0.139         -  ok
   tree insertion spread 0.663 ns (limit 0.5) MISS
   scan_clk   10414         -     4.102         -     0.900         -  MISS

On the netlist that was routed (after the last RTL change, with ``scan_en``
buffered in placement) the same stage gave 11, 11 and 12 root buffers and
eight scan_clk stages over 1,935 um::

   clock      sinks    mux_ns insert_ns   tree_ns   skew_ns   sram_ns  verdict
   core_clk    7536     0.949     3.503     2.553     0.911    -0.238  MISS
   l1_clk       466     0.430     2.253     1.823     0.073    -0.009  ok
   l5_clk       488     0.654     2.598     1.944     0.105    -0.404  ok
   ring_clk     764     0.727     2.534     1.807     0.052         -  ok
   tree insertion spread 0.746 ns (limit 0.5) MISS
   scan_clk    9254         -     4.021         -     0.911         -  MISS

The root step came out at about 0.09 ns a buffer against the 0.13 assumed. A
second padding round (three more buffers a tree) brought the spread to
0.371 ns but took l5 and ring to 2.877 and 2.871 ns of insertion, over their
2.7 ns: with the core tree at 2.5 ns from its mux and each mux arriving 0.4 to
1.0 ns after its port, the spread and the insertion limits cannot both hold.
That variant was not routed.

The core misses come from the port-to-mux wire (the mux sits in the middle of
the L, 1.2 mm from ``core_clk``), a tree of 14 to 15 repeaters, and clock-gate
branches that the builder leaves 0.3 ns early or late (``g_gate[1]
.u_gate_code`` at 3.47 ns against a median of 2.88 ns). The SRAMs are not
clocked early: the builder balances them with the flops (``sram_ns`` is their
lead on the mean flop, negative when late).

The tree stage took 7 minutes with four threads; shift hold repair added 730
buffers, func repair 12 more and resized 4 cells, leaving setup at -0.011 ns
on one endpoint (``u_back.u_test.s3_value[3]``) and hold at +0.030 ns. On the
routed netlist, with eight threads, it took 3 minutes 53 seconds: shift hold
repair added 718 buffers (777 endpoints) and func repair 10, with no setup
miss (+0.209 ns before repair) and hold at +0.030 ns.

Clock report on a bad input
---------------------------

On the placed design (no tree) the report fails as it should::

   FAIL l1_clk insertion 6.575 ns over 2.700 ns
   FAIL tree insertion spread 42.123 ns over 0.500 ns
   FAIL scan_clk insertion 64.978 ns over 2.700 ns
   Error: clock_report.tcl, 117 11 clock limits missed in /tmp/place_v2.odb
