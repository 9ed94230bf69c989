Runs
====

Each run that decided something has a record beside this table. Setup is at
the slow corner and hold at the worse corner, in ns. Stages before the tree
use ideal clocks and later ones the propagated trees. Routed figures marked
"sign-off" are from ``signoff run`` on the extracted layout, the others are
global-route estimates. Cells count no fill.

===  ====================  =====  ========  ========  ========  ========  ===  ===============
run  record                stage  WNS       TNS       hold      overflow  DRC  cell area (um2)
===  ====================  =====  ========  ========  ========  ========  ===  ===============
1    01_early_constraints  place  -3.205    -15.202   -0.540    \-        \-   1,155,916
2    01_early_constraints  place  -0.747    -1.522    -0.524    \-        \-   886,249
3    02_tie_cells          place  -0.747    -1.522    -0.524    \-        \-   886,249
4    03_clock_trees        cts    0.000     0.000     +0.030    \-        \-   \-
5    03_clock_trees        cts    -0.011    -0.011    +0.030    \-        \-   \-
6    04_route              grt    -2.372    -30.203   -0.688    0         \-   \-
7    04_route              grt    -0.588    -3.436    -0.753    0         \-   786,085
8    04_route              route  -0.527    -3.543    -0.743    0         0    786,085
9    05_sizing             place  -0.211    -0.756    -0.542    \-        \-   990,955
10   07_route_current      route  -2.427    -17.26    -0.703    0         0    \-
11   08_first_signoff      route  -3.151 s  -43.35 s  -0.523 s  0         260  1,101,156
12   09_routed_repair      grt    -1.879    -14.603   +0.028    0         \-   \-
13   09_routed_repair      route  -0.102 s  -0.132 s  -0.071 s  0         0    1,113,076
14   09_routed_repair      grt    -0.003    \-        \-        \-        \-   \-
15   09_routed_repair      grt    stopped   \-        \-        \-        \-   \-
16   10_signoff_pass       route  +0.112 s  0.000 s   +0.013 s  0         0    1,113,147
17   10_signoff_pass       route  0.000     0.000     +0.123    0         \-   \-
18   18_electrical         eco    -0.138 s  -0.516 s  +0.048 s  0         0    \-
19   18_electrical         eco    -0.138 s  -0.516 s  +0.048 s  0         0    \-
20   19_release            eco    +0.020 s  0.000 s   +0.038 s  0         0    1,213,904
21   20_eco_rounds         eco    +0.120 s  0.000 s   -0.091 s  0         0    1,219,872
22   20_eco_rounds         eco    +0.080 s  0.000 s   +0.070 s  0         0    1,215,450
23   21_release_1_0        eco    +0.080 s  0.000 s   +0.070 s  0         0    1,215,450
24   22_eco_1_1_layout     eco    -0.146 s  -0.538 s  +0.064 s  0         \-   \-
25   22_eco_1_1_layout     eco    +0.089 s  0.000 s   +0.063 s  0         \-   \-
26   23_eco_1_1_signoff    eco    +0.088 s  0.000 s   +0.063 s  0         0    1,239,426
27   23_eco_1_1_signoff    eco    +0.088 s  0.000 s   +0.063 s  0         0    1,239,426
28   24_release_1_1        eco    +0.088 s  0.000 s   +0.063 s  0         0    1,239,426
29   26_clock_hold_power   grt    0.000     0.000     +0.158    0         \-   \-
30   26_clock_hold_power   grt    0.000     0.000     +0.053    0         \-   \-
31   26_clock_hold_power   cts    0.000     0.000     +0.031    \-        \-   \-
32   26_clock_hold_power   cts    0.000     0.000     +0.031    \-        \-   \-
33   26_clock_hold_power   cts    0.000     0.000     +0.031    \-        \-   \-
34   26_clock_hold_power   cts    0.000     0.000     +0.030    \-        \-   \-
35   27_candidate_1_2      eco    +0.060 s  0.000 s   +0.036 s  0         0    1,077,400
36   27_candidate_1_2      eco    \-        \-        \-        \-        \-   \-
37   27_candidate_1_2      grt    0.000     0.000     +0.044    0         \-   \-
38   28_defect_repairs     eco    +0.135 s  0.000 s   +0.008 s  0         0    1,077,126
39   28_defect_repairs     eco    +0.170 s  0.000 s   +0.013 s  0         0    1,081,215
40   29_arming_repairs     place  \-        \-        \-        \-        \-   \-
41   29_arming_repairs     grt    -0.514    -3.453    +0.049    \-        \-   \-
42   29_arming_repairs     grt    -0.428    -2.884    +0.049    \-        \-   \-
43   29_arming_repairs     grt    stopped   \-        \-        \-        \-   \-
44   29_arming_repairs     grt    +0.236    0.000     -0.008    \-        \-   \-
44   29_arming_repairs     eco    +0.106    0.000     +0.050    0         0    \-
45   30_second_repairs     eco    +0.105 s  0.000 s   -0.051 s  0         \-   \-
46   30_second_repairs     grt    stopped   \-        \-        \-        \-   \-
47   30_second_repairs     grt    +0.274    0.000     +0.038    0         \-   \-
47   30_second_repairs     eco    +0.102 s  0.000 s   -0.005 s  0         \-   1,100,400
48   31_every_repair       grt    +0.300    0.000     +0.051    0         \-   \-
48   31_every_repair       eco    +0.327 s  0.000 s   -0.000 s  0         \-   1,103,961
49   31_every_repair       eco    +0.327 s  0.000 s   +0.033 s  0         0    1,104,021
50   31_every_repair       eco    +0.326 s  0.000 s   +0.050 s  0         0    1,104,151
51   32_reset_requests     eco    -0.002 s  -0.002 s  +0.032 s  0         \-   1,105,675
52   32_reset_requests     eco    +0.227 s  0.000 s   +0.040 s  0         \-   1,105,298
53   32_reset_requests     eco    +0.258 s  0.000 s   +0.056 s  0         0    1,105,447
54   33_sram_antennas      eco    \-        \-        \-        0         \-   1,105,447
55   33_sram_antennas      eco    +0.289 s  0.000 s   +0.038 s  0         0    1,124,220
===  ====================  =====  ========  ========  ========  ========  ===  ===============

Runs 1 to 6 are on earlier netlists, as the RTL changed between them; the cell
area is the synthesized area without ABC's buffers, as the floorplan reads it.
Run 6 was stopped in its repair (``scan_en`` unbuffered), run 7 in its hold
repair after 23 minutes, and run 8 is run 7's tree routed without the repair
at global route.

Run 9 is the CI run of commit db6c4e4 (24 lanes, the current RTL) through
detailed placement; its area is the placed cell area with repair buffers and
ties. Run 10 is the same netlist routed without repair at global route;
its timing is the global-route estimate.

Run 11 is the sign-off run on run 10's layout ("s" marks sign-off figures;
its DRC count is of NW.b1 markers). Runs 12 to 17 are described in the
records named; run 16 is the layout of commit 3e45a2a, the one that the
README's status table gives, and run 17 (commit 5a397ba, routed, judged only
at global route) was not signed off. ``signoff.csv`` is written by
``signoff run --record`` in the release run (run 20).
The record "Clock budget on the sign-off parasitics" measures run 16's trees
again, on the parasitics that sign-off extracted from its layout.

Run 18 is ``make gds`` of the flow of commit 9f88017 on the RTL with the L5
pairing fix (9c1516f): frozen outline, wire RC fitted to extraction, the
clock trees of the record "Clock trees by design" with a wide rule on the
trunks, port buffers and the ECO stage in the build; its sign-off figures
are from ``signoff run --only electrical,slack,clocks,antenna``. Run 19 is
the ECO stage of commit 9784deb again on run 18's routed database, with
``--only electrical,slack,antenna``. Run 20 is the release run, ``make
signoff`` in a fresh clone with an empty ``build/`` (record "Release run").
Stage "eco" means the routed layout after the ECO stage.

Runs 21 and 22 are ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in one
fresh clone: synthesis to detailed route at 2b0497b with an empty
``build/``, and the ECO stage in two rounds and everything after it at the
commits that the record "ECO rounds and tree balance on extracted
parasitics" names. ``route.odb`` came out byte for byte as in run 20.

Run 23 is the release run of 1.0 (record "Release 1.0 from one clean run"):
``make signoff THREADS=8`` in a fresh clone of b9a2de4 with an empty
``build/``, and ``signoff run --release`` on the same build. Its figures are
equal to run 22's. ``signoff.csv`` is still the file that run 22 wrote, and
run 23's ``record`` item held all 35 figures to it.

Runs 24 and 25 are the first layouts of ECO 1.1 on a copy of run 23's final
database, with the RTL patch of f07b641 (record "ECO 1.1 layout on the 1.0
final database"); their figures are from ``signoff run
signoff/karajo_acq_eco.toml --only frozen,equiv,electrical,slack,clocks``, and
neither DRC nor LVS was run on them.

Run 26 lays out the current ECO patch, with the E1 gates, on a copy of run
23's final database, and run 27 is one ``make signoff`` of 1.0 and ECO 1.1 in
a fresh clone of 45c2ce3 (record "ECO 1.1 signed off from one clean run, but
for its mutants"). Their rows give the ECO layout. Run 27's 1.0 databases have
run 23's md5 sums, and its 1.0 sign-off ended in ``SIGNOFF PASS`` again. The
ECO rows of ``signoff.csv`` were recorded from run 27's ECO layout.

Run 28 is the release run of 1.1 (record "Release 1.1 from one clean run"):
``make signoff THREADS=8 ECO_THREADS=6`` in a fresh clone of a4b5a96 with an
empty ``build/``, and ``signoff run signoff/karajo_acq_eco.toml --release``
on the same build. Its row gives the ECO layout. Its 1.0 databases have run
23's md5 sums and its ECO ``final.odb`` has run 27's, and the ``record`` item
of each configuration held all 35 figures of ``signoff.csv``.

Runs 29 to 37 lay out the 1.1 RTL, now the main line, from synthesis. Run 29
is commit 668f980 through global routing with the flow of release 1.1, and
runs 30 to 34 are trials of the clock buffer sizing, the scan order and the
hold margin on run 29's placement (record "Clock and hold power"), judged at
the tree stage and, for run 30, at global routing. Run 35 is ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of 50531e0 with an
empty ``build/`` (record "Release candidate 1.2"); it failed ``signoff`` on
clock slew. Run 36 tried the trunk rule again and was stopped after the first
ECO round. Run 37 is commit 224f71c through global routing on run 29's
placement, with the fix for run 35's clock slew. ``signoff.csv`` still holds
the figures of runs 22 and 27, since run 35 is not a release.

Run 38 is ``make signoff THREADS=6`` in a fresh clone of 341a4b6, the 1.2
flow with the fix of 224f71c, as a pre-flight while the defect repairs were
written; it failed ``signoff`` on clock slew at two lane flops 430 um from
their leaf buffer. Run 39 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
of the repaired design in a fresh clone of a6b0f68, moved to 0ae2be3 before
its ECO stage (record "Defect repairs and their layout"). Its figures are in
``signoff.csv``.

Runs 40 to 43 lay out the RTL with the arming repairs (record "Arming repairs
and their layout"), each as ``make signoff THREADS=12 SIGNOFF_FLAGS="--release
--record"`` in a fresh clone. Run 40 (d44905a) was stopped in placement when
D11 was found. Run 41 (6537ef7) stopped at global routing with ODB-0373 on an
antenna diode for ``scan_en``; its row is the global-route repair before that.
Run 42 (9fd1265) was stopped after global routing on a setup miss of the
test's stage-3 path. Run 43 (5b57e01) split wires over 200 um at global
routing and was stopped in a repair that ran on one thread. Run 44 is global
routing of dcf7741 (a transition limit of 0.75 ns for repair) on run 42's tree
database.

Runs 45 to 47 are in the record "Second defect repairs and their layout".
Run 45 is ``make signoff THREADS=8`` of 0cd0edd in a fresh clone; its flow
repeated run 44's figures, and its sign-off refused ``--release`` together
with ``--record``, so the timing and electrical checks were run alone on it.
Run 46 (14e6bf2) was stopped at global routing when the fix of D17 changed
the RTL. Run 47 is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` of the
repaired RTL (d5393cc), whose ECO stage ran again at 3b25f5f after a flow
change failed there.

Runs 48 to 50 are in the record "Layout of every repair". Run 48 is ``make
gds THREADS=12`` of the RTL with the fix of D18 in a clone of 734977f, with
SRAM output buffers and the port-hold stage, from synthesis (its first
attempt at ace789e was stopped in the ECO stage and run again from
placement); its sign-off row is from ``signoff run --only`` on the checks
that give figures, and its hold of -0.000 s is -0.2 ps in shift. Run 49 is the
same build carried through the third ECO round by ``make gds`` at 4f21a56,
recorded by ``signoff run --record --only`` at 1d501e6, and signed off by
``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` at 1d501e6 on that build:
``SIGNOFF PASS``, but the clock report found ``scan_clk`` at 2.736 ns. Run 50
is ``make gds`` at a5a8c7b on the same build, whose third ECO round moves two
l5 root buffers ahead of their mux, and the release run of 1.2 on it.

Runs 51 to 53 are in the record "Requests at a core reset". Run 51 is ``make
gds THREADS=12`` of the RTL with the fix of D19 at a43ed62, from synthesis;
its row is from ``signoff run --only`` on the figure checks, which found one
setup miss, and its clock report failed ``scan_clk`` at 2.893 ns. Runs 52
and 53 ran the ECO rounds again on its routed database, at 6c59228 with the
move of a clock driver routed round an SRAM, and at 90bc22c with the
``scan_clk`` repeater into the core mux. Run 52's clock report read
``scan_clk`` at 2.702 ns, and run 53 passed it at 2.652 ns. Release 1.3 is
``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` at 51de9fc on run 53's
build.

Runs 54 and 55 are in the record "Antennas at the SRAM pins". Run 54 is
``make gds`` of cb098c6 in a fresh clone with an empty ``build/``, which
rebuilt the 1.3 layout (59,449 standard cells and the same cell area as run
53); only the strict antenna deck was run on it. Run 55 is ``make gds
THREADS=8`` at 05c42e0 from run 54's port-hold database, with a diode at
every SRAM pin, and its row is from ``signoff run --record --only`` on the
figure checks. Release 1.4 is ``make signoff THREADS=12
SIGNOFF_FLAGS=--release`` at 4888214 on run 55's build.
