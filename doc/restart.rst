===============================
Karajo-ACQ restart test results
===============================

The chip clock controller stops and restarts each of the four functional
clocks through the stop handshake of the Karajo-ACQ interface specification
(section "Stop handshake"). The restart test shows that the block survives
this at any phase: each clock is stopped 50 times during a short acquisition,
every sample word that the front ends deliver arrives once in its capture and
once in each replay, every report leaves once, and every domain takes data
again within four of its own cycles. The specification asks for all of it
within 50,000 core cycles.

The figures below come from the release run of 1.0 (run 23): ``make signoff
THREADS=8`` in a fresh clone of commit b9a2de4 with an empty ``build/``, and
``signoff run signoff/karajo_acq.toml --release`` on the same build. Both
ran the bench on the RTL and every bench run on the synthesized and the final
netlist. The RTL run took 47,607 core cycles, the 24 gate-level runs all
passed with 47,373 to 47,636 core cycles, and every domain resumed within 4
of its own cycles. The commands at the end give every figure again.

How the test runs
=================

The testbench run ``+test=restart`` (``run_restart`` in ``tb/karajo_tb.sv``)
configures a short acquisition: 64-word captures (an L1 epoch of 124 us), a
64-phase window from phase 100, ``ACCEPT_TH`` 12, ``DISMISS_TH`` -40, two
dwells, L5 on with one L5 pass a dwell. Once the capture of epoch 1 has taken
200 samples, four stop series start at once, one for each clock.

=============  ========================================================  ===========
clock          when its 50 stops fall                                    held for up
                                                                         to (share of
                                                                         a slot)
=============  ========================================================  ===========
``core_clk``   30 before the end of epoch 1, 20 from 1 us before to      0.3
               12 us after it, so that they meet the replay and its
               reports
``l1_clk``     from 2 us to 200 us after the end of epoch 1, in epochs   0.25
               2 and 3, so that the capture of epoch 3 is flagged
``l5_clk``     over 400 us from the start of the series                  0.25
``ring_clk``   over 400 us, with the ring quiet around each stop         0.3
=============  ========================================================  ===========

Each series splits its span into 50 equal slots. A stop request goes out at a
random point in the first 40% of its slot, and once the acknowledge is seen
the clock halts after its next falling edge, so no pulse is cut short. The
clock stays halted for a random 10% to 100% of its share of the slot. It then
restarts with its first rising edge a gap of the low half plus ``u`` periods
after the release, where ``u`` is drawn uniformly from 0.000 to 0.999 in steps
of 0.001 (``$urandom_range``). We call ``u`` the restart phase. Because the
release time is itself random against the other three clocks, the new edges
fall at any phase of the others as well.

The draws come from Verilator's ``$urandom``, seeded by
``+verilator+seed+N``. The sign-off bench check runs the RTL with seed 1, and
the gate-level check runs each netlist from seeds 1, 2 and 3 and from an
all-ones start (which also uses seed 1).

What is counted
---------------

A lost, repeated or overwritten sample word changes the word count or the
checksum of its capture, so the bench checks both on each side. Every capture
is read over the ring when its count steps (``L1_CAPTURE``, ``L1_CHECKSUM``
and the L5 set) and compared with the words that the bench computes from the
samples it delivered. The register poller reads the core's count and checksum
of the last pass every 3 us (``CORE_L1_READ`` and the others), so every
capture that the core replays is checked at least once. Reports must name
distinct cells, lie in the window, meet ``ACCEPT_TH``, never come from a dwell
whose capture was flagged, and add up to ``CORE_REPORTS``.

Results on the RTL
==================

The bench check of the release run (``signoff run signoff/karajo_acq.toml
--release``, seed 1) passed 19 of 19 items. The restart run printed these
figures (``build/signoff/release/bench/run.test=restart.log``):

=============  =====  ===================  =====================  ============  ===============
clock          stops  restart phase,       halted (ns)            data taken    worst
                      min to max (mean)                           after, own    acknowledge
                                                                  cycles        (limit)
=============  =====  ===================  =====================  ============  ===============
``core_clk``   50     0.004 to 0.968       22 to 1,051            4 in all 50
                      (0.565)
``l1_clk``     50     0.006 to 0.977       122 to 943             4 in all 50   26 (34)
                      (0.468)
``l5_clk``     50     0.013 to 0.998       232 to 1,996           4 in all 50
                      (0.473)
``ring_clk``   50     0.026 to 0.984       259 to 2,270           4 in all 50
                      (0.483)
=============  =====  ===================  =====================  ============  ===============

The bench keeps one worst acknowledge over all four domains, and it is an L1
figure, because only the front ends wait for a word to close.

===============================================  ==================  ==============
figure                                           result              limit
===============================================  ==================  ==============
``restart_cycles``, first request to last        47,607 core cycles  under 50,000
restart
``resume_cycles``, worst of 200 restarts         4                   4
L1 captures checked (64 words each)              2, 1 flagged
L5 captures checked (159 words each)             2, both flagged
replays checked                                  2 L1, 1 L5
reports                                          47, all during      none lost or
                                                 the stops           repeated
words lost or repeated                           0
===============================================  ==================  ==============

Every restart takes exactly four cycles, which is the limit with no margin.
This follows from the handshake: the bench lowers the request just after the
first rising edge of the restarted clock, the domain sees it low at the
second, and the acknowledge falls, with data taken, at the fourth. A
controller that lowers the request later adds its own delay to the four.

Results on the netlists
=======================

The gate-level check of the release run ran every bench run on the
synthesized netlist and on the netlist of the final database (``synth.v`` and
``final.odb`` of that build). It passed 24 of 24 items. The restart lines come
from ``build/signoff/release/gatesim/synth/`` and ``final/``:

=========  ======  ===============  ======  =============  ===========  ======
netlist    start   restart_cycles   resume  L5 captures    worst        result
                                            (flagged)      acknowledge
=========  ======  ===============  ======  =============  ===========  ======
synth      seed 1  47,607           4       2 (2)          26           pass
synth      seed 2  47,636           4       2 (2)          27           pass
synth      seed 3  47,373           4       2 (2)          30           pass
synth      ones    47,607           4       2 (2)          26           pass
final      seed 1  47,607           4       2 (2)          26           pass
final      seed 2  47,636           4       2 (2)          27           pass
final      seed 3  47,373           4       2 (2)          30           pass
final      ones    47,607           4       2 (2)          26           pass
=========  ======  ===============  ======  =============  ===========  ======

Every run stopped each clock 50 times, took data again after four cycles at
every restart, checked two L1 captures (one flagged), two L5 captures (both
flagged), two L1 replays and one L5 replay, and took 47 reports, all of them during the stops. Over the three
seeds the restart phases span 0.004 to 0.968 of a period on ``core_clk``,
0.006 to 0.999 on ``l1_clk``, 0.013 to 0.998 on ``l5_clk`` and 0.003 to 0.985
on ``ring_clk``. The stimulus depends only on the seed, so the two netlists of one seed see the
same stops. The netlists run with Liberty functions and no delay, so these
runs check the logic of the netlists and not the timing of a restart.

Unknown outputs
===============

Verilator has two states, so the bench's check that no output is unknown
cannot fail there. What the Verilator runs do show is that the outcome does
not hang on the power-up state: the gate-level runs start from three random
fillings and from all ones (``--x-initial unique`` and
``+verilator+rand+reset``), and the restart run passes from each.

The four-state check is ``scripts/xcheck.sh``, which runs
``tests/xcheck/xcheck_tb.sv`` on the RTL in Icarus. It now runs the restart
sequence as well. After 200 ``ring_clk`` cycles out of reset it writes a short
acquisition over the ring (the restart run's settings, with ``ACCEPT_TH`` 4
so that noise gives reports), stops every clock 50 times at random phases with
the same restart-phase draw, all four at once, and reads seven status
registers back over the ring. The L1 stops wait for the first capture to end,
as in the bench, because a capture with a stop inside makes no test update and
so no report. On a 3.7 ns tick of its own, which runs while any clock is
stopped, every control output must be known, ``rpt_data`` whenever
``rpt_valid`` is high and ``ring_out`` whenever ``ring_out_valid`` is high.

In the release run it passed, in about 10 s for 690 us of simulated time::

   xcheck: 50, 50, 50 and 50 stops of core, l1, l5 and ring, data after at most 4 cycles, 87 reports (87 during the stops), 186422 samples
   XCHECK PASS

It was seen to fail on ``tests/faults/xcheck_stop_count_reset.patch``, which
keeps the L1 stop count through reset, so the ``L1_MONITOR`` read after the
restarts comes back unknown::

   XCHECK FAIL (11 samples with an unknown output)

The sign-off configuration lists that patch as a second project fault beside
the report-queue one. ``signoff run signoff/karajo_acq.toml --only faults
--out build/so_faults -j 2`` passed 2 of 2.

The four-state run has its own small bench. It checks only for unknown values,
not data, and it runs on the RTL alone: no netlist is simulated in four
states.

Not modelled
============

Synchronizer metastability is not modelled. Every simulator here takes the
first stage of a ``sync_2ff`` as a clean sample of its input, with no
resolution time and no random choice between the old and the new value. The
random restart phases change the edge at which a crossing is first seen, but
never make a flop metastable. The safety of the crossings rests on their
design (two stages, Gray-coded or qualified transfers), on the sign-off
crossings check and on the maximum delays in the constraints, not on this
test.

A shortened clock pulse at a stop or a restart is not covered either, because
the bench's clock source stops only after a falling edge and restarts with a
whole high phase.

Repeating the figures
=====================

Point ``build/flow`` at the new layout by links (``synth.v``, ``final.v``,
``final.odb``, ``final.gds``, ``final.def``), then run from the repository
root::

   signoff run signoff/karajo_acq.toml --only design,bench --out build/so_bench -j 3
   signoff run signoff/karajo_acq.toml --only gatesim --out build/so_gatesim -j 3
   bash scripts/xcheck.sh
   signoff run signoff/karajo_acq.toml --only faults --out build/so_faults -j 2

The per-clock lines are in ``run.test=restart*.log`` of each output folder,
and the ``.cmd`` file beside a log repeats that run alone.
