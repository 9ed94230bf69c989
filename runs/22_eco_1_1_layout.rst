ECO 1.1 layout on the 1.0 final database
========================================

These are the first two runs of the ECO 1.1 layout stage (``eco/layout.tcl``
with ``eco/cone_copy.py``), on a copy of the 1.0 final database of run 23.
Both used the RTL patch of commit f07b641, which fixes P1 to P4 but not yet
E1. The E1 hunk (commit 9402eff, a few gates and no flop) came in while they
ran, so no layout of the current patch exists yet. Both were run at three
threads beside the release run, so their times are not those of
``make signoff``.

Patch size
----------

The cone copy compared the patched synthesis with the 1.0 synthesis register
by register::

   diff: 9440 cut cells before, 9648 after; 208 new, 0 removed
   reuse: 245 of 1386 nets of the new cones are in the database, 49 more through an inverter
   sweep: 203 dead cells removed
   cone copy: 1386 cells added, 203 removed, 1976 nets touched

and the edited database was proved equal to the new netlist at all 31,968
endpoints before placement. The goals of ``signoff/karajo_acq_eco.toml``
(at most 1,600 cells added, 240 removed, 100 resized, 100 moved and 4,000
nets rerouted) were set from these figures with room for the repair after
them.

Run 24: the first layout
------------------------

``signoff run signoff/karajo_acq_eco.toml --only frozen,equiv,electrical,slack,clocks``
failed on setup alone::

   fail setup/func/slow_1p08V_125C: -0.14636 ns (at least 0), u_l5_link.info[1]$_DFFE_PP_/Q to u_control.u_sequencer.state_code[1]$_DFFE_PN0P_/D; 5 of 10253 endpoints miss, by 0.5381 ns in all

The path is the new 24-bit pairing compare, 38 gates from the L5 capture
description to the sequencer state. The new cells were placed with minimum
sizes and the later repair only sees nets that it changes, so nothing sized
the compare. Its nets route around a finished layout and read 0.56 ns slower
extracted than estimated.

Run 25: the new cones sized for setup
-------------------------------------

Commit 8c1ce62 sizes the new cones on placement estimates with 0.8 ns of
setup margin, every old cell marked do-not-touch and buffering left out,
since a buffer would reroute old nets. The same checks then passed:

==========================  ============  ============  ============
figure                      run 23 (1.0)  run 24        run 25
==========================  ============  ============  ============
setup, worst                +0.080 ns     -0.146 ns     +0.089 ns
hold, worst (shift, fast)   +0.070 ns     +0.064 ns     +0.063 ns
recovery, removal           +3.726,       \-            +3.604,
                            +0.199 ns                   +0.256 ns
cells added, removed        \-            1,415, 205    1,413, 205
cells resized, moved        \-            4, 3          2, 2
nets rerouted               \-            2,943         2,917
core_clk insertion, skew    2.481,        \-            2.481,
                            0.439 ns                    0.426 ns
l1, l5, ring worst          2.104,        \-            2.110,
insertion, skew             0.186 ns                    0.208 ns
spread between the trees    0.317 ns      \-            0.307 ns
scan_clk insertion, skew    2.668,        \-            2.677,
                            0.589 ns                    0.579 ns
==========================  ============  ============  ============

``frozen`` passed (no change of ports, pins, pin order or outline), ``equiv``
proved the layout's netlist equal to the resynthesized patched RTL, and
``electrical`` found no pin over its slew, capacitance or fanout limit. The
clock figures are the project's clock report on the parasitics of that run;
``scan_clk`` reaches 9,616 flops, the 208 new ones included.

Not run
-------

DRC, LVS, IR drop, antennas, gate-level simulation, mutants and the own
scan flush and view read-back were not run on the ECO layout, and no
``make signoff`` has built 1.1 from a clean checkout. ``scan_clk`` insertion
is now 23 ps inside its limit. The layout must be built again with the
current patch, which adds the E1 gates to the sequencer.
