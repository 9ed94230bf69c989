Routing of the current netlist
==============================

The layout of the earlier run record "Routing" came from a netlist synthesized
before the last three RTL fixes. This run takes the RTL and constraints of
commit db6c4e4 (unchanged through c810679) and the stage scripts of c810679 on
a clean clone, through ``make gds`` with 8 threads, and skips the timing repair
at global route (``GRT_REPAIR=0``), which had run for over half an hour on the
earlier netlist without finishing. It took 18 min 43 s from the placed
database.

=====================================  ======================
figure                                 value
=====================================  ======================
after the tree, setup / hold           0.000 / +0.030 ns
global route overflow                  0
at global route, setup WNS / TNS       -2.427 / -17.26 ns
at global route, hold                  -0.703 ns
antenna violations after repair        0 (4 diodes)
router violations                      0
signal wire                            3,507,179 um
=====================================  ======================

Setup and hold are worse at global route than after the tree by more than
they were on the earlier netlist (-0.588 ns). The paths have not been read
yet, and no repair was run on this database, so the layout is not a candidate
for sign-off. The routed database, the GDS (88 MB) and the netlist stay in the
build folder; none of them has been through the project's sign-off run, DRC or
LVS. The layout picture in this folder is drawn from this database.
