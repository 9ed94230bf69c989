===============================================
Arming repairs and their layout (runs 40 to 44)
===============================================

A review of the fixes of run 39 found D8 (a core reset and a START inside one
stop of a capture clock keep the old arming), D9 (two ABORTs inside one
``core_clk`` stop hold ``BUSY`` set) and D10 (``BUSY`` after a ring reset can
fall one ring cycle before the end), and D6 (START, ABORT and START inside one
capture-clock stop) was open from the review before. The design review lists
them with their fixes. A second review of the first fix found D11. This
record gives the bench checks that fail before the fixes, the layout run that
was stopped when D11 was found (run 40), three runs that stopped at or after
global routing (runs 41 to 43), and the flow fix judged at global routing in
run 44. No clean run of this RTL reached sign-off.

Bench checks before and after
=============================

The checks were written from the interface specification by engineers who
did not write the fixes, each in its own branch on c12faf6, the RTL of run 39,
where they fail. ``signoff run signoff/karajo_acq.toml --only design,bench``
and ``bash scripts/ring_node_end.sh``::

  stale:       ERROR 6169287.189 ns: core reset and START with CAP_WORDS 128 (armed with 64) inside one l1_clk stop: L1_CAPTURE reads 00400202 after the first pass, 64 words, expected 128 from the latest START
  stale:       ERROR 6682047.189 ns: START, ABORT, START with CAP_WORDS 64 (armed with 128) inside one l1_clk stop, last START taken: L1_CAPTURE reads 00800003 after the first pass, 128 words, expected 64 from the latest START
  stale:       ERROR 7327162.896 ns: core reset and START with CAP_WORDS 64 (armed with 128) inside one l5_clk stop: L5_CAPTURE reads 013f000c at the end, 319 words, expected 159 from the latest START
  stale:       ERROR 7948327.896 ns: START, ABORT, START with CAP_WORDS 64 (armed with 128) inside one l5_clk stop, last START taken: L5_CAPTURE reads 013f000d at the end, 319 words, expected 159 from the latest START
               (and "dwell 1 ran no L5 pass" in both l5_clk cases)
  reset_cross: ERROR 3755568.957 ns: 2 ABORTs in one core_clk stop: BUSY still set 60 us after core_clk restarted, status 00000001
  reset_cross: ERROR 3768608.957 ns: 3 ABORTs in one core_clk stop: status 00000004, expected ABORTED and ABORT_DROPPED
  reset_cross: ERROR 3836330.000 ns: 2 ABORTs with the link to the core down after a ring reset: BUSY still set 60 us after core_clk restarted, status 00000001
  ring node:   ERROR 269380.000 ns: skew 1, STATUS read at step 4: STATUS 00000000 shows BUSY low without DONE
  ring node:   ERROR 386660.000 ns: skew 1, START at step 4: START taken, then STATUS 00000003, expected BUSY set and DONE clear
               RING NODE END FAIL (2 errors in 186 checks)

The first fix (c523176) sends each arming only after the capture side has
returned the last one, drops an ABORT while an earlier one waits, and gives
the busy level one more stage. With it all twelve runs, ``make lanes32``, the
four-state run and ``make ring-node-end`` pass. It also changed one behaviour
that the bench had taken from the RTL: after an L1 reset with ``core_clk``
stopped, the L1 domain no longer takes the arming of the acquisition that the
reset ends, so ``reset_each`` first failed with an L1 capture checksum off the
bench's grid, and now puts the epochs back on the grid (design review, the
paragraph after D11).

D11 was found in a review of c523176 and simulated at the ports. Its case,
now the last of ``stale``, fails on the RTL of c523176 with the bench of
83c19af::

  stale:       ERROR 8969447.601 ns: capture of A completing after START, ABORT, START in one l1_clk stop, core_clk stopped: L1_CAPTURE reads 00800109 at the end (128 words, flagged 1), dwell 0 read epoch 18; the acquisition must take a 64-word capture begun after its START

On 83c19af (two-bit generation, cut at every change) it passes, with dwell 0
reading 64 words of epoch 20, and all twelve runs pass (bench check
``build/b3``). Coverage and mutants of 83c19af: 98.98% of lines, 97.82% of
branches, 26 of 30 mutants over all modules and 16 of 20 in control logic
(``--only coverage,mutants -j 4``, 723 s), so the mutant bar is met and
``tb/pending`` is empty.

Run 40: stopped
===============

``make signoff THREADS=12 SIGNOFF_FLAGS="--release --record"`` in a fresh
clone of d44905a (the first fix) was stopped in global placement when D11
was found, so that the release holds its fix.

Run 41: stopped at global routing
=================================

``make signoff THREADS=12 SIGNOFF_FLAGS="--release --record"`` in a fresh
clone of 6537ef7 reached global routing in 22 minutes and stopped there::

  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net scan_en
  Error: grt.tcl, 105 ODB-0373

The place stage keeps every port net from timing repair, and
``repair_antennas`` would not put a diode on the kept net of ``scan_en``. Run
39 had no antenna violation there. The flow now frees the kept nets around
each antenna repair (``repair_antennas_all`` in ``flow/scripts/setup.tcl``).

Setup was short at the same point. The tree stage had repaired to 0.000 ns
on placement parasitics, but global routing read -5.211 ns before repair and
-0.514 ns after it (tns -3.453 ns), with ``RSZ-0062`` (unable to repair). The
worst endpoint was ``u_back.u_test.s3_value[0]``. On the tree database with
placement parasitics its path reads +0.121 ns, and three weak gates on it
drive long wires (an ``o21ai_1`` and two ``nand3_1``, 0.054 to 0.083 pF,
slews up to 1.19 ns, 2.9 ns in all). In run 39 the first global-route repair
had ended at +0.264 ns, and this path was the worst before the last one, at
-0.051 ns. The tree stage now repairs setup with 0.3 ns of
margin (flow document, "Clock trees").

Run 42: stopped after global routing
====================================

The same in a fresh clone of 9fd1265. The tree stage, now with 0.3 ns of
setup margin, left the stage-3 path at +0.307 ns on placement parasitics, but
global routing read -5.006 ns before repair and -0.428 ns after it (tns -2.884
ns, eight endpoints ``u_back.u_test.s3_value``), and the run was stopped at
the start of detailed routing. On the global-route database the path reads
-0.493 ns. It bounces between x = 1,630 and 2,310 um: ``_108733_`` (an
``o21ai_1``) and ``_108735_`` (a ``nand3_1``) sit beside other logic at x =
2,312 um that feeds them, and drive 0.080 and 0.087 pF at 1.2 ns of slew, and
``_108752_`` (a ``nand3_1``) drives 0.051 pF. The kit has these gates in one
size only, and setup repair had buffered the first wire only at its far end.
Global-route repair now splits every wire over 200 um (flow document,
"Routing").

Run 43: stopped in global routing
=================================

The same in a fresh clone of 5b57e01, which split every wire over 200 um at
global routing. The first repair put 5,407 buffers on 2,705 nets (2.5% of
area), legalization moved cells up to 348 um, and the tool warned that
buffering pays only beyond 3,068 um (``RSZ-0065``). The setup repair after it,
under incremental routing, legalized once per move on one thread and had run
for 45 minutes when the run was stopped. The split is taken out again
(9208b60).

Run 44: a transition limit at global routing
============================================

Global-route repair now works to a transition limit of 0.75 ns in its own
session, against the kit's 2.5 ns (dcf7741), so that single-size gates that
drive long wires are buffered at the driver. To judge it at global routing,
run 42's build up to the tree database was copied into a clone of dcf7741,
whose scripts up to that stage have the same content, and only global routing
ran again (``make build/flow/grt.odb THREADS=12``). The first repair fixed
1,387 slew violations with 1,018 buffers and 1,035 resized cells (0.7% of
area). Setup then ended at +0.236 ns with no negative slack, against -0.428
ns in run 42, and hold at -0.008 ns, which the ECO stage repairs on the
extracted layout. The stage took 15 minutes.

Global routing on dcf7741 met setup, but a clean run from synthesis through
sign-off takes over three hours at twelve threads, more than was left, so
release 1.2 was not made. The same build went on with ``make signoff
THREADS=12 SIGNOFF_FLAGS=--record`` to test the rest of the flow. It is no
release, since its stages before global routing come from another build.
Detailed routing ended with no violation and no antenna violation. The ECO
stage started from setup +0.149 ns and hold -1.853 ns on the extracted
layout (run 39: -0.298 and -1.552 ns), and its second round ended at setup
+0.106 ns and hold +0.050 ns, with no routing violation; these are the flow's
own figures on its extracted parasitics, not sign-off's. The GDS was written
about an hour after global routing. The scan flush then passed (1,589
cycles). Sign-off of this build had not finished when this record was
written, and its run ends with the working session.
