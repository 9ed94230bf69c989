==========================================
Antennas at the SRAM pins (runs 54 and 55)
==========================================

The GDS of release 1.3, read with the SRAM layouts and with a driver
counted only from the layer whose metal joins it to the gate, had SRAM
address inputs over the antenna rule of 200. The flow's ``check_antennas``
found no violation on those nets, and sign-off passed them. Both work from
the LEF's figures for an SRAM pin rather than the macro's layout. Run 54
rebuilt the 1.3 layout to measure it, and run 55 lays out the same netlist
with a diode at every SRAM pin.

Cause
=====

Each SRAM input drives an inverter inside the macro through the macro's own
Metal1 to Metal3 wire, which the LEF puts at up to 82 of the 200 allowed
(``ANTENNAMAXAREACAR`` 82.44 on Metal2 for ``A_ADDR[7]``). The top level's
route then adds its own metal. In the kit's process a junction protects a
gate only once the metal that joins the two is made, so where the route
from the driver climbs to Metal5 and comes back down to the pin, the Metal2
to Metal4 pieces that hang on the pin are charged with nothing to drain
them. By our reading ``repair_antennas`` judges the top level's metal
against the pin's gate area without the macro's own share, so it left
those nets alone.

The measure
===========

``make antenna-strict`` (``scripts/antenna_strict.sh``) runs the kit's
KLayout antenna deck on the GDS after the three edits that make a junction
count only from the layer that joins it. ``scripts/antenna_strict.py`` lists
every gate over a rule with the instance that holds it and fails on any.
On a one-gate layout with 40 um2 of Metal1 on the gate it failed as it
should::

  FAIL Ant.b: 307.7 from Metal1, rule 200, gate at (0.47, 0.50) in ...
  ANTENNA STRICT FAIL: 1 gates, 0 unread items

The deck writes its report relative to the GDS's folder, so its first run
on run 55 wrote nothing and the script stopped on the missing report. The
script now passes absolute paths and fails when no report was written.
The deck takes about 25 minutes on this layout at two threads.

Run 54: the 1.3 layout again
============================

Run 54 is ``make gds`` of cb098c6 in a fresh clone with an empty
``build/``, at 12 threads up to the port-hold stage and at 6 threads from
global routing on. Its final database has 59,449 standard cells without
fill, as run 53 had. The deck on its routed database (before the ECO
rounds) and on its final GDS found::

  routed database
  FAIL Ant.b: 251.6 from Metal4, rule 200, gate at (388.49, 1715.22) in u_l5_buf0.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist), a gate inside the macro
  FAIL Ant.b: 220.1 from Metal4, rule 200, gate at (364.51, 1715.22) in u_l5_buf0.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist), a gate inside the macro
  FAIL Ant.b: 209.5 from Metal3, rule 200, gate at (2268.42, 202.86) in u_llr_bank0.u_macro (RM_IHPSG13_1P_512x64_c2_bm_bist), a gate inside the macro
  final GDS
  FAIL Ant.b: 251.2 from Metal4, rule 200, gate at (388.49, 1715.22) in u_l5_buf0.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist), a gate inside the macro
  FAIL Ant.b: 220.1 from Metal4, rule 200, gate at (364.51, 1715.22) in u_l5_buf0.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist), a gate inside the macro
  FAIL Ant.b: 209.5 from Metal3, rule 200, gate at (2268.42, 202.86) in u_llr_bank0.u_macro (RM_IHPSG13_1P_512x64_c2_bm_bist), a gate inside the macro
  ANTENNA STRICT FAIL: 6 gates, 0 unread items

Each input drives two gates (the inverter's n and p devices), which the
report lists on two lines, and one line of each pair is shown here. The two
inputs of ``u_l5_buf0`` are in line with its address pins ``A_ADDR[7]`` and
``A_ADDR[4]``, 52 um into the macro. A gate inside a macro is named by its macro
only, because the nearest pin need not be the one that reaches it (the
nearest to the first gate is ``A_ADDR[2]``).

Fix
===

After the last timing repair of the global-route stage, ``grt.tcl`` puts a
``sg13g2_antennanp`` on every SRAM input, in front of its pin just past the
40 um halo, and one beside every gate that an SRAM output drives (the 448
output buffers), then legalizes them and routes the touched nets again
(05c42e0). Timing repair would count the diodes as fanout, so they go in
after it. Tied test pins get theirs too. In run 55 this put in 3,008 diodes
at inputs and 448 at output buffers. In a trial on the placed database,
legalizing them moved 20 other cells, by 14 um at most. ``repair_antennas``
then added 101 diodes elsewhere at global routing, against 155 in run 54.

Run 55 is ``make gds THREADS=8`` at 05c42e0 from run 54's port-hold
database, whose inputs are unchanged. Detailed routing ended with no
violation, and ``check_antennas`` found none. The deck found no gate over a
rule on its routed database nor on its final GDS::

  0 items, 0 gates over a rule
  ANTENNA STRICT PASS: no gate over a rule

Figures
=======

``signoff run --record --only`` on the checks that give figures passed
every one on run 55 and wrote ``runs/signoff.csv``. The clock report and the
goals ran on its parasitics.

=================================  ==================  ==================
figure                             run 53 (1.3)        run 55
=================================  ==================  ==================
setup, worst (func, slow)          +0.258 ns           +0.289 ns
hold, worst over both modes        +0.056 ns           +0.038 ns
recovery, removal                  +3.020, +0.186 ns   +2.970, +0.186 ns
``core_clk`` insertion, skew       2.501, 0.447 ns     2.503, 0.454 ns
``scan_clk`` insertion, skew       2.652, 0.479 ns     2.668, 0.497 ns
tree spread                        0.282 ns            0.302 ns
power (workload)                   15.73 mW            15.74 mW
standard cells without fill        59,449              62,768
diodes                             281                 3,590
cell area                          1,105,447 um2       1,124,220 um2
wire length                        3.83 m              3.88 m
gates over a rule, strict deck     6 (run 54)          0
=================================  ==================  ==================

The diodes of the 1.3 layout are counted on run 54's final database. The
new diodes add 18,800 um2 of cell area. The least room under a clock limit
fell from 0.048 to 0.032 ns, under ``scan_clk`` insertion, and the
``core_clk`` skew now keeps 0.146 ns, so the project's goal of 0.15 ns stays
open (``clock_room`` in ``tb/pending``). Every limit of the specification
is met.

Release 1.4
===========

The first ``make signoff THREADS=12 SIGNOFF_FLAGS=--release``, at 5b2c721,
started the strict antenna check as a second make in the background. The two
makes checked the same content stamps at once, one of them saw the
floorplan stamp half written (``floorplan inputs changed``), and both began
to rebuild the layout from the floorplan. The run was stopped in the place
stage, before either wrote a placed database. The floorplan to grid
databases that they had rewritten have the md5 sums of run 54's, so they
were given back their old dates with ``touch -r``, and make then found every
stage current. ``make signoff`` now starts the antenna script itself
(4888214).

``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` at 4888214 then passed
every step in 37 minutes::

  check_floorplan: outline, notch, utilization, macros, halos, pins, layers and scan clean
  SCAN FLUSH PASS (1591 cycles, reset inputs at 0)
  lanes32: 0 of 8 acquisitions with cells that differ from the definition, 4224 cells compared
  SIGNOFF PASS karajo_acq: 31 passed; not applicable: frozen, rebuilt, levels
  scan_clk    9706       -     2.668         -     0.497     2.442  ok
  PASS  hold_cells: 434 hold delay cells (at most 3792)
  OPEN  clock_room: least room 0.032 ns under the scan_clk insertion limit (at least 0.15), short: core_clk skew 0.146, scan_clk insertion 0.032
  GOALS PASS
  VIEWS CHECK PASS
  XCHECK PASS
  ANTENNA STRICT PASS: no gate over a rule

Its sign-off read setup +0.289 ns, hold +0.038 ns in func and in shift,
recovery +2.970 ns, removal +0.186 ns, a static drop of 0.024% on VSS and
0.019% on VDD, no DRC violation, LVS clean, 98.99% of lines, 97.84% of
branches and 26 of 30 and 14 of 20 mutants, and 15.74 mW on the workload
(6.11 mW in the clock groups).

