=============================================
Requests at a core reset (runs 51 and 52)
=============================================

Simulations of release 1.2 driven through the ports found that a START,
CLEAR or ABORT taking effect in the first three ``ring_clk`` cycles after
``core_rst_n`` falls was lost (fault D19 of the design review). Runs 51 and
52 lay out the repaired RTL from synthesis with the main line's flow.

Fault and fix
=============

The ring node sees a core reset through its partner-reset synchronizer, so
its clear rises two ring edges after the fall and acts at the third. At that
edge the node zeroed its start and abort toggles, ``BUSY`` and the abort
wait, and its CONTROL write handling sat in the other branch. A START taken
at the first or second edge was therefore erased, and every CONTROL write of
the third edge was ignored. The core's ring link had been mended for the
same cause at a ring reset (D15); the node's side had not.

The node now ends the core's acquisition at that edge as before, but
restarts its toggles, ``BUSY`` and the abort wait with the START and ABORT
taken at the two edges before it and at that edge, whose write is handled
like any other (a43ed62, four flops). They reach the core when its link is
up again. The other crossings that clear their side at a partner reset were
read for the same cause: the core's ring link keeps its events since D15,
and the capture links drop every capture that completes while the link is
down, which the interface specification states for a core reset.

Bench
=====

A sweep at the end of ``reset_cross`` (83e2eb4, f7c61ad) writes START, CLEAR
or ABORT so that it acts at each ``ring_clk`` edge from three before to eight
after the fall of ``core_rst_n``, which falls at a random phase and stays low
for 125 to 500 ns, first with the core idle after ``DONE`` and then with an
acquisition running. STATUS is read 3 us after the release. Built with the
ring node of release 1.2 in a scratch worktree, seed 1::

  ERROR 6147520.900 ns: idle START at offset 1 of a core reset held 198 ns: STATUS 00000000, expected BUSY
  ERROR 6892449.100 ns: idle ABORT at offset 3 of a core reset held 240 ns: STATUS 00000002, expected DONE and ABORT_DROPPED
  ERROR 7140801.200 ns: idle START at offset 3 of a core reset held 329 ns: STATUS 00000002, so the START was neither taken nor dropped and DONE of the earlier acquisition is still set
  reset_cross: CONTROL at offsets -3 to +8 of a core reset, idle START EEEExxxRRRRR CLEAR CCCCCCxCCCCC ABORT DDDDDDxDDDDD, busy START SSSSSSxRRRRR CLEAR CCCCCCxCCCCC ABORT EEEExxxDDDDD

Ten checks fail there, and the same offsets fail with seeds 1 to 4. With the
repaired node every run passes::

  reset_cross: CONTROL at offsets -3 to +8 of a core reset, idle START EEEERRRRRRRR CLEAR CCCCCCCCCCCC ABORT DDDDDDDDDDDD, busy START SSSSSSSRRRRR CLEAR CCCCCCCCCCCC ABORT EEEEDDDDDDDD

Each letter is one offset: R a START that ran, E a request whose
acquisition the reset ended without a status bit, S ``START_DROPPED``, C
cleared, D ``ABORT_DROPPED``, x a failed check. The first version of the
sweep also asked for ``ABORTED`` or ``ABORT_DROPPED`` from an ABORT written
while busy before the fall, and the repaired node failed it at offsets -3 to
0. There the core ends the acquisition for the ABORT, and the node waits for
two status copies before it sets ``ABORTED``, so the clearing edge ends an
acquisition that ``BUSY`` still shows. The interface specification sets no
status bit for a core reset that ends an acquisition, so the sweep now
accepts E there, and the verification plan lists the window under Not
checked.

``signoff run --only lock,coverage,mutants -j 3`` on f7c61ad gave 98.99% of
lines, 97.84% of branches, 26 of 30 mutants over all modules and 14 of 20 in
control logic. The fix changed the draw, and the new control survivor is
read in the verification plan. The twelve bench runs took 73 s in the bench
check, ``reset_cross`` 4.5 s of it.

Run 51: a clock net round an SRAM
=================================

``make gds THREADS=12`` at a43ed62 ran from synthesis to the GDS in 99
minutes. Global routing read +0.304 ns of setup and +0.047 ns of hold, and
detailed routing ended with no violation. The clock report on sign-off's
extraction then failed ``scan_clk``::

  core_clk    7642   0.576     2.694     2.118     0.443     2.474  ok
  scan_clk latest sink u_back.u_test.word[45]$_DFFE_PP_/CLK at 2.893 ns
    leaf buffer  clkbuf_4_15__f_u_back.test_clk    sg13g2_buf_16   0.039   0.192    2.291
    leaf buffer  clkbuf_leaf_30_u_back.test_clk    sg13g2_buf_4    0.242   0.356    2.889
  FAIL scan_clk insertion 2.893 ns over 2.700 ns

The tree builder had placed ``clkbuf_4_15`` of the test clock in the channel
below LLR bank 3 and its five leaf buffers above the bank, so their net ran
1.9 mm round the bank's west end for 457 um of HPWL. That branch made the
core tree's latest flop 0.25 ns later than run 50's, and the tree balance of
the ECO rounds then delayed the early branches to hold core skew. Sign-off's
figure checks on run 51 also found one setup miss of -0.002 ns in the test
pipeline (``u_back.u_test.s2_bin[0]`` to ``s3_value[4]``).

The first two ECO rounds now move the driver of such a net to the median of
its loads, when that spot is clear of the macros and their halos, so the
detour lies on the driver's input, which its parent drives over a net that
already reaches past the bank (c82fa5f, 6c59228). On run 51's routed database it moved
``clkbuf_4_15`` 341 um, and the round's first tree balance read the core tree
at 1.979 to 2.427 ns instead of 1.979 to 2.698 ns.

Run 52: scan_clk 2 ps over
===========================

``make gds THREADS=12`` at 6c59228 ran the three ECO rounds again from run
51's routed database, since the ECO scripts changed, in 53 minutes.
``signoff run --record --only`` on the figure checks passed them all (setup
+0.227 ns, hold +0.040 ns in shift), but the clock report found::

  core_clk    7642   0.567     2.494     1.927     0.446     2.280  ok
  scan_clk    9706       -     2.702         -     0.529     2.468  MISS
  scan_clk latest sink u_back.u_test.read_word[0][48]$_DFF_P_/CLK at 2.702 ns
    repeater     scan_clk_core_0                      sg13g2_buf_16       0.090   0.161    0.251
    mux          u_clock_reset.u_core_clk_mux.u_cell  sg13g2_mux2_2       0.191   0.333    0.775

The third round had moved one l5 root buffer ahead of its mux, which left
the latest flop on the core tree. That tree has no root buffer, and
``scan_clk`` reaches its mux over 1.3 mm of wire from one repeater at the
port, whose slow edge costs the mux 0.33 ns against 0.29 ns for
``core_clk``'s own route. The round now puts a ``sg13g2_buf_16`` halfway
along that route while the latest flop stays above its target (90bc22c). A
trial of the round on run 52's ``eco2.odb`` at four threads placed it 656 um
along the 1,332 um route, read the latest flop at 2.614 ns instead of 2.702
ns, and routed with no violation.

Run 53
======

``make gds THREADS=10`` at 90bc22c ran the three ECO rounds once more from
run 51's routed database, in 73 minutes. Its ``final.odb`` and ``final.v``
have the md5 sums of the trial's, which ran the third round alone at four
threads. The round placed the repeater as in the trial, and the clock report
on sign-off's extraction reads::

  core_clk    7642   0.573     2.501     1.927     0.447     2.287  ok
  scan_clk    9706       -     2.652         -     0.479     2.428  ok
    repeater     scan_clk_core_0                      sg13g2_buf_16       0.090   0.161    0.251
    repeater     eco3_scan_clk_repeater               sg13g2_buf_16       0.025   0.137    0.414
    mux          u_clock_reset.u_core_clk_mux.u_cell  sg13g2_mux2_2       0.064   0.246    0.724

``signoff run --record --only`` on the checks that give figures passed them
all and wrote ``runs/signoff.csv``.

=================================  ==================  ==================  ==================
figure                             run 50 (1.2)        run 51              run 53
=================================  ==================  ==================  ==================
setup, worst (func, slow)          +0.326 ns           -0.002 ns           +0.258 ns
hold, worst over both modes        +0.050 ns           +0.032 ns (shift)   +0.056 ns
``core_clk`` insertion, skew       2.449, 0.449 ns     2.694, 0.576 ns     2.501, 0.447 ns
``scan_clk`` insertion, skew       2.625, 0.464 ns     2.893 ns            2.652, 0.479 ns
power (workload), clock power      15.74, 6.12 mW      15.79, 6.16 mW      15.73, 6.10 mW
placed cells                       59,406              59,421              59,449
cell area                          1,104,151 um2       1,105,675 um2       1,105,447 um2
wire length                        3.80 m              3.83 m              3.83 m
=================================  ==================  ==================  ==================

The least room under a clock limit is 0.048 ns, under ``scan_clk``
insertion, so the project's goal of 0.15 ns stays open (``clock_room`` in
``tb/pending``). Every limit of the specification is met.

Release 1.3
===========

``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` at 51de9fc, on the build
of run 53 (make found every flow stage current), passed every step::

  check_floorplan: outline, notch, utilization, macros, halos, pins, layers and scan clean
  SCAN FLUSH PASS (1591 cycles, reset inputs at 0)
  lanes32: 0 of 8 acquisitions with cells that differ from the definition, 4224 cells compared
  SIGNOFF PASS karajo_acq: 31 passed; not applicable: frozen, rebuilt, levels
  scan_clk    9706       -     2.652         -     0.479     2.428  ok
  PASS  hold_cells: 433 hold delay cells (at most 3792)
  OPEN  clock_room: least room 0.048 ns under the scan_clk insertion limit (at least 0.15)
  GOALS PASS
  VIEWS CHECK PASS
  XCHECK PASS

Its sign-off read recovery +3.020 ns, removal +0.186 ns, a static drop of
0.024% on VSS and 0.019% on VDD, no DRC violation, LVS clean, 98.99% of
lines, 97.84% of branches and 26 of 30 and 14 of 20 mutants. The
``signoff run`` took about 27 minutes and the whole ``make signoff`` 49.
