Clock and hold power
====================

The power breakdown of release 1.1 (run record "Power of release 1.1 by
class") put 9.47 of its 19.19 mW in clock cells that were nearly all
``sg13g2_buf_16``, and 6,862 of its 7,584 hold delay cells on the 0.2 ns
margin of the global route stage. These runs lay out the 1.1 RTL, now the
main line, from synthesis with the changes that the breakdown justified, and
judge them after the trees and after global routing, before any detailed
route.

All runs start from one synthesis and placement of commit 668f980 (run 29,
``make place THREADS=8``). Clock power is OpenSTA's ``report_power`` at the
typical corner on the placement estimate, with the workload activity of run
28 read by name. Registers, gates and muxes keep their RTL names, so they
take their own activity, and each clock buffer takes the activity of the
nearest annotated pin above it. On run 28's own layout this estimate gives
9.65 mW of clock power against sign-off's 9.47, so it reads about 2% high.
The ``scan_clk`` figure is ``report_clock_latency`` in shift at the slow
corner on the same estimate. The script lives outside the repository and was
not committed.

Changes
-------

* Clock buffers sized for their load, level by level from the leaves
  (``clock_sizing.tcl``), with a bound on the load per unit of drive.
* Scan chains stitched again after the trees, in the order of a walk down
  each tree (``scan_order.tcl``).
* A hold margin of 0.05 ns at global route, in place of 0.1 ns in shift and
  0.2 ns in func.
* ``scan_clk`` routed to each mux from a port buffer of its own
  (``scan_clock.tcl``), from run 32 on.
* An SRAM clock tap that skips tree nets with eight loads already, in run 34.

Tree stage
----------

========  ===========  =========================  ==================  =========  ==========  =====
run       leaf, upper  other                      buf_16/8/4/2        core tree  scan_clk    clock
          (fF a unit)                                                 from mux   latest      (mW)
========  ===========  =========================  ==================  =========  ==========  =====
29        \-           1.1 flow                   all buf_16          1.703      2.51        9.65
30        12, 6        shared ``scan_clk`` route  258/302/1,241/154   1.822      2.62        5.40
31        12, 4        own ``scan_clk`` routes    437/135/1,238/145   1.792      2.55        5.80
32        8, 6         own routes                 388/1,137/352/78    1.806      2.54        6.64
33        12, 4        delay buffers kept         425/123/1,228/128   1.746      2.56        5.89
34        12, 4        33 and the tap rule        425/123/1,228/128   1.746      2.50        5.89
========  ===========  =========================  ==================  =========  ==========  =====

Clock power fell by 3.8 to 4.3 mW in every run. The insertion delay was the
harder part. ``scan_clk`` crosses the deepest tree in shift, and release 1.1
had 23 ps left under its 2.7 ns. In run 30 the leaves on ``sg13g2_buf_4``
added about 0.05 ns, and buffers above the leaves at 6 fF a unit some more.
Run 31 kept the upper levels on ``sg13g2_buf_16`` (4 fF a unit) and gave
each mux its own ``scan_clk`` route. The old single port buffer drove the
start of all four routes::

   4    0.339    0.149    0.169    0.199 ^ scan_clk_port/X (sg13g2_buf_16)
   1    0.126    0.071    0.262    0.462 ^ scan_clk_core_1/X (sg13g2_buf_16)
   1    0.017    0.116    0.251    0.713 ^ u_clock_reset.u_core_clk_mux.u_cell/X (sg13g2_mux2_2)

and the new route reaches the same mux 0.066 ns sooner::

   1    0.239    0.099    0.203    0.301 ^ scan_clk_core_0/X (sg13g2_buf_16)
   1    0.017    0.126    0.346    0.647 ^ u_clock_reset.u_core_clk_mux.u_cell/X (sg13g2_mux2_2)

Run 32 put the leaves on ``sg13g2_buf_8`` and gained nothing in insertion
for 0.8 mW more. The latest paths of runs 31 and 33 showed two causes. The
builder's delay buffers had been sized down too, and their delay is their
purpose, so run 33 keeps them. An SRAM clock tap had taken the ninth load of
a tree net, so the fanout split added a stage ahead of a whole branch::

   2    0.091    0.056    0.188    1.799 ^ clkbuf_3_5_0_core_root_clk_regs/X (sg13g2_buf_16)
   5    0.220    0.106    0.180    1.979 ^ clock_fanout_52/X (sg13g2_buf_16)

Run 34 passes over such nets, and its latest register is 0.06 ns earlier,
level with run 29. The release takes run 34 with the leaves at 10 fF a unit,
so that the heaviest leaves, the furthest ones among them, are
``sg13g2_buf_8``.

A first version of ``clock_sizing.tcl`` read each buffer's load after the
swaps below it. A swap drops the estimate of the nets at the swapped cell, so
the upper levels were sized for their pins alone, and the core tree came out
3.3 ns from its mux. That run was stopped at the tree stage. The script now
reads every wire before the first swap.

Global route
------------

Run 30 was taken through global routing and compared with run 29, which is
the same netlist through the 1.1 flow:

=======================  ==========  ==========
figure                   run 29      run 30
=======================  ==========  ==========
hold delay cells         7,549       396
cells (no fill)          64,721      57,587
setup WNS, TNS           0, 0        0, 0
hold, worst              +0.158      +0.053
overflow                 0           0
=======================  ==========  ==========

The hold repairs of run 30 inserted 248 cells at the tree stage and 148 at
global route, against 204 and 6,094 in run 29. In the new scan order 8,117 of
9,584 hops stay on one leaf net.

Not changed
-----------

No RTL was changed. The breakdown names 5,492 registers that hold on a
running clock (6.19 mW), and gating them is the next step for power, but the
goals of release 1.2 are met by the layout alone, and a change to the RTL
would move the mutant draw while its bar is still open. The trunk rule is a
run of its own (run record "Release 1.2").

Not checked here: DRC, extraction and sign-off, which the release run does.
The power figures are estimates on placement parasitics with activity read
by name.
