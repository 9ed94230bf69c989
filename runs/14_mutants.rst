Survivors of the CI mutant draw
===============================

On commit 579a878 the CI draw (default seed) left four of 30 mutants over all
modules and six of 20 in control logic. We repeated it with
``signoff run signoff/karajo_acq.toml --only coverage,mutants --out build/so_mut -j 3``
and got the ten survivors that the verification plan listed::

   PASS  mutants      2 of 2 items passed, 748 s
   all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control  70 % (at least 70), 14 of 20 caught (1 others proved equivalent, 1 set aside)

We read each survivor against the RTL. Two of them change a port for some
input that no run gave, and each now fails a run of the bench. For the other
eight we found that no port changes for any input while ``scan_mode`` is low.
The tool did not prove them equivalent, so they still count as survivors,
and the reasons below come from reading the RTL alone.

Lane 9 epoch reloaded at every chain clock
------------------------------------------

The DFT of an L5 pass reads each lane's epoch while the next pass already runs
in the lanes. Mutant 96 reloads the epoch of lane 9 at every clock of the
partial-sum chain, so the DFT of a non-final L5 pass sees the epoch of the next
pass. This shows only when lane 9 has a code period start in a non-final pass
and its negated variant gives the largest power of a bin. A throwaway copy
of the model in which lane 9 takes the epoch of the next pass gave the same
reports and status as the model for the ``evidence``, ``workload`` and
``noise`` cases. In ``evidence`` lane 9 never holds a period start in a
non-final pass, and in the other two its negated variant never decides an
increment. The new model case ``epoch``
(model/gen_cases.py) puts a satellite's L5 code on lane 9, with a
secondary-code sign change at capture sample 1406 (interval 7) of L5 pass 0
in dwell 1. A weaker copy of the code 160 phases on holds rank 2, so lane 9
of pass 1 sees no period start. The cell reaches ``ACCEPT_TH`` 100 only
through the negated variant. It holds 74 after the L1 pass of dwell 1, and
its L5 increment is +31, or +13 without the negation. The bench runs the case in the ``evidence`` run after
all four resets, so the bench still has twelve runs. With the mutant on, the
run ends::

   ERROR 2447690.000 ns: 0 reports, expected 1
   epoch: 0 reports, dwell 2, list 176, 2 L1 and 2 L5 captures checked
   BENCH FAIL (1 errors)

L1 capture counted without the link
-----------------------------------

Mutant 101 counts a finished L1 capture even when the link to the core fell in
the cycle after the last word, so ``L1_CAPTURE`` steps while ``L1_EPOCH`` and
``L1_CHECKSUM`` keep the previous capture. A core reset reaches the L1 side
two ``l1_clk`` edges after it asserts, and the hand-over sweep of
``reset_cross`` started at the edge that takes the last sample, which is too
late. It now also resets the core in the middle of each of the two cycles
before that edge. It reads ``L1_CAPTURE`` before and after every reset of the
sweep. A step of the count must then come with the whole epoch. With the
mutant on, the reset half a cycle before the edge that takes the last sample
(step -1) fails::

   ERROR 874609.265 ns: core reset at step -1 of the hand-over: L1 capture 2
   counted as epoch 1, 64 words, checksum bd3e8c28, expected epoch 6

Both error lines come from the mutated bench of ``build/so_mut`` rebuilt with
the bench of commit 5c2ec39 and run with ``+signoff_mutant=96`` and ``=101``.

Every survivor
--------------

====  =================  =============================================  ==================================================
no.   module             change                                         test, or why no port changes
====  =================  =============================================  ==================================================
0     ``noise_norm``     ``sum_valid`` has no reset                     Every core reset holds each release stage low for
                                                                        at least four ``core_clk`` edges once the clock
                                                                        runs, and ``sum_valid`` loads ``mul_valid``, which
                                                                        the reset clears, at the first. Until then it
                                                                        reaches only ``idle``, which only flops in reset
                                                                        read.
13    ``core_status``    L5 pass count saturates at 0xFEFF              ``CORE_PASSES`` restarts at every START, and an
                                                                        acquisition has at most 255 dwells of at most 11
                                                                        L5 passes, 2,805 in all, so the saturation test
                                                                        never decides.
21    ``llr_update``     bit 1 of ``lane_done_mask`` set while          The survivor list reads the mask only with
                         ``s3_valid`` is low                            ``lane_done_valid``, after bin 15. The 16 cells of
                                                                        a lane arrive in 16 consecutive cycles (one DFT
                                                                        frame in L1, the read-out in L5), so the bit read
                                                                        is the one that bin 1 wrote.
23    ``noise_divider``  bit 11 of the scale inverted when a            The 16 divide steps shift every old bit out before
                         division starts                                ``ready`` rises, and the second sweep, the only
                                                                        one that uses the scale, waits for ``ready``. A
                                                                        division cut short by a pass start leaves
                                                                        ``ready`` low.
92    ``acq_front``      ``pass_busy`` cleared one cycle after          The sequencer reads ``pass_busy`` only in
                         ``pass_start``                                 ``issue_go``, beside ``!run_valid || run_ending``.
                                                                        ``run_valid`` rises a cycle before ``pass_busy``
                                                                        and falls after ``pass_done``, which follows the
                                                                        last write, so the ``pass_busy`` term never
                                                                        decides.
93    ``llr_update``     a bank enable always high                      The extra accesses read the word of the current
                                                                        cell. A cell then takes the word read in its own
                                                                        cycle, or in the cycle before when its bank
                                                                        writes, and both are its own word. A write leaves
                                                                        ``A_DOUT`` as it was, because the wrapper holds
                                                                        ``A_REN`` low.
96    ``lane``           epoch of lane 9 reloaded at every chain        Killed by the ``epoch`` case in the ``evidence``
                         clock                                          run.
101   ``l1_capture``     capture counted without the link               Killed by the hand-over sweep of ``reset_cross``.
105   ``llr_update``     ``bank_en[0]`` always high                     As 93, for bank 0.
109   ``l5_select``      occupancy bit 15 set by a clear                The bit moves up one place with each offer and
                                                                        leaves the 33 entries after 18. After m offers it
                                                                        sits at m + 15 and changes only entries m + 15 and
                                                                        m + 16, above the m entries in use. Ranks are read
                                                                        only below the count, and an entry is written when
                                                                        it comes into use.
====  =================  =============================================  ==================================================

Mutant 13 was earlier taken to need 65,279 L5 passes in one run. The bound of
2,805 passes between two starts shows that no run can reach it. Mutants 93 and
105 are the kind of change that the tool sets aside by rule (reads that no
output uses), but its analysis did not decide them on this design.

Result
------

After the two bench changes, and a third that the draw with another seed
called for (below),
``signoff run signoff/karajo_acq.toml --only design,bench,coverage,mutants --out build/so_final -j 3``
on commit f02fdd8 passed every check it ran::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        19 of 19 items passed, 115 s
   PASS  coverage     8 of 8 items passed, 121 s
   PASS  mutants      2 of 2 items passed, 785 s
   lines     98.694 % (at least 90), 2343 of 2374 covered
   branches  97.119 % (at least 90), 1045 of 1076 covered
   all       86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control   80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)

The eight survivors are those of the table. The same command on commit
5c2ec39, before the third change, gave the same figures.

======================  ===============  ===============  =====
figure                  579a878          f02fdd8          bar
======================  ===============  ===============  =====
mutants, all modules    26 of 30         26 of 30         85%
mutants, control logic  14 of 20         16 of 20         70%
lines                   98.65%           98.69%           90%
branches                97.03%           97.12%           90%
======================  ===============  ===============  =====

The twelve runs took 27.5 s together in that run's bench check, three at a
time. ``evidence`` took 2.2 s and ``reset_cross`` 2.5 s.

Another seed
------------

``signoff run signoff/karajo_acq.toml --only mutants --seed 2 -j 3`` draws
other mutants. On commit 5c2ec39 (``--out build/so_seed2``) it failed the
all-modules bar::

   FAIL  mutants      1 of 2 items passed, 720 s
   fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

Control logic passed with 17 of 20. One survivor, the waiting bit of the L1
capture inverted, showed in no register check. The ``ring`` run now reads
bits 9 to 0 of ``L1_CAPTURE`` and ``L5_CAPTURE`` before any capture, and
must find them 0 (commit f02fdd8). On the mutated bench of
``build/so_seed2`` rebuilt with that bench, the mutant (number 0 of that
draw) now fails::

   ERROR 4730.000 ns: L1_CAPTURE with no capture since reset: register 10 reads
   00000200, expected 00000000 under mask 000003ff

The same draw on f02fdd8
(``--out build/so_seed2b``) catches 23 of 30 (76.7%, still under the 85%
bar) and 17 of 20 in control logic. We did not analyse its other ten
survivors in this run:

====  =================  ===============================================================
no.   module             change
====  =================  ===============================================================
4     ``survivor_list``  bit 9 of a finished lane's list position inverted on its way back
11    ``doppler_fft``    ``variant`` held at 0 where the lane count steps
16    ``noise_norm``     bit 4 of the largest L5 index of bin 5 inverted
17    ``snapshot_sync``  L1 status snapshot taken after the acknowledge instead of before
22    ``stop_control``   L1 ``req_seen`` without a reset
24    ``level_monitor``  bit 7 of the L1 level sum inverted
29    ``acq_back``       ``half`` without a reset
91    ``ring_node``      ``ABORT_DROPPED`` cleared when the core is reset
98    ``capture_link``   L1 capture marked lost in every cycle of an L1 reset, not once
109   ``core_status``    the pass cycle count restarts at 3 instead of 1
====  =================  ===============================================================

The CI draw is the one that the bar is judged on, but this draw shows that
the bench holds the all-modules bar for that draw only.

Open
----

* The eight survivors that we judged equivalent stay in the tool's count, and
  only reading supports them.
* The L5 capture count in ``l5_capture`` has the same form as mutant 101, and
  the L5 hand-over is still not swept.
* The ``epoch`` case places the period start on lane 9 only. A mutant of the
  same kind on another lane would need its own case.
* With ``--seed 2`` the bench misses the all-modules bar (23 of 30), and ten
  survivors of that draw are not analysed.
