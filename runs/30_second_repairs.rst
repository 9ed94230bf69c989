======================================================
Second defect repairs and their layout (runs 45 to 47)
======================================================

Port-level simulations of 0cd0edd found that ``BUSY`` read 0 in the first
frame after a ring reset (D14) and that an end at one of the first core
cycles after a ``core_clk`` stop that held a ring reset lost its status bit
(D15). D7, D12 and D13 were still open. The design review lists each with its
fix. Reasoning about the fix of D15 found D16, and reviews of the fixes found
D17 and D18. This record gives the bench
checks that fail before the fixes, run 45 (a clean run of 0cd0edd), run 46
(stopped) and run 47, the layout of the repaired RTL.

Bench checks before and after
=============================

Each check was written from the interface specification by an engineer who
did not write the fix, and fails on the RTL before it. ``signoff run
signoff/karajo_acq.toml --only design,bench``, seed 1::

  ring:        ERROR 10197520.000 ns: STATUS in frame 1 after a ring reset in dwell 0, core_clk running: reads 00000000, expected BUSY
  ring:        ERROR 10212600.000 ns: STATUS in frame 1 after a ring reset in dwell 0, core_clk stopped: reads 00000000, expected BUSY
  ring:        ERROR 13176809.823 ns: core_clk stop requested 888 core cycles after the last sample, ring reset inside it: STATUS 00000001 in the stop, 00100180 at the end, expected DONE
               (also at 889, 890 and 891 cycles; on 0cd0edd)
  ring:        ERROR 15157320.000 ns: ring reset 880 core cycles after the last sample: BUSY rises again after reading low, frames 1 to 12 read 011000000000
               (also at 892, 893 and 894 cycles; on 0f28e70, the fix of D15 alone)
  reset_each:  ERROR 10017410.000 ns: L5 reset 178.3 us after dwell 4 began (in dwell 4, L5_START_DELAY 1): 3 L5 passes and 8 skips in 11 list dwells, expected a skip at most for the dwell at the reset
  reset_each:  ERROR 13906600.853 ns: START 695 us after an L1 reset that fell 2.1 us after the previous START: dwell 0 read CORE_L1_READ 00060040, epoch 6, expected epoch 1 or 2 of 64 words after one of 512
  l5off:       ERROR 6067845.730 ns: L5 capture of boundary 45 completed before dwell 2 took L1 epoch 45 and was not replayed by it: status 00180382, core captures 01010303, passes 00010003
               (D12, D13 and D7 on 0cd0edd)
  evidence:    ERROR 11510400.862 ns: l5_clk stopped in the L5 wait of the dwell of L1 epoch 5: 2 skips and 11 L5 passes, status 00c80482, expected one skip, 22 passes and DONE
               (D17, on 751a1a5)
  ring:        ERROR 18423290.000 ns: START in the first frame after a ring reset in which an L1 reset ended the acquisition: STATUS 00000009 in read 1 after the core_clk restart, expected BUSY alone
               (D18, on 008e74f)

The fixes are in ``ring_node.sv`` (D14, D16, D18), ``ring_link.sv`` (D15) and
``sequencer.sv`` (D7, D12, D13, D17), 14 flops in all. With them all twelve
runs pass, and so do ``make lanes32``, the four-state run and ``make
ring-node-end``. The fix of D13 holds the L5 domain unarmed after an L5 reset
before the dwell's release of ``u_l1_buf``, so the P3 case of ``reset_each``,
which reset L5 while dwell 0 waited for its L1 capture of a one-dwell
acquisition, found no L5 capture at all. The case now checks the new rule at
that point, and the P3 check moved to the L5 wait of a dwell, where the
domain stays armed (verification plan, ``reset_each``).

Run 45: a clean run of 0cd0edd
==============================

``make signoff THREADS=8 SIGNOFF_FLAGS="--release --record"`` in a fresh
clone of 0cd0edd repeated run 44's figures stage by stage (global routing
setup +0.236 ns and hold -0.008 ns, ECO end +0.106 ns and +0.050 ns on the
flow's parasitics), so the flow repeats exactly at a fixed thread count. The
scan flush (1,589 cycles), ``make lanes32``, the read-back of the views and
the four-state run passed. The sign-off command refused the flags::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so no sign-off ran, and the clock report and the goals script, which read its
parasitics, failed after it. The timing and electrical checks were then run
alone on that build (``--only corners,parasitics,slack,clocks,electrical``)::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_llr_bank2.u_macro/A_DOUT[20] 74.99 fF (at most 64)
  fail hold/shift/fast_1p32V_m40C: -0.051122 ns (at least 0), l5_q[1] to u_l5_capture.sample_q[1]$_DFF_PN0_/D; 2 of 19986 endpoints miss, by 0.09098 ns in all
  pass setup/func/slow_1p08V_125C: 0.10461 ns (at least 0), u_llr_bank3.u_macro/A_DOUT[50] to u_back.u_test.read_word[3][50]$_DFF_P_/D

The shift hold miss is on an input port path, which the ECO stage left to
func, where the port is timed against ``l5_clk``. The ECO stage now repairs
shift hold with the trees' reference pins, port paths included (bc4dd9c,
flow document, "Routing"). The capacitance miss is the stub from an SRAM
output to the ``sg13g2_buf_16`` that the ECO stage put at its pin: the
macro's 40 um halo and the full rows beside it left the buffer 195 um to the
side and 54 um above the pin, so the stub kept 75 fF. The flow has no fix for
this yet; the ECO stage's second round only added a further buffer.

Run 46: stopped
===============

``make signoff`` of 14e6bf2 was stopped at global routing when the fix of D17
changed ``sequencer.sv``.

Run 47: the repaired RTL
========================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a fresh clone of
d5393cc (the RTL with the fixes of D7 and D12 to D17). The ``--release`` flag
is left out, since sign-off writes the record only in a run of its own. During
global routing the clone was moved to bc4dd9c, whose ECO stage read the shift
constraints again with the trees' reference pins to repair shift hold on the
input ports. The stage stopped at the func read that followed::

  Error: karajo_acq_func.sdc, 25 l1_i[1] already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

The sign-off SDC helper refuses a second port delay with a reference pin in
one session, since OpenSTA can crash after such a delay is deleted. The change
was reverted (3b25f5f), the clone moved to that commit, and ``make signoff``
went on from the ECO stage in the same build. Every commit between d5393cc
and 3b25f5f changes only the bench, documents and the reverted ECO script, so
the stages before the ECO ran on the content of d5393cc. The bench that
sign-off runs is that of 3b25f5f, with the list case for mutant 22 and the
``tb/pending`` row of the mutant bar. The fix of D18 came later and is not in
this layout.

============================  ==================  ==================
stage figure                  run 45 (0cd0edd)    run 47
============================  ==================  ==================
global route, before repair   setup -5.006 ns     setup -6.133 ns
global route, after repair    +0.236, -0.008 ns   +0.274, +0.038 ns
detailed route violations     0                   0
ECO, first round              +0.149, +0.050 ns   +0.108, +0.051 ns
ECO, second round             +0.106, +0.050 ns   +0.102, +0.051 ns
scan flush                    1,589 cycles        1,591 cycles
============================  ==================  ==================

The ECO figures are setup and hold on the flow's own extraction. The ECO
stage again left buffers of SRAM outputs far from their pins, because the
rows beside the macro halo are full: eight stubs of 85 to 264 um, the
longest from ``u_llr_bank2.u_macro/A_DOUT[14]``.

Sign-off of run 47 ran at 3b25f5f on the same build. Every check on the RTL,
the netlists and the layout passed except these::

  FAIL  electrical   capacitance/func/slow_1p08V_125C: 2 pins over; worst u_llr_bank2.u_macro/A_DOUT[13] 74.92 fF (at most 64), u_llr_bank2.u_macro/A_DOUT[14] 72.31 fF (at most 64)
  FAIL  slack        hold/shift/fast_1p32V_m40C: -0.004523 ns (at least 0), stop_l5_req to u_clock_reset.u_l5_stop.req_seen$_DFF_PN0_/D; 1 of 20008 endpoints miss
  FAIL  gatesim      synth/test=reset_each: fails from seed2: ERROR 12162650.000 ns: core read an L5 capture from unknown sample ec4f (final netlist the same)
  OPEN  mutants      all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The first two are the ECO stage's two weaknesses seen on run 45, at other
pins: the SRAM output buffers that legalization put 236 and 264 um from their
pins, and shift hold on an input port path. The third fails on the RTL too,
with the same seed (``+verilator+seed+2 +verilator+rand+reset+2``), in the
third L5 reset of the D13 case. Its acquisition still ends with 11 L5 passes
and no skip, but the bench's poller had not recorded the start of a capture
that the core read. Whether the poller, which is not restarted after that
reset, or the RTL is at fault is not yet traced. The mutant draw of the
repaired RTL leaves five survivors (verification plan, Coverage and mutants).
All four stand in ``tb/pending``.

=================================  ==================  ==================
sign-off figure                    run 39              run 47
=================================  ==================  ==================
setup, worst (func, slow)          +0.170 ns           +0.102 ns
hold, worst over both modes        +0.013 ns           -0.005 ns (shift)
hold, worst in func                \-                  +0.033 ns
recovery, removal (worst)          +3.141, +0.183 ns   +3.125, +0.096 ns
core_clk insertion, skew           2.328, 0.425 ns     2.412, 0.427 ns
scan_clk insertion, skew           2.463, 0.522 ns     2.503, 0.570 ns
static IR drop VSS, VDD            0.019%, 0.018%      0.026%, 0.021%
power (workload), clock power      15.63, 6.08 mW      15.65, 6.01 mW
placed cells, registers            58,007, 9,666       59,126, 9,701
cell area                          1,081,215 um2       1,100,400 um2
=================================  ==================  ==================

The clock figures are the project's clock report on the parasitics that
sign-off extracted (``make clock-report``, run by hand on that build while
sign-off went on). When this record was written, sign-off's DRC, goals,
faults and record checks, and the read-back of the views and the four-state
run that ``make signoff`` runs after it, had not finished.
