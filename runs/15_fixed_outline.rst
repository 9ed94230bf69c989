Frozen outline as coordinates
=============================

Until now ``floorplan.tcl`` sized the L from whatever netlist it read, so the
die would have moved with any change after RTL freeze. It now takes the
frozen outline as fixed coordinates, the figures that the frozen netlist gave
at 52% starting utilization (run 16's floorplan log)::

   floorplan: cells 797256 um2, macros 1504310 um2, side by area 2483.2 um, by legs 2278.5 um
   floorplan: die 2483.52 x 2487.24 um, notch from (1241.76, 1243.62)

The flow document derives them once. The limits hold the same outline as a
goal (``die_area_um2`` between 6,177,000 and 6,177,200 um2; the box is
6,177,110 um2).

``scripts/check_floorplan.tcl`` compares the die's six corners and the core
box with the frozen figures. Run on the placed database of run 13 (an older
netlist, sized by the old floorplan) it fails as it should::

   FAIL the die is not the frozen outline: corners {0.00 0.00} {0.00 2487.24} {1242.24 2487.24} {1242.24 1243.62} {2484.48 1243.62} {2484.48 0.00}
   FAIL the core box is 20.16 18.90 2464.32 2468.34, frozen 20.16 18.90 2463.36 2468.34
   Error: check_floorplan.tcl, 347 2 floorplan checks failed

and on run 16's placed database it passes::

   utilization: 56.3% of the L core (994291 um2 cells, 1504310 um2 macros, 4440194 um2 core)
   check_floorplan: outline, notch, utilization, macros, halos, pins, layers and scan clean

=====================  ===========================  ===========================
                       before                       after
=====================  ===========================  ===========================
outline source         synthesized area, each run   fixed coordinates
die of run 16          2483.52 x 2487.24 um         2483.52 x 2487.24 um
check on the outline   six-sided L, notch near      exact corners and core box
                       the middle, under 2.6 mm
=====================  ===========================  ===========================

The same check also read routed wires only up to the first via of each net,
since its loop stopped at opcode 7 (a via) rather than at the decoder's end.
It now runs to ``dbWireDecoder_END_DECODE``. On the placed database that CI
reads there are no wires, so CI results do not change.
