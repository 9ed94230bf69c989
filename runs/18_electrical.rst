Slew and capacitance at sign-off
================================

Sign-off 16 failed its electrical check on 31 pins over slew and 18 over
capacitance at the slow corner, and on SRAM data inputs over their tighter
typical and fast limits (0.476 and 0.38 ns against 0.595 ns slow)::

   fail slew/func/slow_1p08V_125C: 23 pins over; worst u_llr_bank0.u_macro/A_DIN[38] 0.9447 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 4 pins over; worst u_llr_bank0.u_macro/A_DIN[38] 0.6418 ns (at most 0.476)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst place14486/X 341.7 fF (at most 300)

(these lines are from sign-off's electrical check on run 17's layout, which
has the same misses). Read pin by pin, the misses are long nets behind weak
drivers: ``u_llr_bank0.u_macro/A_DIN[38]`` and its twin in bank 1 hang on
one net from a ``sg13g2_buf_4`` at (2175, 748) to the two SRAM pins at
(1678, 18) and (1678, 313), 1.2 mm of wire; ``place14486`` is a
``sg13g2_buf_1`` 480 um from its load; the SRAM read data pins drive up to
90 fF against their 64 fF limit.

Three causes were fixed, each at its own stage.

1. The flow repaired on the platform's wire RC, which reads Metal5 at half
   its extracted capacitance (run record "Wire RC fitted to extraction"), so
   long nets came out light at global route. The estimate now carries the
   fitted figures per layer.
2. The flow repaired only the slow and fast corners, while the SRAM input
   limit is tightest at typical. The ECO stage now loads slow, typical and
   fast.
3. The ECO stage on extracted parasitics repaired nothing on these nets:
   ``repair_design`` finds the violation on the extracted figure but judges
   its fix on the placement estimate of the net, which reads it short, so it
   left the nets as they were (the same 0.94 ns after the stage). The stage
   now reads the remaining violators on the extracted figure and gives each
   net the strongest size of its driver's kind, or a ``sg13g2_buf_16`` at a
   driver that has none (an SRAM output or a flop). On run 17's layout that
   step changed 28 nets::

      eco: net14486 sg13g2_buf_1 to sg13g2_buf_16
      eco: u_front.u_replay.l5_words\[15\] sg13g2_buf_16 after sg13g2_sdfrbpq_1
      eco: net16882 sg13g2_buf_4 to sg13g2_buf_16
      eco: 28 nets strengthened on the extracted parasitics

   and every slew miss was gone on the re-read extracted figures.

Run 18 (the full flow with the fitted RC, ``make gds`` from commit 9f88017
on RTL 9c1516f) then passed the electrical check on sign-off's extraction,
but its ECO stage had broken setup::

   fail setup/func/slow_1p08V_125C: -0.13777 ns (at least 0), _165749_/Q to u_back.u_test.s3_value[1]$_SDFF_PN1_/D; 5 of 10045 endpoints miss
   fail nets: 1 nets break an antenna rule: net28659 on Metal4 at u_l5_buf1.u_macro/A_DIN[11] (ratio 417.59, at most 200.00)

The path runs through ``fanout35623`` (a ``sg13g2_buf_1``, 0.45 ns) and
``fanout35621``, which are absent from ``route.odb`` and present in
``final.odb``: ``repair_design`` in the ECO stage had split a net into them,
because the timer counts antenna diodes as fanout (``place14901/X`` fanout
15), which sign-off does not. Its timing repair came before that and saw
+0.132 ns. Lifting the design's fanout limit in the session changed nothing
(run 19, the stage again on run 18's routed database: the same -0.138 ns),
since Liberty's own limit of 8 still binds, and that run also left two SRAM
inputs at 0.598 ns after the reroute.

So ``repair_design`` was taken out of the stage. The strengthening above now
also takes every SRAM input above 0.5 ns, clock nets are left alone, and
setup and hold are repaired after it, on the parasitics set up again (a first
try without that stopped on ``EST-0104``). Antenna repair after each detailed
route now runs up to three rounds, because a rerouted net can break the rule
again; run 18 left one net.

==============================  ===========  =========  =========
figure (sign-off, slow corner)  sign-off 16  run 18     run 19
==============================  ===========  =========  =========
pins over slew                  31           0          2
pins over capacitance           18           0          0
setup slack, func               +0.112 ns    -0.138 ns  -0.138 ns
hold slack                      +0.013 ns    +0.048 ns  +0.048 ns
nets over the antenna rule      0            1          0
==============================  ===========  =========  =========

The ECO stage is now part of the build: detailed routing writes
``route.odb``, and ``extract.tcl`` and ``eco.tcl`` write ``final.odb``, the
DEF and the netlist that the GDS, the views and sign-off read.

DRT-1231
========

The first version of the stage stopped in detailed routing::

   [ERROR DRT-1231] Pin u_l5_buf0.u_macro/A_BIST_ADDR[4] does not have access point

That pin sits on a tie net, which the repair never touched, and holding the
tie nets with ``set_dont_touch`` changed nothing. That version ran a full
``global_route`` after removing the wires of the touched nets, which gives
every net of the design new guides, so the detailed router took up nets that
the repair had not touched, among them the tie nets of the SRAM test pins,
whose access points lie among the finished routes of their neighbours. The
stage now opens ``global_route -start_incremental`` before the repair and
closes it with ``-end_incremental`` after the wires are removed, so only the
changed nets get new guides. On run 17's layout the same repair (25 buffers,
8 resized cells, 67 nets) then routed to zero violations, and the antenna
round after it to zero as well::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

This explains the stop by what changed between the two versions; the router
was not traced inside to show which guide made the pin lose its access point.
