Runs
====

Each run that decided something has a record beside this table. Setup is at
the slow corner and hold at the worse corner, in ns. Stages before the tree
use ideal clocks and later ones the propagated trees; the routed figures are
on global-route parasitics, since no extraction has been timed yet. Cells
count no fill.

=====  ====================  =====  ========  =========  =======  ========  ===  ===============
run    record                stage  WNS       TNS        hold     overflow  DRC  cell area (um2)
=====  ====================  =====  ========  =========  =======  ========  ===  ===============
1      01_early_constraints  place  -3.205    -15.202    -0.540   \-        \-   1,155,916
2      01_early_constraints  place  -0.747    -1.522     -0.524   \-        \-   886,249
3      02_tie_cells          place  -0.747    -1.522     -0.524   \-        \-   886,249
4      03_clock_trees        cts    0.000     0.000      +0.030   \-        \-   \-
5      03_clock_trees        cts    -0.011    -0.011     +0.030   \-        \-   \-
6      04_route              grt    -2.372    -30.203    -0.688   0         \-   \-
7      04_route              grt    -0.588    -3.436     -0.753   0         \-   786,085
8      04_route              route  -0.527    -3.543     -0.743   0         0    786,085
9      05_sizing             place  -0.211    -0.756     -0.542   \-        \-   990,955
10     07_route_current      route  -2.427    -17.26     -0.703   0         0    \-
=====  ====================  =====  ========  =========  =======  ========  ===  ===============

Runs 1 to 6 are on earlier netlists, as the RTL changed between them; the cell
area is the synthesized area without ABC's buffers, as the floorplan reads it.
Run 6 was stopped in its repair (``scan_en`` unbuffered), run 7 in its hold
repair after 23 minutes, and run 8 is run 7's tree routed without the repair
at global route.

Run 9 is the CI run of commit db6c4e4 (24 lanes, the current RTL) through
detailed placement; its area is the placed cell area with repair buffers and
ties. Run 10 is the same netlist routed without repair at global route;
its timing is the global-route estimate.
