ECO rounds and tree balance on extracted parasitics
===================================================

The release run (run 20) missed three capacitance limits and four clock
targets. Both misses had one cause, which is that the last decisions were
made on figures that routing later changed. The ECO stage rerouted 128 nets
and was not extracted again, and the trees were balanced on placement
estimates, which read the core tree 0.22 ns shorter than extraction and the
ring tree 0.09 ns longer.

Causes
------

The three capacitance pins were not over their limits before the ECO stage.
The stage rerouted their nets, and the new routes were longer::

   u_llr_bank1.rd_data[11]          wire 54.4 fF before, 62.5 fF after (A_DOUT limit 64 fF)
   u_front.u_replay.l5_words[79]    wire 247.8 fF before, 271.5 fF after (Q limit 300 fF)

The latest core register sat in the test unit, whose own registers were
0.57 ns apart. Two of its leaf buffers hang from ``clkbuf_4_11__f_u_back.test_clk``
480 um away, across an SRAM strip, on a net of 306 fF and 1.4 kohm (0.213 ns
of wire at the slow corner). ``scan_clk`` follows the core tree, so its
insertion (2.769 ns) and skew (0.878 ns) missed with it.

Fixes
-----

The ECO stage now runs in two rounds, each on a fresh extraction of the
database before it (``eco1.odb``, then ``final.odb``). The first round also
strengthens nets above 90% of a slew or capacitance limit, the second those
above 97%. Both rounds balance the trees again on the extracted figures
(``clock_rebalance.tcl``, described in the flow document): delay buffers
are taken out of the latest core path where that does not widen the core
range, buffers go ahead of the highest branch above the earliest register
that stays clear of the latest, short trees get root buffers, and in shift
the tree that sees ``scan_clk`` earliest gets a buffer ahead of its mux.

Run 21
------

Run 21 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone. Synthesis to detailed route ran at 2b0497b with an empty ``build/``;
the ECO stage and everything after it ran at b647949, which changes only the
ECO scripts and the Makefile. ``route.odb`` came out byte for byte the same
as in run 20. The first round added 17 clock buffers, strengthened 75 nets
and rerouted 529; the second strengthened 6 and rerouted 248. Verdict::

   SIGNOFF FAIL karajo_acq (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, record

``electrical`` passed every item and failed only because the pending row had
nothing under it any more. ``slack`` failed on shift hold at the fast
corner::

   fail hold/shift/fast_1p32V_m40C: -0.09072 ns (at least 0), u_l1_capture.u_handoff.info[4]$_DFFE_PP_/Q to u_l1_link.info[4]$_DFFE_PP_/D; 8 of 19422 endpoints miss, by 0.3388 ns in all

The stage had repaired that path to +0.059 ns in its own session. The
first round had also taken out the repeater ahead of the core mux's
``scan_clk`` input, which the stage judged 0.35 ns faster. Both figures were
wrong for the same reason. After a change, ``read_spef`` gives a net its old
extracted figure, drops the pins that it cannot find, and gives a load that
is new to the net no wire at all. In a test on ``eco1.odb``, the l5 mux's
``scan_clk`` input, moved onto the port buffer's net, read 0.174 ns at the
slow corner, the arrival at the buffer's own output. Extracted, the core mux's ``scan_clk`` arrival
rose from 0.744 to 1.000 ns, so the capture side of the L1 to core path
came late and ``scan_clk`` insertion rose to 2.915 ns.

The stage now estimates every net whose pins changed since its start from
placement again, after each read of the parasitics
(``est::estimate_parasitic_net``), and the repeater move was dropped.

Run 22
------

Run 22 went on in the same clone. The two ECO rounds ran at 1c9ee8b and the
sign-off steps at 9657907, which removes ``signoff/pending`` and changes only
documents (a ``make signoff`` at 886410f was stopped in its first extraction,
because a comment change in ``eco.tcl`` had made the stage run again; the
comment was put back). That stopped run truncated the first round's log, so
only what was read from it while the round ran is known: it took the delay
buffer ``clock_balance_0`` out of the test unit's branch, brought the core
range from 0.656 to 0.434 ns in the stage's own measure with buffers ahead
of early branches, gave the l1 tree one root buffer and the ring tree two,
strengthened 75 nets and rerouted 185. The second round added no clock
buffer, strengthened 11 nets and rerouted 28. Before sign-off, the final layout was extracted by
``extract.tcl`` and measured by the clock report and by OpenSTA at the fast
corner (shift hold +0.070 ns); sign-off's figures came out the same.
Verdict::

   SIGNOFF PASS karajo_acq: 30 passed; not applicable: frozen, rebuilt, levels, record

The floorplan check, the scan shift simulation (all eight chains), the
supply feed points, the clock report, the read-back of every view (``VIEWS
CHECK PASS``) and the four-state run (``XCHECK PASS``) passed in the same
``make signoff``, which exited with 0.

The worst path of each mode and corner, from sign-off's timing reports:

==================  ========  ======================================================  ============
mode, corner        slack ns  path                                                    limited by
==================  ========  ======================================================  ============
func slow, setup    +0.080    ``u_front.u_replay.arrive[2]`` to ``pair_data[3]``      long nets
func slow, hold     +0.279    ``u_back.u_test.word[54]`` to ``u_llr_bank3``           SRAM hold
func typ, setup     +2.061    ``rpt_ready`` to ``u_back.u_queue.entry[163]``          port budget
func fast, hold     +0.134    ``u_back.u_test.word[2]`` to ``u_llr_bank0``            SRAM hold
shift fast, hold    +0.070    ``u_l5_link.release_pointer`` to                        trees apart
                              ``u_release_pointer_sync.stage1`` (L5 capture)
recovery, slow      +3.726    ``u_clock_reset.u_rst_capture.stage2`` to               reset fan-out
                              ``u_back.u_test.unit[0]``
removal, fast       +0.199    ``u_clock_reset.u_l1_rst_sync.stage2`` to               \-
                              ``u_l1_capture.capturing``
==================  ========  ======================================================  ============

``scan_clk`` insertion is the figure with the least room, 32 ps under its
2.7 ns limit. Its latest register is still in the test unit behind the
leaves across the SRAM strip, and the core tree sets it.

Figures
-------

=========================================  ==============  ==============  ==============
figure                                     run 20          run 21          run 22
=========================================  ==============  ==============  ==============
setup slack, func slow                     +0.020 ns       +0.120 ns       +0.080 ns
hold slack, worst                          +0.038 ns       -0.091 ns       +0.070 ns
                                           (shift fast)    (shift fast)    (shift fast)
recovery / removal, worst                  +3.651 /        +3.671 /        +3.726 /
                                           +0.199 ns       +0.199 ns       +0.199 ns
pins over slew / capacitance               0 / 3           0 / 0           0 / 0
DRC / LVS                                  clean / clean   clean / clean   clean / clean
IR drop, worst rail                        0.022%          0.022%          0.022%
power                                      18.73 mW        18.76 mW        18.75 mW
placed cells                               63,905          64,211          63,937
cell area                                  1,213,904 um2   1,219,872 um2   1,215,450 um2
core_clk insertion / skew                  2.590 / 0.610   2.464 / 0.395   2.481 / 0.439
l1, l5, ring insertion / skew (worst)      2.008 / 0.186   2.179 / 0.186   2.104 / 0.186
spread between functional trees            0.608 ns        0.299 ns        0.317 ns
scan_clk insertion / skew                  2.769 / 0.878   2.915 / 0.678   2.668 / 0.589
sign-off verdict                           FAIL            FAIL            PASS
=========================================  ==============  ==============  ==============

Clock figures are the clock report on the parasitics that sign-off
extracted, in ns.
