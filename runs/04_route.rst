Routing
=======

Global routing runs on Metal2 to Metal5 with the cells' own track grid and
capacity cut by 65% on Metal2, 50% on Metal3 and 15% above. It never
overflowed:

==========================  =============  ============  ========================
figure                      first netlist  current       current, no
                                           netlist       repair
==========================  =============  ============  ========================
overflow                    0              0             0
usage                       21.59%         21.09%        21.09%
wire length (um)            5,091,897      \-            4,660,970
vias                        538,102        \-            485,175
setup WNS before repair     -2.372         -0.588        -0.588
setup TNS before repair     -30.203        -3.436        -3.436
hold before repair          -0.688         -0.753        -0.753
after the stage             stopped        stopped       -0.527 / -3.543 / -0.743
==========================  =============  ============  ========================

First netlist
-------------

Setup read 2.4 ns worse than after the tree. The worst paths ran inside
``u_front.u_replay``, where weak cells drive long nets that placement had
estimated far shorter::

   3    0.156    2.329    1.858    6.098 ^ _117537_/Y (sg13g2_o21ai_1)
   3    0.235    1.482    1.603    7.702 ^ _117539_/X (sg13g2_and2_1)
                                    -2.354   slack (VIOLATED)

The same routing also showed ``scan_en`` unbuffered to its 10,413 pins::

   [WARNING DRT-0120] Large net scan_en has 10413 pins which may impact routing performance.

``scan_en`` and ``scan_mode`` are held by case analysis in func, so repair
had left both alone, and the fanout limit of 8 would fail in sign-off. The
run was stopped, and placement now lifts the case analysis on both before its
repair, which buffers them.

Current netlist
---------------

With the RTL changed and ``scan_en`` buffered, setup before repair was
-0.588 ns. Repair on global-route parasitics brought setup to -0.038 ns
(one endpoint, ``u_back.u_test.read_word[0][49]``, an SRAM read) with 74
buffers for slew and 4 for setup, and then started on 215 hold endpoints
under incremental global routing. After 23 minutes it had not finished and
was stopped, to leave time for detailed routing.

The stage now takes ``GRT_REPAIR=0`` to skip that repair. Without it, global
routing, antenna check (no violation) and 361,875 fill cells took 6 minutes 51
seconds with four threads, and left setup at -0.527 ns (TNS -3.543 ns) and
hold at -0.743 ns, so the routed database below misses timing by those
figures until the repair is run in full.

Detailed route
--------------

With eight threads the router converged in four passes::

   [INFO DRT-0199]   Number of violations = 14408.
   [INFO DRT-0199]   Number of violations = 2570.
   [INFO DRT-0199]   Number of violations = 1961.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.

The first run then found 10 nets over an antenna rule, and the diodes could
not be placed (``DPL-0036``, 27 ``ANTENNA_*`` cells) because the fill covered
every free site, so the stage stopped before writing the final database. The
stage now removes the fill around the antenna repair and places it again. The
second run inserted 27 diodes, rerouted in four passes (181, 18, 14, 0
violations) and left one net over the rule::

   Net: net16242
      Cumulative area ratio:  202.16
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

=====================  ===================================================
figure                 routed database
=====================  ===================================================
router violations      0
antenna violations     1 net, 2 pins (ratio 202)
wire length            3,460,772 um
Metal2 / 3 / 4 / 5     1,014,109 / 1,312,209 / 732,979 / 401,473 um
vias                   420,102
run time               8 min 40 s, then 14 min 18 s with the antenna round
=====================  ===================================================

KLayout streamed the DEF in 9 seconds to an 88 MB GDS with no missing cell
but the SRAMs' empty bit-cell corners. The 95 signal pins lie on Metal2 and
Metal3 at the kit's pin datatype (10/2 and 30/2) with labels on 10/25 and
30/25, and the supply pins on TopMetal1 (126/2). The datatypes 16 and 20 of
other kits do not apply to IHP, so no pin layer was copied.

Not done: timing on extracted parasitics, the repair at global route in full,
and a sign-off run on the routed database.

Views
-----

The LEF abstract, the SPEF, the SDC of each mode and a Liberty view for each
of slow, typ and fast were written from the routed database, each Liberty in
its own session (``karajo_acq_slow.lib`` and ``karajo_acq_fast.lib`` differ
as they should, 2.32 against 1.07 ns on the first arc). Reading the SPEF back
gave ``STA-1652`` warnings on pins of the ``clock_balance_*`` buffers: the
balance step names each buffer and its output net alike, which the SPEF name
map does not keep apart. Those few nets are timed without parasitics until the
names are made distinct.
