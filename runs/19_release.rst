Release run
===========

The release run (run 20 in the table) is ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in a fresh clone with an empty ``build/``. It built
synthesis through detailed routing at commit 0f1d576. Its ECO stage stopped
twice and was mended (commits 6931bd1 and 35c0811, described in the record
"Slew and capacitance at sign-off"), and ``make signoff`` was started again in
the same clone at 35c0811. Between the two commits only the ECO script and
documents changed, so make, which reruns a stage only when the bytes of its
inputs change, took up the build from the ECO stage. Run 19 is the ECO stage
of 9784deb on run 18's routed database, run separately.

Verdict::

   SIGNOFF FAIL karajo_acq (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, record

and after it, in the same ``make signoff``::

   Error: clock_report.tcl, 406 2 clock limits missed in mode func
   Error: clock_report.tcl, 406 2 clock limits missed in mode shift
   VIEWS CHECK PASS
   XCHECK PASS

The floorplan check, the scan shift simulation (all eight chains) and the
supply feed points passed before ``signoff run``; ``make signoff`` exits
with an error because of the electrical check and the clock report. The
restarted part took 92 minutes. ``signoff run signoff/karajo_acq.toml
--release -j 6`` on the same layout, started beside it, ended::

   SIGNOFF FAIL karajo_acq (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels

where ``record`` failed because it compared with the figures of run 16
before this run had written ``runs/signoff.csv``. It was not run again.

Sign-off
--------

=========================================  ===================  =====================
figure                                     sign-off 16          release run
=========================================  ===================  =====================
setup slack, func, slow                    +0.112 ns            +0.020 ns
hold slack, worst (shift, fast)            +0.013 ns            +0.038 ns
recovery / removal, worst                  met                  +3.651 / +0.199 ns
pins over slew                             31                   0
pins over capacitance                      18                   3
DRC / LVS                                  clean / clean        clean / clean
IR drop, VDD / VSS                         0.022% / 0.029%      0.017% / 0.022%
placed cells                               57,881               63,905
=========================================  ===================  =====================

The worst path of each mode and corner, from sign-off's timing reports:

==================  ========  ==================================================  ============
mode, corner        slack ns  path                                                limited by
==================  ========  ==================================================  ============
func slow, setup    +0.020    ``u_front.u_replay.arrive[2]`` to ``pair_data[3]``  long nets
func slow, hold     +0.353    ``u_back.u_test.word[53]`` to ``u_llr_bank2``       SRAM hold
func typ, setup     +2.065    ``rpt_ready`` to ``u_back.u_queue.entry[163]``      port budget
func fast, hold     +0.153    ``u_back.u_test.word[2]`` to ``u_llr_bank0``        SRAM hold
shift slow, hold    +0.327    ``u_l1_capture.u_handoff.info[4]`` to               trees apart
                              ``u_l1_link.info[4]``
shift fast, hold    +0.038    the same path                                       trees apart
recovery, slow      +3.651    ``u_clock_reset.u_rst_capture.stage2`` to           reset fan-out
                              ``u_back.u_test.unit[0]``
removal, fast       +0.199    ``u_clock_reset.u_l1_rst_sync.stage2`` to           \-
                              ``u_l1_capture.capturing``
==================  ========  ==================================================  ============

The func setup path crosses the front end through weak gates on long nets
(a ``sg13g2_nand3_1`` driving 106 fF takes 1.22 ns, a ``sg13g2_buf_1``
driving 219 fF 0.96 ns), under the 0.25 ns setup uncertainty. The worst hold
is a crossing path in shift, where ``scan_clk`` clocks both the L1 and the
core side through trees 0.2 ns apart.

Clock report
------------

``make clock-report`` on the parasitics that sign-off extracted:

=========  =============  =============  =============  =============
clock      insertion ns   skew ns        limits         before (16)
=========  =============  =============  =============  =============
core_clk   2.590          0.610          3.0 / 0.6      2.991 / 0.722
l1_clk     1.881          0.058          2.7 / 0.8      2.175 / 0.139
l5_clk     2.008          0.186          2.7 / 0.8      2.437 / 0.175
ring_clk   1.918          0.173          2.7 / 0.8      2.371 / 0.131
scan_clk   2.769          0.878          2.7 / 0.8      3.325 / 0.733
spread     0.608                         0.5            0.533
=========  =============  =============  =============  =============

On the placement estimate of the same tree stage the core tree read 2.32 ns
and 0.34 ns of skew. Extracted, the test unit's branch (the one that the
balance delayed with a buffer ahead of its gate) comes out latest, with 0.21
ns of wire into one leaf buffer, and the core tree stands 0.6 ns above the
ring tree from their muxes. The balance is judged on placement estimates,
which is the cause; judging it on global-route parasitics after the tree, or
a second balance on the routed layout, is the next step. The SRAM read ports
lead their flops by 0.17 to 0.38 ns, except ``u_list_buf`` and
``u_psum_buf`` port A (0.01 and 0.03 ns).

Electrical
----------

Three pins are over capacitance at the slow corner, one of them also at
typical::

   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_front.u_replay.l5_words[79]$_DFF_P_/Q 309.7 fF (at most 300), u_llr_bank1.u_macro/A_DOUT[11] 72.67 fF (at most 64)
   fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_llr_bank1.u_macro/A_DOUT[11] 65.34 fF (at most 64)

None of these was over its limit on the extraction that the ECO stage read
before its repair. The net of ``u_llr_bank1.u_macro/A_DOUT[11]`` kept its two
pins (the SRAM and one flop), so its wire grew in the stage's reroute of 128
nets, which nothing extracts again inside the stage. A second extraction and
strengthening round after the reroute is the fix; it was not run.
