============================
Karajo-ACQ verification
============================

The top-level testbench drives ``karajo_acq`` only through its ports, the way
the chip does: four clock sources that can be stopped, four reset inputs, the
two front ends, the register ring and the report link. It was written from the
block plan and the interface specification, not from the RTL, and it checks
the block against them and against the bit-exact model in ``model/``.

Testbench structure
===================

``tb/karajo_tb.sv`` holds the top ``karajo_tb`` and every run. The design is
instantiated once as ``dut`` with its default parameters. ``tb/tb_clock.sv`` is
a clock source that stops only after a falling edge and can come back at any
phase. The bench uses no DPI, writes no file and reads the model's cases with
``$readmemh``.

The bench is built from these parts:

==================  ========================================================================
part                job
==================  ========================================================================
clock sources       the schedule of the test conventions (``core_clk`` rising at
                    4.166 + 8.333k ns and so on), stoppable for the stop handshake
sample drivers      present taken sample ``s`` until the design takes it, then ``s+1``
ring master         one server process sends six-byte frames, one at a time, and pairs
                    each with the frame that comes back
ring monitor        every byte must leave exactly two ``ring_clk`` cycles after it was
                    taken, unchanged unless it belongs to a request for node ``0x2B``
report monitor      takes reports, checks that ``rpt_valid`` and ``rpt_data`` hold until
                    the transfer and that ``rpt_valid`` is low in core reset
stop servers        one per domain, run the four-step handshake and time it
register poller     reads the capture and core registers every few microseconds and
                    checks each new capture and each replay
watchdog            ends a run that has not finished after 20 ms of simulated time
==================  ========================================================================

A run passes when its last line is ``BENCH PASS``. Every failed check prints a
line starting with ``ERROR`` and the run then ends with ``BENCH FAIL``.

Samples and captures
--------------------

The bench follows the sampling rule of the interface specification. The sample
on the pins at a rising edge is taken when the domain was out of reset for
three edges and ``stop_X_ack`` was low in the cycle that ends at that edge, so
the bench always knows the index of the next taken sample. The samples come
from the case files or, in the runs that have no case, from a hash of the index.
Two runs add to the hash a synthetic L1 satellite whose C/A code restarts with
every epoch, so that it stays at one code phase for any capture length.

From the samples it delivered the bench computes what every capture must hold:
the decimated L1 words of an epoch and the packed L5 sign words from a first
sample, folded into the checksum ``rotl1(c) ^ w``. The poller checks each new
capture (``L1_CAPTURE``, ``L1_CHECKSUM``, ``L1_EPOCH`` and the L5 set) and each
replay (``CORE_L1_READ``, ``CORE_L1_CHECKSUM`` and the L5 pair) against these
values, so a lost, repeated or overwritten word shows up as a wrong checksum.
It also checks the word count and the flag of each capture. A capture is
expected to be flagged when a stop of its own domain began inside it, and
either flag is accepted when the stop began within a few samples of its ends.

The bench also tracks the millisecond boundaries on the way to the L5 domain.
For each L1 epoch it notes the ``l1_clk`` edge that toggles the level, counts
three ``l5_clk`` edges after it and adds ``L5_START_DELAY``, which gives the
first sample of a capture started by that boundary. A boundary that toggles
while ``l5_clk`` is halted or the L5 domain is in reset gives no capture. Every
``L5_START`` must be one of these values.

The same record gives the boundary of every L5 capture, and the poller checks
the pairing rule with it. When it first sees the core replay an L5 capture, it
reads ``CORE_L1_READ`` again, and the epoch there is the dwell's own if it is
the epoch that the previous poll read first, because no other dwell can have
run an L1 pass in between. The capture must then come from boundary ``E`` or
``E+1`` of that epoch ``E``, and below 512 words from boundary ``E`` alone,
because there an epoch is no period of the L5 code and a capture from ``E+1``
would be replayed 40N - 20 L5 half-chips off its planned phases (design
review, E8). If the epoch moved, the pairing is undecided, and that fails as
well. On the frozen RTL (614baba), with the bench of commit
d6a334e, the check failed ``l5off`` three times::

  ERROR 525490.000 ns: dwell of L1 epoch 3 replays the L5 capture of boundary 2 (sample 2066)
  ERROR 1264650.000 ns: dwell of L1 epoch 9 replays the L5 capture of boundary 7 (sample 11729)
  ERROR 1758690.000 ns: dwell of L1 epoch 13 replays the L5 capture of boundary 11 (sample 21889)

The other eleven runs passed on that RTL and paired every L5 replay at
boundary ``E``. With the fix (design review B1, commit 9c1516f) every run
passes. There the fourteen L5 captures that the twelve runs replay are all
paired and none is undecided, at boundary ``E`` thirteen times and once at
``E+1``, in the first list dwell of ``l5off``. These counts are from the lines
that ``+verbose`` prints in each run.

The rule for captures below 512 words came with the 64-word pairing
acquisition at the end of ``evidence``. On the RTL of 341a4b6 it fails two
runs, both on a pair of lag 1::

  ERROR 3342890.000 ns: dwell of L1 epoch 5 replays the L5 capture of boundary 6 (sample 15445) with 64-word captures, where only boundary 5 pairs
  ERROR 637970.000 ns: dwell of L1 epoch 3 replays the L5 capture of boundary 4 (sample 6732) with 64-word captures, where only boundary 3 pairs

The first is from ``evidence``, the second from the first list dwell of
``l5off``, the ``E+1`` pair counted above. No run shows a pair of lag 1 at 512
words, and none checks that such a pair is still made.

Idle core clock
---------------

In the three model cases on 512-word captures the core has nothing to do for
most of each two milliseconds: until the first capture is complete, and from
the end of a dwell's passes to the next capture. The bench stops ``core_clk``
there through the handshake, from 24 us after START to 24 us before the first
capture ends, and from 0.7 ms after each dwell's capture to 24 us before the
next one. The plan's pass budget puts the end of every L1 and L5 pass well
inside that 0.7 ms, so the stops change nothing the core computes, and they
cut the wall time of these runs by half.

Runs
====

Each run is selected with ``+test=NAME``. ``+verbose`` prints every capture and
replay that the poller checks, and ``+poll_ns=N`` sets the poll interval.
Captures are 64 words in every run that has no model case, so an epoch lasts
124 us and a whole acquisition fits in about a millisecond. The ``evidence``
and ``epoch`` cases use 80 words.

==============  ============================================================================  ==========
run             what it does and checks                                                       findings
==============  ============================================================================  ==========
workload        The model's ``workload`` case: a satellite on both bands at a +2 kHz          R4, R6,
                centre, with an L5 secondary-code sign change inside the L5 capture.          R9, R10,
                Checks every report in order, the final dwell number, list length,            R15
                ``LIST_MODE`` and ``DONE``, that dwell ``d`` replays L1 epoch ``1+2d``,
                every capture and replay, and that an L1 pass takes at most
                ``4N + 52`` cycles.
restart         Short captures, a 64-phase window and ``ACCEPT_TH`` 12. Each functional       R2, R5
                clock is stopped 50 times at random phases within 50,000 core cycles
                of the first stop. The core stops crowd around the replay of epoch 1
                so that they meet reports, and the L1 stops fall in epochs 2 and 3 so
                that the capture of epoch 3 is flagged. Checks every capture and replay,
                the acknowledge time (two cycles, 34 for L1, 18 for L5), the return of
                data within four cycles, the stop counts in the level monitors, no
                report from a dwell whose capture was flagged, no repeated cell,
                the report count against ``CORE_REPORTS``, and the flagged count in
                ``CORE_CAPTURES[23:16]`` against the flagged captures the core read.
list            The model's ``list`` case: a satellite halfway between two bins and a         R10
                list built after dwell 0. Checks as ``workload``. Then all four resets
                and a 100-phase window with ``ACCEPT_TH`` and ``DISMISS_TH`` both 127,
                so that dwell 0 dismisses every cell, and ``MAX_DWELLS`` 200. The list
                is complete and empty after that dwell, and ``STATUS`` must show
                ``DONE`` and ``LIST_MODE`` at dwell number 1 with list length 0, with
                no report and no L5 pass.
noise           The model's ``noise`` case with L5 on. The model expects no report, and       R4, R7
                its final list length only comes out when every pass, the first one
                included, is normalized by its own estimate.
reset_each      Each reset alone at 125 ns: L5 reset in the capture a list dwell needs        R1
                (the count restarts and the dwell skips its L5 evidence), core reset in
                a replay (``BUSY`` falls with no status bit, the report count clears,
                and after a new start the first boundary is captured), ring reset in
                the middle of a frame (the configuration returns to its reset values,
                the acquisition goes on, and a frame sent to the third ``ring_clk``
                edge after release is served), L1 reset in a capture and in a replay
                (abort with ``L1_RESET_ABORT``, epochs restart at 0). Then an L1
                reset while the ring is held in reset for 22 us. The end of the
                acquisition must show as ``L1_RESET_ABORT`` alone within 10 us of
                the ring's release. Then an L1 reset while ``core_clk`` is stopped
                in an L1 pass, a restart of six cycles and a second stop of two
                epochs: the pass in flight must read its capture whole
                (``CORE_L1_READ``, ``CORE_L1_CHECKSUM``) and ``L1_CAPTURE`` must
                stay at 0. The same case follows with four ``core_clk`` cycles
                between the two stops, all inside one stop request with
                ``stop_core_ack`` held high, so the core has just seen the L1 reset
                when it stops again. The aborted acquisition must not arm the L1
                domain, so ``L1_CAPTURE`` must again read 0. With the core's L1
                link stepping from DROP straight to RISE (mutant 8 of the CI draw)
                the L1 domain takes the arming during the second stop and
                ``L1_CAPTURE`` reads ``00400001``.
                Then an L5 reset in L1 epoch 6, while dwell 0 of a two-dwell acquisition      P3, D13
                waits for its L1 capture of epoch 7. No L5 capture may start before the L1
                pass of dwell 0 has read epoch 7 (``CORE_L1_READ``), and the first one must
                be that of dwell 1's boundary 9, which dwell 1 replays (one L5 pass, no
                skip). Then an L5 reset in a three-dwell acquisition with ``L5_START_DELAY``
                200, after the L1 pass of dwell 1 and before its L5 capture completes. The
                dwell skips, and the first L5 capture must start at the next boundary and
                be replayed by dwell 2.
                Then three acquisitions of twelve dwells on 64-word captures, one L1 and one  D13
                L5 pass a dwell, ``ACCEPT_TH`` 127 and ``DISMISS_TH`` -128, with an L5 reset
                at a random moment 0 to 100, 100 to 200 and 200 to 250 us after dwell 4
                begins. Each must end with ``DONE`` after 12 dwells, at least ten L5 passes
                and at most one skip in ``CORE_CAPTURES[31:24]``, because only the dwell at
                the reset may lose its L5 evidence.
                Last, an L1 reset 1 to 2.5 us after a START, while the core clears its cell   D12
                store, which must end the acquisition with ``L1_RESET_ABORT``, and a START
                500 to 900 us later. No start has armed the L1 domain since the reset, so
                its epochs are of 512 words until that START, and dwell 0 must read epoch 1
                or 2 in ``CORE_L1_READ``.
reset_cross     Core reset while ``core_clk`` is stopped with START written before the        R1
                clock returns (the start must take effect). A ring reset swept over ten
                ``ring_clk`` cycles behind a START write (dropped, then taken, never
                taken and then dropped again) and a core reset swept over sixteen
                ``core_clk`` cycles of the same transfer (no hang, no dropped start).
                A core reset swept over the hand-over of a finished L1 capture, in the
                middle of each of the two ``l1_clk`` cycles before the edge that takes
                its last sample and then in 50 ns steps from that edge, each followed
                by a new START. A capture that the L1 side counts across the reset
                must carry its whole epoch (``L1_EPOCH``, ``L1_CHECKSUM``, word count),
                and the capture after the last start must be replayed whole. All four
                resets together at a random point of an acquisition, then a second L5
                reset 0 to 1,140 ns after a first one, twenty times, over the link-up
                of the L5 crossing.
                An acquisition after them must capture epochs 1 and 3 and replay an L5
                capture. The windows have 25 phases, so every dwell ends with a
                pass of one lane.
                Last, a ring reset while ``core_clk`` is stopped in dwell 0 of a
                three-dwell acquisition, START in the first frame after the release
                and STATUS in the next. STATUS must read ``BUSY`` 20 us later.
                ``core_clk`` returns 40 to 80 us after the release, and the
                acquisition must end with ``DONE`` after its three dwells and with
                ``START_DROPPED``, unless the START runs after it.
                Then one, two and three ABORTs written while ``core_clk`` is
                stopped through its handshake during an acquisition, and two
                written while the link to the core is down after a ring reset. The
                end must be ``ABORTED``, with ``ABORT_DROPPED`` for two or three,
                and ``BUSY`` must fall within 60 us of the restart.
                Last, a CONTROL write against a core reset of 125 to 500 ns that
                falls at a random point of a ``ring_clk`` cycle. START, CLEAR and
                ABORT each act at every ``ring_clk`` edge from three before the
                fall to eight after it, and STATUS is read 3 us after the release.
                With the core idle after ``DONE``, a START after the fall must run
                to ``DONE``, and one before it may instead end with no status bit.
                A CLEAR must clear ``DONE`` and an ABORT must set ``ABORT_DROPPED``.
                With an acquisition running, a START must end as ``START_DROPPED``
                or run (the bench aborts it and expects ``ABORTED``), a CLEAR must
                clear ``CFG_DROPPED`` and an ABORT must end as ``ABORTED`` or
                ``ABORT_DROPPED``, or with no status bit when it acts before the
                fall. ``BUSY`` must read low then, unless a START runs.
backpressure    ``rpt_ready`` low from the start, so the eight-entry queue fills in dwell
                0, then ready at random. Checks that accepts were deferred and counted,
                that the first eight reports are those of dwell 0, no repeated cell,
                and the report count. Then ``ACCEPT_TH`` 1, ``DISMISS_TH`` 0 and L5
                on with 11 passes, ``rpt_ready`` low in dwell 0 only. The deferred
                accepts keep their phases listed, the L1 update of dwell 1 decides
                every cell, so no L5 pass may run (``CORE_PASSES[31:16]`` is 0).
ring            Reset values, ``ID``, the count, flag and waiting bit of ``L1_CAPTURE``        R14
                and ``L5_CAPTURE`` before any capture, unused addresses, frames for
                other nodes and responses passing unchanged, idle cycles inside a
                frame, five frames without gaps, abort while idle, start and abort in
                one write, configuration write right after START and while busy, start
                while busy, CLEAR. Then an abort in the middle of the compaction after
                dwell 2 (all 512 phases stay listed, so every dwell runs 16 passes and
                the abort is timed from the compaction after dwell 1). Twelve STARTs
                sent right behind another ABORT must all be dropped, so ``BUSY``
                and ``ABORTED`` are never read together (a START that lands after
                ``BUSY`` fell starts an acquisition, which is aborted again). Then
                the level monitors are read after 2.1 ms with ``core_clk`` stopped
                while the samples have a known share of magnitude bits.
                The busy acquisition runs with ``PSUM_SHIFT_L1`` 7, so the noise scale
                of every pass saturates at 65,535.
                Last, ABORT in steps of one ``ring_clk`` cycle over the natural end of
                an acquisition of one dwell and one L1 pass, from 24 cycles before
                the first STATUS read that finds ``BUSY`` low (timed by back-to-back
                reads in a first acquisition) to 2 cycles after it. Every ABORT is
                framed by STATUS reads and must end as ``ABORTED`` or
                ``ABORT_DROPPED``, never as ``DONE`` alone, and one written after a
                read of ``BUSY`` low must be dropped. ``l5_clk`` stays stopped.
                Then four ring resets in dwell 0 of an acquisition of three to five
                dwells, the last with ``core_clk`` stopped. Each is followed by two
                STATUS reads without a gap, the first one's header taken at the third
                ``ring_clk`` edge after the release, and both must read ``BUSY``.
                The acquisition must end with ``DONE`` after all its dwells.
                Last, ``core_clk`` is stopped through its handshake around the natural
                end of a one-pass acquisition, with a ring reset inside a stop of 4 to
                12 us and STATUS read 30 ``ring_clk`` cycles after the release. Steps
                of 12 core cycles from the ``l1_clk`` edge of the last sample find the
                end, then every core cycle between the last stop that reads ``BUSY``
                and the first that does not is tried. Each acquisition read as busy
                must end with ``DONE`` after the restart.
                The same acquisition is then run with ``core_clk`` running and a ring
                reset of 125 ns asserted a set number of core cycles after that
                ``l1_clk`` edge. The end is found in steps of 12 core cycles, as above,
                and every core cycle between the last reset that the end follows and
                the first that it precedes is tried. STATUS is read in 12 frames back
                to back, the first header taken at the third ``ring_clk`` edge after
                the release. Once a read finds ``BUSY`` low, no later read may find it
                set, and a last read with ``BUSY`` low may show ``DONE`` but no other
                status bit. An acquisition still busy at the last read must end with
                ``DONE``.
                The run ends with ``ring_rst_n`` and ``l1_rst_n`` pulled low together
                in an acquisition of 64-word captures and 255 dwells with L5 off.
                ``l1_rst_n`` rises after 125 ns, so the core ends the acquisition
                with ``L1_RESET_ABORT`` inside the ring reset, and ``core_clk`` is
                stopped through its handshake 5 us later, still inside it. The
                first frame after the release writes START and the second reads
                STATUS, which must show ``BUSY`` alone, as must a read 5 us later.
                After the restart of ``core_clk`` eight STATUS reads 5 us apart must
                show ``BUSY`` without ``L1_RESET_ABORT``, and an ABORT must then end
                the acquisition with ``ABORTED`` alone (fault D18).
l5off           ``l5_clk`` stopped across boundary 1 while the L5 buffer is free (the         R5
                next capture must start at boundary 2), stopped in the middle of a
                capture (flagged), and stopped while a list dwell needs its capture
                (L5 evidence skipped). The last stop follows the design's progress
                in ``CORE_PASSES``. Checks ``L5_MONITOR`` bit 24 and the stop count.
                Then two acquisitions of phases 2045 and 0 with ``L5_PHASE_ADJ`` 0
                and 16, so that L5 lane phases wrap below 0 and above 20,459, each
                with ``DONE``, two L1 passes, one L5 pass and an L5 replay. Dwell 0           B1
                ends before the L5 capture of its boundary is complete, so that
                capture must be given back, and dwell 1 must replay the one of its
                own boundary.
                Then the case of fault E6: ``l5_clk`` stops before step E of the              E6
                last dwell's L1 epoch E and returns 5 us after step E+1, within the
                dwell's L1 passes, so no capture can pair with it. ``l1_clk`` then
                stops before step E+2. With ``l1_clk`` still stopped, ``BUSY`` must
                read low within 174 us of the capture's last sample (the L5 wait
                limit of 18,432 core cycles at 64 words and 20 us for the compaction
                and the status copy), with ``DONE``, no L5 pass and one skip in
                ``CORE_CAPTURES[31:24]``.
                Last, the case of fault D7: the ``l1_clk`` stop request rises in the last     D7
                word of list dwell 1's L1 epoch E and stays high, with the clock running,
                until the dwell has run its L5 pass, so that dwell 2 takes epoch E+1 and the
                L5 domain captures boundary E+1. A stop of 30 us that begins 200 samples
                before the end of epoch E+1 lets that L5 capture complete before the L1
                capture, and dwell 2 must replay it, with two L5 passes in all and no skip.
window          The model's ``window`` case: a 1,000-phase window with the satellite in
                the last pass and an echo of it where only lanes beyond the window
                look.
evidence        The model's ``evidence`` case: noise only on both bands, a 48-phase           R7
                window from phase 501, ``ACCEPT_TH`` 16 and ``DISMISS_TH`` -50, so that
                many cells end in a report (25 reports, four of them from L5 passes).
                Nine L5 passes a dwell use ranks 0 to 17 of the L5 selection. Lane 23
                sits on even phases in dwell 0. ``L5_PHASE_ADJ`` is chosen so that in
                L5 pass 5 of dwell 1 the code of lane 8 starts its chip 0 on the first
                sample after the capture. Checks as ``workload``. Then all four resets
                and the model's ``epoch`` case: a satellite whose L5 code starts its
                period, with a secondary-code sign change, in interval 7 of lane 9 in
                the first of two L5 passes, while lane 9 of the second pass sees no
                period start. Its one report (dwell 1, value 105) needs the negated
                variant of lane 9. Then all four resets and three dwells on 64-word           E8
                captures with 11 L5 passes and ``L5_START_DELAY`` 200. The L5 passes
                of list dwell 1 still hold the buffer at the boundary of dwell 2's L1
                epoch, so the next L5 capture lags that epoch by one, and the poller
                fails the run if dwell 2 pairs it.
                Then all four resets and four dwells on 512-word captures, a 200-phase
                window and 11 L5 passes, so that the L5 capture of list dwell 2 lags its L1
                epoch E by one. ``l5_clk`` stops for 20 us while dwell 2 waits for the
                capture of boundary E+1, after its L1 passes. Dwell 2 skips, and that
                flagged capture completes after it and must be given back, so that dwell 3
                pairs the capture of boundary E+3. The run checks one skip in
                ``CORE_CAPTURES[31:24]``, 22 L5 passes and ``DONE``.
stale           A first acquisition of two dwells with ``ACCEPT_TH`` 127 finds a              R8
                satellite at phase 20, and every report must carry the clamped value
                127 from dwell 1. After more than two idle epochs the satellite moves
                to phase 90 at the epoch after the new START. The first dwell must
                replay that epoch and report phase 90 and nothing near phase 20.
==============  ============================================================================  ==========

The ``stale`` run goes on with starts that meet a capture of the previous
arming, on 64-word captures and 25 phases. A one-dwell acquisition ends and the
next START, with ``MAX_DWELLS`` 2, is written inside one 100 us stop of
``l1_clk``, which begins as soon as ``L1_CAPTURE`` counts the dwell's capture.
The same follows inside a stop of ``l5_clk`` that begins in the middle of an L5
capture, with four L5 passes in dwell 1. Dwell 0 must replay the first L1
capture after the restart, and the acquisition must end with ``DONE`` alone
after two dwells, with at least one L5 pass in the second case, or the run
fails and aborts it. Then a two-dwell acquisition ends while the L1 capture of
the epoch after next is written, because dwell 1 runs eleven L5 passes after it
gives back ``u_l1_buf``. The next START is written so that the ring takes its
last byte 200 ns before that capture's last sample, and in a second such
acquisition with ``core_clk`` stopped through its handshake and restarted 175
ns before that sample. Both points lie in the middle of the spans (160 to 240
ns and 150 to 200 ns) in which the new arming meets the capture's last word.
Dwell 0 must replay an epoch that began after the START. Last, after an L1
reset, an acquisition on 128-word captures is aborted about 100 words into its
first capture, and CAPTURE is written at once with ``CAP_WORDS`` 64 before the
START. Every count of ``L1_CAPTURE`` after the START must show 64 words, and
dwell 0 must read 64 words of a later epoch. The new length moves the L1
epochs off the bench's grid, so this case and the five after it come last and
read the registers without the poller.

The five cases after it rearm a capture side that is armed when its clock
stops. In the first, the core is reset, an acquisition on 64-word captures
starts, ``l1_clk`` stops, and inside the stop the core is reset again and
CAPTURE is written with 128 words before a START. The second starts on 128-word
captures and writes ABORT, CAPTURE with 64 words, START, ABORT and START inside
one ``l1_clk`` stop. The third and fourth repeat these two inside an ``l5_clk``
stop, from 128 to 64 words, with four L5 passes in dwell 1. The last START may
be dropped with ``START_DROPPED``, and then a START after the restart takes its
place. Once the core has run a pass of the stopped band, ``L1_CAPTURE`` or
``L5_CAPTURE`` must show the new length, a capture must have been counted after
the stop, and the acquisition must end with ``DONE`` alone, with an L5 pass in
the ``l5_clk`` cases, or the run fails and aborts it. The last case starts on
128-word captures and stops ``l1_clk`` in the middle of a capture, writes
ABORT, START with 64 words, ABORT and START inside the stop, and stops
``core_clk`` before ``l1_clk`` restarts. Dwell 0 must read a 64-word capture
begun after the START, not the flagged 128-word capture of the first
acquisition.

The review findings R3, R11, R12, R13 and R16 concern scan, clock trees, the
floorplan and the cell count and are covered outside this bench.

Pairing cases of release 1.1
============================

Release 1.1 fixes the faults P1 to P4 of the design review (section "Review
of the pairing fix") and fault E1 of its review of release 1.1. It was built
as an ECO on the layout of 1.0, and its RTL and bench are now ``rtl/`` and
``tb/`` themselves. The L5 domain receives the whole 24-bit L1 epoch index,
each L5 capture carries the epoch of its boundary, and a dwell compares it
exactly with the epoch of its L1 capture. A list dwell that waits for its L5
capture also skips while the core side of the L5 capture link is down. The
cases that check the new rules were first kept as a patch of the bench and are
now part of it. Sign-off allows no more than the twelve runs, so each case
is a phase at the end of an existing run.

====  ==============  ============================================  ============================================
case  run             driven                                        checked
====  ==============  ============================================  ============================================
P1    ``stale``       Four dwells on 64-word captures, 25 phases,   Every L5 capture of boundary B is replayed
                      four L5 passes and ``L5_START_DELAY`` 0.      by the first dwell whose L1 epoch is B - 1
                      ``core_clk`` stops in the L5 passes of        or more, when that epoch is B - 1 or B
                      dwell 1, after ``u_l1_buf`` is released,      (dwell 0, which builds the list, aside).
                      and comes back after two boundaries, so       Here dwell 3 must replay the capture that
                      that dwell 2 of L1 epoch E meets the L5       dwell 2 skipped.
                      capture of E+2.
P2    ``l5off``       ``L5_START_DELAY`` 200. ``l5_clk`` stops      The capture is flagged (``L5_CAPTURE[8]``),
                      for 10 us, 60 samples after the boundary      read whole by one L5 pass and counted in
                      sample of the L5 capture that dwell 1         ``CORE_CAPTURES[23:16]``.
                      replays.
P3    ``reset_each``  An L5 reset of 125 ns while dwell 1 waits     The first L5 capture after the L5 reset
                      for its L5 capture after its L1 pass, so      starts at the next boundary, and dwell 2
                      that the L5 domain stays armed and the        replays it. After the L1 reset every L5
                      reset frees the L5 buffers. Then an L1        capture must still start at a boundary.
                      reset 20 us after a START.
P4    ``l5off``       ``core_clk`` stops while dwell 1 waits for    The dwell runs no L5 pass and skips its L5
                      its L1 capture of epoch E, and ``l5_clk``     evidence once (``CORE_PASSES[31:16]`` is 0,
                      stops from before boundary E to after         ``CORE_CAPTURES[31:24]`` is 1). The pairing
                      boundary E+3, so that the only L5 capture     check of the poller fails a replay of any
                      there when the core returns is that of E+4.   boundary other than E and E+1.
E1    ``reset_each``  An acquisition with L5 on, four L5 passes,    Each list dwell skips its L5 evidence within
                      64-word captures, 25 phases and               an epoch of its L1 capture, so that
                      ``MAX_DWELLS`` 3, started after an L1 reset.  ``CORE_CAPTURES[31:24]`` reads 1 and then 2.
                      ``l5_rst_n`` is held low with ``l5_clk``      No L5 pass runs, and the acquisition ends
                      running through list dwell 1, then released   with ``DONE`` alone after three dwells. A
                      with ``l5_clk`` stopped, so that the L5       dwell still waiting after that epoch fails
                      domain has not left reset in list dwell 2.    the run, and an ``ABORT`` then ends it.
====  ==============  ============================================  ============================================

One check of every run changes in release 1.1. A stop of ``l5_clk`` after the
boundary sample of a capture now counts as a stop inside it, so the capture
must be flagged. The boundary sample stays the one at the third ``l5_clk`` edge
after the ``l1_clk`` edge that steps the count. The fourth edge, which the
interface specification allows when a synchronizer goes metastable, does not
occur in a two-state simulation.

To keep the runs short, ``core_clk`` is stopped in these phases while the core
only waits for an L1 capture, as in the model cases, and the poller reads every
20 us instead of every 4 us while a stop of ``core_clk`` lasts two epochs or
more.

The E1 phase begins with an L1 reset, because the phase before it ends with
one. After an L1 reset the L1 domain counts epochs of 512 words until a start
arms it with the configured length, so a start long after the reset would put
the epochs off the bench's grid.

On the RTL of release 1.0 the bench of 1.1 fails P1, P4 and E1 and passes P2
and P3. The lines are those of the bench check of
``signoff run ... --only design,bench -j 3`` with the bench of 1.1 on the RTL
of 1.0:

====  ======  ==============================================================================
case  result  run output on release 1.0
====  ======  ==============================================================================
P1    fail    ``ERROR 2248170.000 ns: L5 capture of boundary 15 (sample 38104) was not
              replayed by dwell 3 of L1 epoch 15``
P2    pass    ``l5off: l5_clk stopped at sample 39066, after boundary sample 39002, capture
              from 39202 flag 1, core captures 00010102, passes 00010004``
P3    pass    ``reset_each: first L5 capture after the L5 reset in epoch 6 from sample 1764,
              boundary 7``
P4    fail    ``ERROR 3282090.000 ns: dwell of L1 epoch 21 replays the L5 capture of boundary
              25 (sample 50494)``, and ``dwell of L1 epoch 21 with only the L5 capture of
              boundary 25 waiting: 1 L5 passes and 0 skips, expected none and one``
E1    fail    ``ERROR 3485369.672 ns: L5 held in reset: list dwell 1 did not skip its L5
              evidence, an epoch after its L1 capture the core is in dwell 1, sequencer
              state 4, core captures 00000002, passes 00000004``, the same line for list
              dwell 2 at 3734009.752 ns, ``BUSY still high with the L5 domain down,
              status 00190181, only ABORT ends the acquisition``, and after the
              ``ABORT`` ``0 L5 passes and 0 skips with the L5 domain down, expected none
              and two``
====  ======  ==============================================================================

In P1 dwell 2 gave the capture of boundary 15 back and skipped, the L5 side
then captured boundary 17, and dwell 3 skipped again, so every dwell after
dwell 1 loses its L5 evidence (``CORE_CAPTURES`` 0x02000404, two skips, and
``CORE_PASSES`` 0x00040008, the four L5 passes of dwell 1 alone). In P4 the
comparison modulo 4 pairs the capture of E+4 with the dwell of E. In E1 dwell
1 stays in the L5 wait (sequencer state 4). The release 1.0 core leaves it
only for a complete capture, at the start of an L5 reset, or while
``stop_l5_ack`` is high, and a domain held in reset raises no acknowledge. The
acquisition never reaches dwell 2, so the later lines follow from the first,
and only the ``ABORT`` of the bench ends it.

P2 and P3 pass because the frozen RTL already behaves as release 1.1
requires. ``l5_capture`` flags a capture when a sample is missed while its
start is pending, which is the case in P2. After an L5 reset, the L5 side of
the capture link comes up only after the count synchronizers have filled, so
the change of the count at the fill, which is no boundary, meets no linked
capture unit. Both cases stay, to hold the 1.1 RTL to the same behaviour.
The runs that carry the cases pass every other check on release 1.0, and the
nine other runs pass as before.

With the RTL of release 1.1 (the patch of commit 9402eff) all twelve runs
pass. In P1 dwell 2 skips, and dwell 3 replays the kept capture of boundary 15
beside its L1 epoch 15 (``CORE_CAPTURES`` 0x01000104, ``CORE_PASSES``
0x00080008). In P4 the dwell of epoch 21 skips and the capture of boundary 25
is given back at the end (``CORE_CAPTURES`` 0x01000202, ``CORE_PASSES``
0x00000004). P2 and P3 give the same lines as on release 1.0. In E1 both list
dwells skip and the acquisition ends after three dwells (``reset_each: L5
domain down in both list dwells, status 00190382, core captures 02000003,
passes 00000006``). The earlier patch of commit f07b641, without the E1 fix,
fails E1 with the same four lines as release 1.0 and passes every other case.

The cases add about 1.5 s to the bench. The table gives the simulator's wall
time of the three runs that carry them, with the binaries of
``signoff run ... --only design,bench -j 3``, each run three times in turn on
the shared machine and the shortest time kept:

==============  ===========  ==================  ==================
run             bench 1.0    bench 1.1, RTL 1.0  bench 1.1, RTL 1.1
==============  ===========  ==================  ==================
l5off           1.8 s        2.3 s               2.3 s
stale           1.1 s        2.1 s               1.6 s
reset_each      1.6 s        1.9 s               1.9 s
all twelve      26.1 s       27.6 s              27.2 s
==============  ===========  ==================  ==================

Under the full load of that machine the sign-off command itself reported 35 s
to 43 s for the bench of release 1.0 and 38 s to 49 s for the bench of 1.1,
so its figure depends more on the other jobs than on the cases.

The E1 phase adds about 0.8 ms of simulated time to ``reset_each``, most of it
with ``core_clk`` stopped. Its cost was measured in the same way with the
binaries of the bench without E1 on the patch of f07b641 and of the bench with
E1 on the patch of 9402eff, run in turn:

==============  ==============  ============
run             without E1      with E1
==============  ==============  ============
reset_each      1.87 s          2.07 s
all twelve      26.0 s          26.5 s
==============  ==============  ============

``reset_each`` is the shortest of nine runs each, the total the sum of the
shortest of three. The bench check of 1.1 before the case ``quiet`` counted
30.5 s for the twelve runs, with no note of the 40 s limit.

In release 1.1 the ``noise`` run also goes on to the model case ``quiet`` after
a reset. Its files are written by ``model/quiet_case.py``, beside the cases of
``model/gen_cases.py``, and the script also checks with the model that every
pass of the case takes the saturated noise scale and that a scale of 0xF7FF
would change the expected words (see Not checked). The files still name
``eco/quiet_case.py``, the script's earlier place, in their first line,
because the bench and its cases must stay byte for byte as release 1.1 checked
them. The bench check of 1.1 with this case passed the twelve runs in 40 s.

With that bench and the 1.1 RTL ``signoff run ... --only coverage -j 3``
passes with 98.75% of lines (2,363 of 2,393) and 97.31% of branches (1,051 of
1,080), and ``--only mutants -j 3`` fails the bar over all modules with 25 of
30 caught. In control logic it catches 16 of 20. Over all modules the
survivors are the four of release 1.0 (0, 13, 21 and 23, see below) and mutant
12, which loads the L5 capture description in every cycle while the core side
of the buffer is empty. The core reads the description only while the buffer
is full, so no port changes. On release 1.0 the tool proves this mutant
equivalent and draws another one, but on the 1.1 RTL its proof does not finish
within the time limit. The bench without E1 on the patch of f07b641 gives the
same 25 of 30 with the same survivors, so the shortfall comes from the RTL of
1.1, and no bench can catch the mutant. The same happens in control logic to a
DFT start with no valid lane (108), which survives there. The same command on
a clean checkout of release 1.0 gives the figures of the release column, with
mutant 12, that DFT start and a third control mutant proved equivalent. The
missed bar stands as an open row in ``tb/pending`` under the key
``karajo_acq:mutants:all``.

With the capture buffer pointers taken through the three-stage synchronizer,
``signoff run signoff/karajo_acq.toml --only mutants -j 2`` still catches 25
of 30 over all modules and 15 of 20 in control logic. The five survivors over
all modules are the same changes as on 1.1. The draw now numbers the lane mask
mutant 20 instead of 21, so the survivors read 0, 12, 13, 20 and 23.

Figures
=======

=====================  =====================================================================
figure                 how it is measured
=====================  =====================================================================
``pass_cycles``        the largest ``CORE_CYCLES[15:0]`` read during dwell 0 of
                       ``workload`` once two passes are done (start to start)
``compaction_cycles``  the largest ``CORE_CYCLES[31:16]`` read during ``list``
``restart_cycles``     core periods from the first stop request to the end of the last
                       restart in ``restart``
``resume_cycles``      the worst count, over all 200 restarts, of the domain's own rising
                       edges from the first edge after the restart to the edge at which
                       ``stop_X_ack`` falls, the request being lowered after that first edge
=====================  =====================================================================

Coverage and mutants
====================

The sign-off command measures both over all twelve runs, from the repository
root::

  signoff run signoff/karajo_acq.toml --only coverage,mutants -j 3

=======================  =====  ===================  ===========  ===========  ===========  ==============  ==============
figure                   bar    before ``evidence``  579a878      f02fdd8      release      1.1             83c19af
=======================  =====  ===================  ===========  ===========  ===========  ==============  ==============
lines                    90%    97.4%                98.65%       98.69%       98.70%       98.75%          98.98%
branches                 90%    95.4%                97.03%       97.12%       97.12%       97.31%          97.82%
mutants, all modules     85%    22 of 30 (73%)       26 of 30     26 of 30     26 of 30     25 of 30 (83%)  26 of 30 (87%)
mutants, control logic   70%    14 of 20 (70%)       14 of 20     16 of 20     16 of 20     16 of 20        16 of 20 (80%)
=======================  =====  ===================  ===========  ===========  ===========  ==============  ==============

The first column is the bench of eleven runs. The column for commit 579a878
is ``--only coverage,mutants --out build/so_mut``, and the one for f02fdd8 is
``--only design,bench,coverage,mutants --out build/so_final``, both with the
default seed and both on RTL before the pairing fix. The release column is
the release run (``make signoff`` at commit 35c0811, RTL with the pairing
fix and the tests of f02fdd8). The 1.1 column is the RTL and bench of
release 1.1, as described with the 1.1 cases above. The last column is
``--only coverage,mutants -j 4 --out build/mut2`` on the RTL and bench of
commit 83c19af, with the repairs of D1 to D11 (design review) and their
checks. Its draw differs from that of 1.1 because the RTL changed. The tool
proves two of its mutants over all modules equivalent: 12, the capture
description loaded while the L5 buffer is empty, and 14, a first synchronizer
stage of the returned arm generation without reset. The run of commit
9c1516f, with the pairing check and fix but without the tests of f02fdd8,
gave 98.65% of lines, 97.03% of branches and 26 of 30 and 14 of 20 mutants.
The coverage gain comes from stimulus: a pass of one lane and repeated L5
resets in ``reset_cross``, a saturated noise scale in ``ring``, a cell
clamped at 127 in ``stale``, and L5 phases that wrap in ``l5off``. Five
branches that no input reaches are excluded in the sign-off configuration,
each with its reason: the three-group arm and the two-phase arm that 24 lanes
never take, the DFT start with no valid lane, and the arms for unused state
codes in the sequencer and the phase loader. Still unreached are the
saturation of the unread-capture and dwell counters, a first sweep whose
powers are all zero, and some entries of the increment tables (L1 index 49,
L5 index 30, 35 to 39 and 44 up). The quarter turn of the twiddle table for
exponents 12 to 15 is never reached either, because the exponents go up to 9,
but an exclusion by its text would also take the reached default arm of the
twiddle products. The wait for an L5 capture that is not yet complete was
unreached before the pairing fix and is now reached in ``l5off``, where dwell
1 waits for the capture of boundary 4. The wait before compaction was reached
before the fix, and we have not found which run lost it.

The ``evidence`` run catches three more mutants over all modules: an entry
that loses bit 1 when it shifts into rank 16 of the L5 selection, lane 23
taking a new chip in the odd pair of an even phase, and an always-open sum
clock in lanes 6 to 11, which loads a wrong epoch into a lane whose chip 0
falls right after the end of the previous L5 pass. The L1 reset with
``core_clk`` stopped in ``reset_each`` catches a core-side link that steps
from DROP straight to RISE, which lets the L1 domain capture into the buffer
that an unfinished pass still reads.

Two control mutants of the CI draw were caught by stronger checks. The
``epoch`` case in the ``evidence`` run catches the epoch of lane 9 reloaded at
every chain clock, which the DFT of a non-final L5 pass would read while the
next pass runs. The core resets just before the last sample of a capture in
``reset_cross`` catch an L1 capture count that ignores the link in the cycle
after the last word.

Four mutants over all modules and four in control logic survive in the draw
of 83c19af (all: 0, 13, 22, 24; control: 91, 92, 103, 107). For each of
them we found no input that changes a port while ``scan_mode`` is low, but
the tool proved none of them, and these reasons come from reading the RTL:

* ``sum_valid`` in ``noise_norm`` without a reset. Every core reset holds the
  release stages low for at least four ``core_clk`` edges once the clock
  runs, and ``sum_valid`` loads the cleared ``mul_valid`` at the first.
  Before that edge it reaches only ``idle``, which only flops in reset read.
* The L5 pass count in ``CORE_PASSES`` saturating at 0xFEFF. The count
  restarts at every START, and an acquisition has at most 255 dwells of at
  most 11 L5 passes (2,805 in all).
* Bit 1 of the lane mask in ``llr_update`` set between cells. The mask is
  read only with ``lane_done_valid``, after bin 15, and the 16 cells of a lane
  come in consecutive cycles. The test pipeline passes ``cell_valid`` on
  unchanged, and the gated test clock stays open for the whole pass. A new
  band or pass reaches ``noise_norm`` only with a DFT start, which the
  sequencer gives only after ``test_done``, and the back end and sequencer
  enter and leave reset together. In a scratch copy of the RTL with the
  mutant and a monitor, all twelve runs gave 10,336 lane results, 3,219 of
  them with bin 1 decided, and no gap inside a lane. A copy that sets the bit
  at bin 9 instead fails ``workload`` and ``list`` on the list length.
* Bit 11 of the noise scale inverted when a division starts. The 16 quotient
  bits shift it out before ``ready`` rises, and only the second sweep, which
  waits for ``ready``, uses the scale.
* An early clear of ``pass_busy``. The sequencer reads it only beside
  ``run_valid``, which covers the whole pass and falls only after
  ``pass_done``.
* A bank enable of the cell store held on, in two forms. The extra accesses
  read the word of the current cell, and each cell takes the word read in its
  own cycle (or in the cycle before, when its bank writes), which is its own.
* Bit 15 of the occupancy of the L5 selection set by a clear. After m offers
  it sits at entry m + 15, above every entry in use, and ranks are read only
  below the count.

The run record Survivors of the CI mutant draw gives the table of all ten and
the failing lines of the two that are now caught.

The fixes of D7 and D12 to D18 change the draw again. On the RTL and bench of
121c663, ``--only lock,design,bench,coverage,mutants -j 3`` gives 98.99% of
lines, 97.84% of branches, 26 of 30 mutants over all modules and 15 of 20 in
control logic, so both bars are met. Survivors 0, 13, 22 and 24 are the four
above. Mutant 8, which lets the core's L1 link step from DROP straight to
RISE, past its hold while a pass still reads ``u_l1_buf``, is caught by the
``reset_each`` case that gives ``core_clk`` four edges between two stops of
one request, right after an L1 reset inside the first stop. The core sees
that reset at the third and fourth edge, its L1 arm level falls only at the
fifth, and with the mutant the link comes up in the second stop, so the L1
domain captures for the aborted acquisition (``L1_CAPTURE`` 00400001). The
interface specification allows several stops under one request (Stop
handshake, step 3). With a single stop a request takes at least five edges
to be lowered and raised again, and the arm level is low by then. In
control logic 91, 92, 103 and 108 are the four above (108 was 107), and 109
sets ``end_done`` in the ring node also for an end that comes in while the
node reads idle, where the status bit is set at once and ``end_done`` is read
only with ``end_pending``. The list case that dismisses every cell in dwell 0
was added for survivor 22, but the drawn form, set only between cells, still
survives.

The fix of D19 changes the draw once more. On the RTL and bench of f7c61ad,
``--only lock,coverage,mutants -j 3`` gives 98.99% of lines, 97.84% of
branches, 26 of 30 mutants over all modules and 14 of 20 in control logic, so
both bars are met, the control bar exactly. Survivors 0, 13, 22 and 24 are
again the four above. In control logic 91, 92, 103, 107 (the occupancy bit)
and 108 (``end_done`` set for an end that comes in while the node reads idle)
are the forms above, and 104 is new. It forces the DFT start of a pass with
no valid lane, which is decided only at a start in ``IDLE``, and the
sequencer issues a pass only while phases remain, the reason for which that
arm is excluded from coverage. The tool proved none of the six.

With ``--seed 2`` the command draws other mutants. On commit f02fdd8 the
bench catches 23 of 30 of them over all modules, under the 85% bar, and 17 of
20 in control logic. The run record lists the ten survivors of that draw,
which we have not yet analysed.

Bench at 32 lanes
=================

The sign-off bench builds the design once, at its default of 24 lanes, and
may not override a parameter. The block plan accepts 24 to 32 lanes, so
``make lanes32`` (``scripts/lanes32.sh``) copies ``rtl/`` to
``build/lanes32/``, sets ``LANES`` to 32 in ``karajo_acq.sv`` and fails if
that line is not found. It builds the same bench with the sign-off bench's
Verilator options and runs ``+test=lanes32``, which is not one of the sign-off
runs. It passes only when the run's last line is ``BENCH PASS``. CI and ``make
signoff`` run it.

The run makes eight acquisitions of two dwells on 64-word captures, each with
a 33-phase window, 11 L5 passes, ``ACCEPT_TH`` 0 and ``DISMISS_TH`` -128. The
bench stops ``l1_clk`` for 150 ns in the middle of every epoch, so every L1
capture is flagged and no L1 update changes a cell. Every cell is still 0 when
the list dwell ranks its L5 candidates, so its passes take the phases in window
order, three groups a pass, and the third group uses lanes 20 to 29. A cell is
then reported exactly when its L5 increment is 0 or more, with that increment
as its value.

The bench computes these increments itself from the L5 samples it drove, as
the block plan defines them (Doppler power and L5 evidence): the partial sums
of each lane, the first sweep and the second with partial sums ``e+1`` to 15
negated, the pass's own noise scale, the largest power over ten lanes, both
sweeps and bins ``lo`` and ``lo+1``, and the L5 table. It compares all 528
cells of an acquisition with the reports. Each acquisition takes a random
``WIN_START`` and ``L5_XB_INIT``, and an ``L5_PHASE_ADJ`` that puts chip 0 of
every lane inside the capture, so that the epoch index ``e`` of every lane
matters. ``+groups=2`` runs the same acquisitions on the default build, and
``+runs=N`` sets their number. The watchdog allows this run 100 ms.

On the RTL of 341a4b6 every acquisition has cells that differ, all in the
third group, for example::

  ERROR 689930.000 ns: lanes32 acquisition 0: cell (phase 318, bin 0), window index 2, L5 pass 0, group 2, reported with 14 where the definition gives -2
  ERROR 1309810.000 ns: lanes32 acquisition 1: cell (phase 208, bin 13), window index 17, L5 pass 5, group 2, not reported although the definition gives 3
  ERROR 4423848.332 ns: lanes32 acquisition 6: cell (phase 422, bin 2), window index 23, L5 pass 7, group 2, reported with 17 where the definition gives 13
  lanes32: 8 of 8 acquisitions with cells that differ from the definition, 4224 cells compared

The first two groups agree in every acquisition, and so do both groups of the
default build with ``+groups=2`` (four acquisitions). The script takes about
70 s: 45 s to build and 27 s for the 5 ms of the run.

Build and wall time
===================

The bench is built from the repository root with the kit's SRAM models and the
two standard cells that the wrappers use::

  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module karajo_tb -Mdir build/tb/obj_dir tb/tb_clock.sv tb/karajo_tb.sv \
    rtl/karajo_pkg.sv $(ls rtl/*.sv | grep -v karajo_pkg) \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

``FUNCTIONAL`` selects the behavioural body of the SRAM models. Without it the
models route every pin through the delayed copies of their timing checks.
Verilator ignores the cells' ``specify`` blocks with a warning and assigns the
delayed pins of ``$setuphold`` directly, so the clock gate works. The package
must come first in the file list, and the warnings (ignored ``specify`` blocks
among them) must not stop the build. Each run is then
``build/tb/obj_dir/Vkarajo_tb +test=NAME`` from the repository root.

The sign-off build adds ``--x-initial unique --x-assign unique``, so the bench
judges no output before the first reset has acted (500 ns). The runs on
512-word captures and the added phases of ``ring``, ``stale`` and ``l5off``
take most of the budget:

==============  ============  ==============
run             wall time     simulated time
==============  ============  ==============
workload        8.0 s         8 ms
restart         1.0 s         0.6 ms
list            3.9 s         6 ms
noise           6.4 s         7 ms
window          1.8 s         2 ms
evidence        5.4 s         3 ms
backpressure    1.5 s         1 ms
ring            5.3 s         10 ms
l5off           5.9 s         5 ms
stale           5.9 s         6 ms
reset_each      3.7 s         4 ms
reset_cross     6.4 s         10 ms
total           54.8 s
==============  ============  ==============

The times are the simulator's own wall times in the bench check of run 39
(``make signoff THREADS=8``), eight checks at a time on a shared machine, so
they read high. The bench check of ``signoff run --only design,bench,coverage
-j 6`` on the same RTL, with less load, counted 41 s for the twelve runs. The
64-word pairing acquisition at the end of ``evidence`` adds 1.0 ms of
simulated time, and the run took 3.8 s against 2.8 s without it in two bench
checks of the RTL of 341a4b6.

On c523176 the bench check of ``signoff run ... --only design,bench`` (folder
``build/b1``) counted 46.8 s for the twelve runs, on a machine loaded by two
other simulations, and on 83c19af (``build/b3``) 52 s with a layout run
beside it. The five rearming cases at the end of ``stale`` add about 2.5 ms of
simulated time and 1.5 to 3.5 s of wall time, and the ABORT cases of
``reset_cross`` about 0.04 ms.

The ``reset_cross`` figure is from the bench check of ``signoff run ...
--only design,bench`` with the CONTROL sweep against a core reset, which
counted 70 s for the twelve runs. The sweep adds 6 ms of simulated time, most
of it with ``core_clk`` stopped while one-dwell acquisitions wait for their
capture. Run in turn with the binary of the bench without it, three times on
the shared machine, ``reset_cross`` took 2.8 to 4.1 s without the sweep and
4.3 to 6.0 s with it.

The last phases of ``ring``, ``reset_cross`` and ``l5off`` (the ABORT sweep
over the end, the START after a ring reset and the case of fault E6) add
6.4 ms, 0.7 ms and 0.6 ms of simulated time, most of it with ``core_clk``
stopped.
Run in turn with the binary of the bench without them, six times each on the
shared machine, the shortest wall times grew by 2.0 s, 0.2 s and 0.2 s. In the
bench check of ``signoff run ... --only design,bench -j 2`` the twelve runs
took 32.3 s, against 34.7 s without them, because the load of the machine
changed more than the runs did.

Not checked
===========

* Report contents in the runs without a model case. There we check structure
  only: no repeated cell, inside the window, at or above ``ACCEPT_TH``, the
  count against ``CORE_REPORTS``, and no report from a flagged capture.
* Which boundary a capture uses when the buffer frees late, outside the model
  cases. Every capture must start at some boundary and hold the right samples.
* The hand-over of a finished capture is swept with the core reset only, at
  seven points from two ``l1_clk`` cycles before its last sample to 200 ns
  after it rather than every ``core_clk`` cycle, and the L5 hand-over and
  the millisecond toggle to the L5 domain are not swept at all. The L1 and L5
  resets meet them only at the points of ``reset_each``, and the L5 crossing
  meets a second L5 reset during its link-up in ``reset_cross``.
* CONTROL writes against a core reset outside offsets -3 to +8, and an
  acquisition that ends on its own just before a core reset.
* The outcome of an ABORT written while busy shortly before a core reset. The
  core can end the acquisition for it before the reset, and the ring node then
  waits for two status copies before it sets ``ABORTED``. A core reset seen in
  that wait ends the acquisition without a status bit, as the interface
  specification states for ``core_rst_n``, so the sweep accepts no bit for an
  ABORT before the fall. A scratch copy of the sweep, run once, lost the
  outcome from about 12 ``ring_clk`` cycles before the fall, and in one case
  from 45. By reasoning, a ``DONE`` made just before a core reset goes the
  same way.
* A report taken in the first cycle after a core reset. ``rpt_ready`` is high
  throughout, so a report is taken in the first cycle it is offered, but no
  report can be offered that early.
* Read-back of out-of-range configuration values, scan shift in the RTL (the
  scan shift simulation below covers the netlist), and the build at
  ``LANES`` = 24, which would need a parameter override.
* Which list entries the L5 passes take beyond rank 17. The ``evidence`` case
  runs nine L5 passes a dwell, the other model cases at most four, and
  elsewhere only the number of L5 passes is checked. Eleven passes of 80-word
  captures do not fit between two L1 captures, so the L5 capture of the next
  dwell would start a millisecond late and the model would not apply.
* L5 pairing where the poller does not look. An L5 capture whose passes all
  fall in a pause of the poller is not paired, and a late pairing at ``E+1``
  is met only in ``l5off``. No run makes the previous dwell's L5 passes hold
  the buffer past boundary ``E``, and none lets a capture wait four epochs,
  where the comparison modulo 4 would alias. The pairing cases of release 1.1
  cover both.
* An L5 reset during a stop of ``l5_clk`` ahead of a list dwell's L5 wait. It
  leaves the L5 link down as the E1 case does, with ``l5_clk`` stopped since
  the L5 reset, but the E1 case takes its L5 domain down without the stop
  handshake.
* An L5 pass started on a capture from before an L5 reset. The poller lets
  the first core L5 read after an L5 reset show a capture that was complete
  before the reset, with its full count, its checksum and the usual pairing,
  because a pass that was running at the reset finishes on its buffer. From
  the registers it cannot tell such a pass from one that the core started on
  that capture after the reset. Where the core waited for its L5 capture at
  the reset, the ``reset_each`` case in the L5 wait catches that fault by its
  skip and pass counts. Where the core was still in its L1 passes, no check
  is known to catch it. With one L5 pass a dwell, the same case does not test
  that no further L5 pass runs after the reset.
* The saturation of the counters in ``CORE_PASSES``, ``CORE_REPORTS`` and
  ``CORE_CAPTURES``, which no run of this length reaches.
* The saturated noise scale in release 1.0. When the noise sum of a sweep is
  at most ``LANES`` x 1024, the divider gives the largest scale, 65535. A run
  reaches that branch, but no reported cell of the 1.0 bench depends on the
  exact value, and with the scale planted as 0xF7FF all twelve runs still
  pass. The 1.1 bench closes this. Its ``noise`` run goes on to the case
  ``quiet`` (64-word captures, ``PSUM_SHIFT_L1`` at 5 and one strong
  satellite), in which every pass takes the saturated scale. With the same
  plant in a scratch copy of the 1.1 RTL it fails with ``report 0 is
  2c533200, expected 2c533400``. Mutant 23 still survives it, because that
  mutant inverts a bit which the division shifts out before the scale is
  read.
* Mutants of other draws. The bench meets the all-modules bar for the CI
  draw, but with ``--seed 2`` it catches 23 of 30.
* Unknown values in this bench. Verilator has two states, so its output check
  for X never fires. The four-state Icarus run checks the outputs after reset
  and across 50 stops of each clock, on the RTL only (Karajo-ACQ restart test
  results, section "Unknown outputs").

Ring node at an end
===================

``make ring-node-end`` (``scripts/ring_node_end.sh``, in CI) runs the ring node
alone in Icarus, because the fault it checks (D10 in the design review) needs
two synchronizers of the core crossing to resolve one ``ring_clk`` sample
apart, which no zero-delay run of the whole block shows. The bench in
``tests/unit/ring_node_end_tb.sv`` drives only the node's ports, with a small
model of the core side: the link comes up after a ring reset with the core
busy, and 30 ring cycles later the core ends. The end toggle follows the busy
level by 0 or 1 samples, or leads it by 1 as a control. A STATUS read, and in
a second sweep a START, is placed in each of 31 ring cycles around the end. No
read may show ``BUSY`` low without ``DONE``, and a START must be dropped with
``START_DROPPED`` or leave a later STATUS with ``BUSY`` set and ``DONE`` clear.
Each sweep must also see both outcomes, so that it cannot pass by missing the
end. On the RTL of c12faf6 (that of run 39) the skew of one sample fails at
step 4 (STATUS ``00000000``, and a START taken before the end is recorded). On
c523176 all 186 checks pass. The core side and the status copies are models,
not ``ring_link`` and ``snapshot_sync``.

Scan shift simulation
=====================

``make scan-flush`` checks that every scan chain of the gate-level netlist
shifts. It reads ``build/flow/final.v``, or the netlist that ``SCAN_NETLIST``
names, finds the chains in it and simulates it in Icarus with the kit's cell
models. It fails on a broken chain, a wrong length, an unknown value, a missing
input or a simulator error.

The chains are traced, not taken from the flow's log. From each ``scan_in``
bit we follow the net through buffers, delay cells and inverters to the
``SCD`` pin of the next scan flop, then on from its ``Q``, until we reach the
port gate of ``scan_out`` with the same index. A net that reaches no ``SCD``,
reaches two, loops back or ends at another ``scan_out`` breaks the chain. The
flops passed give the chain's length. No SRAM macro is on such a path, so the
macros are simulated as empty stubs with undriven outputs, and the filler,
decap and antenna cells are left out.

The testbench holds ``scan_mode`` and ``scan_en`` high and the four functional
clocks low, and runs ``scan_clk`` at 40 ns. The reset inputs are held low.
Because ``scan_mode`` forces every release stage inactive, the chains must
shift while the resets are asserted, and a release stage on a chain (review
finding R3) clears its region there. Every ``scan_in`` bit gets the same
stream: the marker ``11100``, alternating ones and zeros up to 32 bits, then
zeros. A chain passes when its ``scan_out`` first shows the whole 32-bit
pattern after exactly its length in cycles and every later bit is the expected
0 or 1. A length that is off by one inverts the alternating part, and the
marker catches an offset of two. ``SCAN_RESET_N=1`` or ``x`` runs the same
flush with the resets released or unknown.

Icarus runs the clock tree in zero time, so a flop behind more clock buffers
than its neighbour takes the neighbour's new ``Q`` at the same edge. The
script therefore puts every flop model behind a wrapper that delays its
output by 0.1 ns. Without it, the five core chains came back 20 to 45 cycles
short.

On the routed netlist of run 10 (RTL of db6c4e4; 57,227 cells without
fillers, 9,371 scan flops, all of them on the chains) every chain passed,
with the resets at 0, 1 and ``x``, and so did every chain of the routed
netlist of run 16 (commit 3e45a2a, 57,710 cells without fillers, the same
lengths), with the resets at 0:

=====  ======  ======  ======
chain  domain  length  result
=====  ======  ======  ======
0      core    1506    PASS
1      core    1506    PASS
2      core    1506    PASS
3      core    1506    PASS
4      core    1502    PASS
5      l1      462     PASS
6      l5      482     PASS
7      ring    901     PASS
=====  ======  ======  ======

The flush takes 1,570 cycles. A run took 19 to 38 s on the shared machine,
about 5 s to trace, 5 s to compile and the rest to simulate, in one thread and
under 300 MB. The check was seen to fail on edited copies of that netlist:

=================================================  =================================================
edit                                               result
=================================================  =================================================
``SCD`` of flop 700 in chain 3 tied low            ``chain 3 length - FAIL not traced, pattern never
                                                   back``
flop 200 of chain 5 clocked through an inverter    ``chain 5 length 462 FAIL pattern back after 461
                                                   cycles``
``RESET_B`` of flop 100 in chain 6 left floating   ``chain 6 length 482 FAIL unknown at cycle 482``
=================================================  =================================================

The flush checks shifting only. Capture cycles, shift timing and the SRAM
test pins are not simulated.
