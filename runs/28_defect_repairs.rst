=============================================
Defect repairs and their layout (runs 38, 39)
=============================================

Port-level simulations of the main line at 24 and 32 lanes showed five faults
in the RTL and constraints of 341a4b6, and two faults of the design review (E6
and E8) were still open. The design review lists them as D1 to D5, E6 and E8,
with their fixes. This record gives the bench checks that fail before the
fixes, the pre-flight layout run of the 1.2 flow (run 38), the clock fix that
it led to, and the layout of the fixed design (run 39).

Bench checks before and after
=============================

The bench of 8d34b62 was run on the RTL of 341a4b6 (``rtl/`` and
``design.json`` of that commit in a clone of 8d34b62, ``signoff run
signoff/karajo_acq.toml --only design,bench`` and ``bash
scripts/lanes32.sh``). Five of the twelve runs and the 32-lane run fail::

  FAIL  bench        14 of 19 items passed, 92 s
  stale:       ERROR 3001366.053 ns: end and START inside one l1_clk stop: BUSY still high 5 epochs after the restart (status 00000001, core captures 00000200, passes 00000000), ...
  stale:       ERROR 3870766.333 ns: end and START inside one l5_clk stop: BUSY still high 5 epochs after the restart (status 00190181, core captures 00000302, passes 00000004), ...
  stale:       ERROR 4684486.653 ns: START 200 ns before the last sample of a capture of the previous arming (epoch 35): dwell 0 replays epoch 35, which began before the START, ...
  stale:       ERROR 5553501.933 ns: START with core_clk stopped until 175 ns before the last sample of a capture of the previous arming (epoch 42): dwell 0 replays epoch 42, ...
  stale:       ERROR 6015722.548 ns: START with CAP_WORDS 64 after an abort in a 128-word capture: L1_CAPTURE reads 00670201, 103 words, which is no CAP_WORDS
  ring:        ERROR 6218890.000 ns: ABORT -14 ring cycles from the end: status 00100182, expected ABORTED or ABORT_DROPPED (STATUS 000a0001 before, 000f0001 after the ABORT)
               (15 errors, one for each step from -14 to 0)
  reset_cross: ERROR 3676723.957 ns: START taken in the first frame after a ring reset, core_clk stopped in dwell 0: status 00400382 at the end, so the START neither ran nor set START_DROPPED
  l5off:       ERROR 3902489.057 ns: BUSY still high 171720 ns after l1_clk stopped, past the L5 wait limit, with no L5 capture of boundaries 29 and 30 for the dwell of L1 epoch 29 ...
  evidence:    ERROR 3342890.000 ns: dwell of L1 epoch 5 replays the L5 capture of boundary 6 (sample 15445) with 64-word captures, where only boundary 5 pairs
  l5off:       ERROR 637970.000 ns: dwell of L1 epoch 3 replays the L5 capture of boundary 4 (sample 6732) with 64-word captures, where only boundary 3 pairs
  lanes32:     LANES32 FAIL: the run ended with 'BENCH FAIL (32 errors)'
               ERROR 689930.000 ns: lanes32 acquisition 0: cell (phase 318, bin 0), window index 2, L5 pass 0, group 2, reported with 14 where the definition gives -2

The lines are cut at "...". With the fixed RTL every run passes: all twelve
in the bench check of run 39, and ``lanes32: 0 of 8 acquisitions with cells
that differ from the definition, 4224 cells compared``. D5, the order of a
partner reset against the cleared toggles, cannot show in a zero-delay
simulation, so its check is the timing report of the bounded paths below.

The tests were written from the interface specification by engineers who did
not write the fixes, and each was first seen failing on 341a4b6 in its own
branch. The fixes add 50 flops, 9,666 against 9,616 in synthesis: 12
synchronizer stages for D5, 18 for the bounded L5 wait of E6, 14 for D4 and 6
for D1 and D2, and none for D3 and E8.

The runs now take about 41 s in the bench check on a loaded machine, over
the 40 s that the tool advises. It notes this and passes.

Run 38: the 1.2 flow on 341a4b6
===============================

While the repairs were written, ``make signoff THREADS=6`` ran in a fresh
clone of 341a4b6, the 1.2 flow with the move of far leaf buffers (224f71c), at
a lower priority. It passed every check but two::

  FAIL  clocks       17 of 19 items passed, 915 s
        fail slew/func/typ_1p20V_25C: 189.88 ps (at most 150), u_front.u_lane_array.g_lane[23].u_lane.chain_out[0]$_SDFF_PN0_/CLK; 2 of 9616 pins over
  SIGNOFF FAIL karajo_acq (not signed off): 28 passed; failed: clocks, record; open: mutants; not applicable: frozen, rebuilt, levels

``record`` fails because ``runs/signoff.csv`` holds the figures of release
1.1. The two flops (``chain_out[0]`` and ``acc_i[0]`` of lane 23) sat 430 um
from the rest of their leaf, whose driver, a ``sg13g2_buf_16``, stood beside
the other sinks, so the move of 224f71c, which looks at the distance from the
centre of the sinks, left it. An antenna diode beside the far flops shows the
long wire. At the slow corner these were the only register clock pins over
0.15 ns (0.237 and 0.202 ns); the next was under 0.15 ns.

The ECO stage now splits such nets on the extracted parasitics (0ae2be3): a
clock net with a register pin over 0.16 ns at the slow corner gets a
``sg13g2_buf_8`` at the centre of its loads that lie over 150 um from the
driver, and those loads move to it. On run 38's final database the split took
both pins under 0.05 ns (placement estimate of the two new nets). The timing
repair that follows in the same stage sees the added delay. Other figures of
run 38: setup +0.135 ns, hold +0.008 ns (shift, fast), power 15.72 mW, clock
power 6.23 mW, 57,673 placed cells, cell area 1,077,126 um2, DRC and LVS
clean.

Run 39: the repaired design
===========================

Run 39 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of a6b0f68 with an empty ``build/``. When run 38 showed the far clock loads,
the clone was moved to 0ae2be3 during detailed routing, before its ECO stage
started. The commits between the two change ``flow/scripts/eco.tcl`` and
documents only, and no stage before the ECO stage reads them. The ECO stage
found one such net on this layout::

  eco: clock net clknet_4_15__leaf_u_back.test_clk, 4 loads over 150.0 um moved behind eco1_far_clock_0
  eco: 1 buffers for far clock loads

and the second round none. Global routing had met setup (+0.301 ns) and hold
(+0.046 ns) with no overflow, detailed routing ended with no violation, and
the two ECO rounds rerouted 236 and 30 nets.

The verdict of ``signoff`` and of the project's steps::

  SIGNOFF OPEN karajo_acq (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record
  PASS  drc          3 of 3 items passed, 5761 s
  PASS  clocks       19 of 19 items passed, 1107 s
  SCAN FLUSH PASS (1586 cycles, reset inputs at 0)
  lanes32: 0 of 8 acquisitions with cells that differ from the definition, 4224 cells compared
  VIEWS CHECK PASS
  XCHECK PASS

The worst register clock slew is 85.6 ps at typical (limit 150). The run took
1 h 56 min from synthesis to the GDS and 1 h 41 min for ``signoff run``, most
of it in the kit's DRC deck, and make exited with 2 after 3 h 41 min because of
the goals step below. The clock report, the read-back of the views and the
four-state run were also started by hand on the same build while the DRC ran,
with the same results.

The partner-reset bounds of D5 and E3 are timed as max delays to the
partner-reset synchronizers' reset pins. Sign-off's slow-corner report
(``timing/func/slow_1p08V_125C/sta.tsv``) gives::

  slack max recovery  3.174  u_ring_link.u_link.u_partner_rst.stage2$_DFF_PN0_/RESET_B  ring_rst_n
  slack max recovery  3.325  u_l1_link.u_link.u_partner_rst.stage1$_DFF_PN0_/RESET_B   l1_rst_n
  slack max recovery  3.371  u_l5_link.u_link.u_partner_rst.stage1$_DFF_PN0_/RESET_B   l5_rst_n
  slack max recovery 21.315  u_l5_capture.u_l1_rst.stage2$_DFF_PN0_/RESET_B           l1_rst_n

so each reset reaches the core links about 2.6 ns after its port, against
the bound of 6.0 ns, and the L5 domain's copy of the L1 reset about 2.5 ns
after it, against 24 ns.

=================================  ==================  ==================  ==================
figure                             run 35              run 38              run 39
=================================  ==================  ==================  ==================
RTL                                341a4b6 (1.1)       341a4b6 (1.1)       a6b0f68 (repaired)
setup, worst (func, slow)          +0.060 ns           +0.135 ns           +0.170 ns
hold, worst (shift, fast)          +0.036 ns           +0.008 ns           +0.013 ns
register clock slew, worst (typ)   196 ps              190 ps              86 ps
core_clk insertion, skew           2.462, 0.435 ns     \-                  2.328, 0.425 ns
scan_clk insertion, skew           2.596, 0.598 ns     \-                  2.463, 0.522 ns
room under the clock limits        0.104 ns            \-                  0.170 ns
power, clock power                 15.73, 6.25 mW      15.72, 6.23 mW      15.63, 6.08 mW
cell area                          1,077,400 um2       1,077,126 um2       1,081,215 um2
placed cells, registers            57,620, 9,616       57,673, 9,616       58,007, 9,666
hold delay cells                   425                 \-                  434
=================================  ==================  ==================  ==================

Run 38's clock report was not run, since its ``signoff`` failed. In run 39 the
room under every clock limit is 0.170 ns, under the tree spread limit, so the
room goal of 0.15 ns is met and its row is taken out of ``tb/pending``. The
goals step of ``make signoff`` failed for that reason alone, since the row was
still listed at the run's commit; ``scripts/goals.py`` on run 39's files with
the row removed prints ``GOALS PASS`` (434 hold delay cells, 0.170 ns of room).

Not run or not met
==================

* The mutant bar: 25 of 30 caught (bar 26), listed in ``tb/pending``.
* The review of the fixes found D8 to D10 (design review), which change the
  RTL again and are open.
* Run 39 is not a release, since its clone moved between two commits during
  the run.
