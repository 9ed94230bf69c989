=====================
Karajo-ACQ block flow
=====================

Karajo-ACQ is built from RTL to GDS by the project's own Tcl stages on
OpenROAD, after synthesis in OpenROAD-flow-scripts. Each stage reads the
database of the one before from ``build/flow/`` and writes its own, and
``make`` reruns a stage only when the bytes of its inputs change.

=========  =====================  ===========================================
target     script                 result
=========  =====================  ===========================================
synth      ORFS, ``config.mk``    ``synth.v``, flat, ABC for area
floorplan  ``floorplan.tcl``      L-shaped die and core, tracks
           ``macros.tcl``         ten SRAMs by region, row halos
           ``io.tcl``             pins by interface and edge
           ``scan.tcl``           scan flops, ``scan_en`` on every SCE
           ``pdn.tcl``            power grid
place      ``place.tcl``          placement, chains, ties, repair
cts        ``cts.tcl``            clock trees, balance, timing repair
           ``port_hold.tcl``      shift hold of port paths
route      ``grt.tcl``            global route, repair, SRAM pin diodes,
                                  antennas, fill
           ``drt.tcl``            detailed route, ``route.odb``
eco        ``extract.tcl``        parasitics of ``route.odb``
           ``eco.tcl``            first round, trees, repair, ``eco1.odb``
           ``extract.tcl``        parasitics of ``eco1.odb``
           ``eco.tcl``            second round, ``eco2.odb``
           ``extract.tcl``        parasitics of ``eco2.odb``
           ``eco.tcl``            third round, ``final.odb``, DEF, netlist
gds        KLayout                ``final.gds``
views      ``views.tcl``          LEF, SPEF, SDC, Liberty by corner
=========  =====================  ===========================================

``make clock-report`` runs ``scripts/clock_report.tcl`` on the routed
database with the slow-corner parasitics that ``signoff run`` extracted from
it (``CLOCK_SPEF``, by default
``build/signoff/karajo_acq/parasitics/slow_1p08V_125C.spef``), in one session
for each mode. It builds nothing, so ``make signoff`` runs it after
``signoff run``. It fails when a tree misses its limits, or when the SPEF is
missing, older than the database or leaves a loaded driver without
parasitics. Every stage uses the slow and fast corners together, except the
ECO stage (slow, typical and fast), the clock report (slow only) and the
timing views (one corner a session).

Floorplan
=========

The outline was fixed at RTL freeze and ``floorplan.tcl`` takes it as
coordinates. The die is a square of side S without its northeast quarter,
which is left to the L5 front end. With a core margin m of about 20 um, the L
core holds the synthesized cells and macros at 52% when

   (S - 2m)^2 - (S/2)^2 = (cell area + macro area) / 0.52

and each leg must still hold its stack of four capture SRAMs with two 100 um
channels and a 40 um back gap. The frozen netlist (RTL 614baba) has 797,256
um2 of cells after ABC's buffers are removed and 1,504,310 um2 of SRAMs, so
the area gives S = 2483.2 um and the legs 2278.5 um. The side is rounded up to
whole sites (0.96 um) in x and pairs of rows (7.56 um) in y, so that the notch
corner lies on the site grid:

==============  ==============================================
die             0 0 to 2483.52 2487.24 um, 6,177,110 um2
notch           from (1241.76, 1243.62) to the northeast corner
core margins    20.16 um in x, 18.90 um in y
L core          4,440,194 um2 of rows
==============  ==============================================

``scripts/check_floorplan.tcl`` compares the die's six corners and the core
box with these figures and fails on any other outline. The L5 pairing fix
after freeze (see the plan) added a few cells to the netlist and left the
outline as it was.

The routing tracks follow the cells' own grid (0.48 um across and 0.42 um
along the rows on Metal1 to Metal5), which the platform's tracks miss.

SRAMs face their channels in pairs, with their pins on the channel side: the
L1 and L5 capture buffers against the west edge, the list buffer on the south
edge, the partial-sum buffer toward the back-end leg and the four LLR banks in
the southeast corner. No row lies within 40 um of an SRAM.

Power grid
==========

Metal1 rails follow the rows and reach TopMetal1 straps (3.6 um wide, every
75.6 um) through via stacks. The TopMetal1 straps are the block's supply pins.
The SRAMs' own supplies run upright on Metal4 over each macro, so a macro grid
crosses them with Metal5 straps (2 um every 20 um), tied to Metal4 below and
TopMetal1 above.

Placement
=========

Global placement is timing driven at a density of 0.60 with one site of
padding on each side of a cell. The scan chains are then stitched by location
(``scan_chains.tcl``): five in the core domain and one each in l1, l5 and
ring, in rows that alternate direction, none ending on a synchronizer's first
stage. ``scan_en`` and ``scan_mode`` are left free in the flow, so that repair
buffers them like any other net, although both modes hold them constant.
This first order only serves placement and repair, since the tree stage
stitches the chains again by clock leaf (see "Clock trees").

Ahead of global placement every SRAM output (448 in all) gets a
``sg13g2_buf_4`` of its own, whose input net is kept from repair, so that the
placer puts the buffer in the rows beside the macro's halo. The outputs'
limit is 64 fF at the slow corner. In run 47 they were buffered only by the
ECO stage, when the rows beside the halo were already full, and two buffers
were legalized 236 and 264 um from their pins, so that the stubs alone broke
the limit.

Every data port then gets a ``sg13g2_buf_4`` of its own beside its pin
(``buffer_ports``), and the port nets are marked ``dont_touch`` so that
timing repair cannot take the buffers out again. Sign-off wants a buffer at
each port that switches. The chains are stitched first, because a kept net
takes no new pin. The clock ports get their repeaters in the tree stage.

Every flop without a reset has its reset pin tied high, and every SRAM test
pin is tied low. ``repair_tie_fanout`` gives each pin its own tie, so the ties
are then merged in 40 um squares, eight pins to a tie, which leaves about
2,000 ties where there were 9,731.

Clock trees
===========

Each clock enters through a ``clock_mux``, and each functional tree is built
from its mux output by OpenROAD's tree builder with repeaters every 600 um
(``sg13g2_buf_8`` and ``sg13g2_buf_16``) and leaf clusters of at most eight
sinks and 100 um, without dummy loads. The cluster size is Liberty's fanout
limit of 8, which holds on clock nets too, and the builder's dummy loads broke
it (up to 24 on one buffer). Clock nets route on Metal4 and Metal5, whose
extracted resistance (0.44 ohm/um) is a fifth of the platform's Metal2
figure, so repeaters every 600 um rather than 300 um took 0.18 ns off the core
tree. Wider spacing gained nothing, because the builder buffers every branch
point anyway.

The builder and our own scripts place ``sg13g2_buf_16`` throughout, so in
release 1.1 all 1,461 leaf drivers were ``sg13g2_buf_16`` with 36 fF of load
on average, and the clock cells drew 9.47 of its 19.19 mW (run record
"Power of release 1.1 by class"). ``clock_sizing.tcl`` therefore sizes every
clock buffer for its load, right after the builder, from the leaves up. Each
``sg13g2_buf_N`` reaches the same transition at N times the load of
``sg13g2_buf_1``, so the rule is a load per unit of drive: 10 fF for a leaf
and 4 fF above the leaves, at the slow corner with the placement estimate of
the wire. Most leaves then come out as ``sg13g2_buf_4``, the heaviest as
``sg13g2_buf_8``, and the buffers
above them keep their speed while their loads lose the leaves' large input
pins. The builder's delay buffers keep their size, because their delay is
their purpose. The bounds come from the insertion delay, not the slew:
``scan_clk`` crosses the deepest tree in shift and had 23 ps left under its
2.7 ns in release 1.1. Our trials at the tree stage are in the run record
"Clock and hold power". Before the sizing, every buffer that drives only
registers is moved to the centre of its sinks when it lies more than 100 um
from it. The builder had left 32 such buffers on the lane trees up to 553 um
from their flops, across an SRAM strip from them, and in the release
candidate (run 35) the routed wire gave 17 flops up to 196 ps of clock slew at
typical, over the 150 ps limit. The SRAM clock pairs and the
fanout splits below are sized by the same rule.

The builder moves each mux to the root of its tree, 0.6 to 1.3 mm from its
port. ``clock_ports.tcl`` then puts a ``sg13g2_buf_16`` at each port and one
more every 1.5 mm to the mux, and a ``sg13g2_buf_16`` beside each mux to drive
the first buffers of the tree, because the mux itself is weak (0.32 to 0.35
ns alone at the slow corner).

The builder balances gated against ungated branches with delay buffers, and
overshoots. ``clock_balance.tcl`` first removes as many of the delay buffers
ahead of the ungated core registers as narrows the core tree's spread. It
then works round by round on the latest and earliest core register. A delay
buffer on the latest one's clock path is taken out, nearest the register
first, if the branch behind it stays clear of the earliest register; else
the clock gate of the earliest one gets a buffer at its clock input, if its
branch stays clear of the latest. Last, the l1, l5 and ring trees get one
root buffer at a time until they lie within 0.3 ns of the core tree (from
the mux). The tree is timed again after every change, since a buffer's delay
depends on its load.

These moves are judged on placement estimates, and the extracted release
layout read the core tree 0.22 ns longer from its mux and the ring tree 0.09
ns shorter. Both ECO rounds therefore balance the trees again on the
extracted parasitics (``clock_rebalance.tcl``), with targets that leave room
for the reroute: 0.45 ns of core skew, 0.35 ns of spread between the trees
and 0.65 ns of ``scan_clk`` skew, all in the script's own measure of the
latest arrival, which reads about 0.05 ns above the clock report's mean. The
test unit's tree had two leaves across an SRAM strip from their driver, on a
net of 306 fF, so its own registers lay 0.57 ns apart. A delay buffer on the
latest core register's path is taken out when that does not widen the core
range, or else the highest clock cell above the earliest register whose
branch stays clear of the latest gets a ``sg13g2_buf_8`` ahead of it. Short
trees get root buffers, as in the tree stage. In shift, the tree whose registers
see ``scan_clk`` earliest gets a buffer ahead of its mux's scan input. A move
that took out the repeater ahead of the core mux looked 0.35 ns faster in
the stage, but only because the moved mux input had no wire in the stale
extracted figure. Extracted, the mux arrival rose from 0.744 to 1.000 ns and
``scan_clk`` insertion to 2.915 ns (run 21), so the move was dropped.

The builder can also leave a tree buffer on the far side of an SRAM from its
loads. In run 51 it put one buffer of the test clock below LLR bank 3 and its
five leaves above it, and their net ran 1.9 mm round the bank for 457 um of
HPWL, which put ``scan_clk``'s latest flop at 2.893 ns. Before the balance,
each of the first two ECO rounds moves the driver of a tree net routed over
2.5 times its HPWL and over 1 mm to the median of its loads, when that spot
lies 100 um away and clear of the macros and their halos. The detour then
lies on the driver's input, whose parent already reaches past the SRAM, and
both nets are estimated from placement until the next extraction.

Read data leave an SRAM 6.56 ns after its clock at the slow corner, so each
read port is clocked ahead of the flops that take its data. The builder hangs
the SRAM clock pins on leaves of its macro tree, up to 1.1 mm away, and they
came out up to 0.4 ns late. ``sram_clocks.tcl`` moves each SRAM port's clock
pin to a pair of buffers, one at a tap and one beside the macro, fed
from the ungated tree net nearest to the macro among those that arrive
ahead of the port's flops by its lead: 0.3 ns for read ports and 0.1 ns for
write ports. A net that already drives eight loads is passed over, because
the tap would make it nine and the fanout split would then add a stage to
all of its branches.

The builder also left the roots of eight gated branches with 32 loads each,
over the fanout limit. ``clock_fanout.tcl`` splits the loads of every clock
net over eight into groups by position, each behind a buffer.

``scan_clk`` is held low in func, so the builder leaves it alone.
``scan_clock.tcl`` gives each mux a route of its own, like a functional clock:
a ``sg13g2_buf_16`` at the port and one more every 1.5 mm. Up to release 1.1
a single port buffer drove the start of all four routes, a net of about
2 mm, and each route had a second repeater halfway, so ``scan_clk`` reached
the core mux 0.2 ns after ``core_clk`` did. The shift insertion is the core
tree plus that route, and it had only 23 ps of room.

Once the trees stand, ``scan_order.tcl`` stitches the chains again, each
domain in the order of a walk down its tree: the flops of a leaf one after
the other, then the branches of each net, nearest first. In release 1.1 the
chains followed rows, and 5,637 of 9,592 hops joined flops on two different
leaves, whose skew in shift was covered by hold delay cells on the SCD pins.
In the new order about 85% of the hops stay on one leaf net and most of the
rest join leaves with a common parent. Every chain keeps its ``scan_in`` and
``scan_out`` bit and its domain, and the ``scan_out`` gate moves to the new
last flop.

The trunks have no wide rule. A rule of twice the width and spacing on
Metal4 and Metal5 was given to every clock net that runs from clock buffer to
clock buffer (562 nets) in run 18. Detailed routing was clean, but after the
ECO stage's detailed route OpenRCX left 192 drivers unannotated and 134
partly annotated, nearly all of them such trunks, whose wide segments came
out unconnected in the SPEF (``clknet_0_ring_root_clk``: the driver's
resistors and each load's resistors, with nothing between them). The same
net extracted whole from the database before the ECO stage. The rule was
taken out again, and the trunks keep the default width on Metal4 and Metal5.
The run record "Clock trees by design" has the steps and figures.

The rule was tried once more on the trees of release 1.2 (571 nets, run 36),
with the ECO stage's tree rebalance left out, so that no clock net was among
the nets that the ECO stage routes again. The trunks extracted whole from the
routed database, but after the first ECO round 136 drivers were partly
unannotated again, all of them trunks (``clknet_0_core_root_clk_regs`` among
them), although none of them had been routed again. The wide segments are
therefore lost in the ECO stage's incremental routing of other nets, not in a
reroute of the trunks, and keeping the clock nets out of it does not help.
The trunks keep the default width.

The clock report takes each register clock pin's arrival as the mean of its
early and late rise, as sign-off does. Insertion is the latest flop, skew the
latest less the earliest flop, and a tree's own insertion is counted from its
mux output. SRAM clock pins are left out of the skew, because the read ports
are clocked early on purpose, and are listed with their arrival less the mean
flop arrival of their clock. For the latest and earliest flop of every clock
the report lists each stage from the port (repeaters, mux, root buffers,
trunk, delay chain, clock gate, leaf buffers) with its wire and cell delay.

Timing repair
=============

After the trees, the constraints are read again with ``clock_tree_built`` set,
so port budgets count from the mean clock arrival. Hold is repaired first in
shift, where every flop hangs on ``scan_clk`` and paths between trees and
along the chains are timed, with port paths left out. Those are repaired in
a session of their own (``port_hold.tcl``) once the trees stand, with the
trees' reference pins and a margin of 0.1 ns, because OpenSTA takes only one
set of reference-pin delays in a session and func needs its own. A shift
budget counts from ``scan_clk``'s mean arrival at all the tester ports'
registers, so a port path can meet func hold and miss shift hold (run 47,
-4.5 ps from ``stop_l5_req``). Setup and hold are
then repaired in func at both corners, setup with a margin of 0.3 ns and hold
with 0.03 ns. Global routing reads the worst paths about 0.7 ns slower than
placement does, and its repair left weak gates driving long wires in run 41
(the test's stage-3 path, +0.12 ns here, -0.51 ns there), hence the setup
margin. The func
constraints leave the scan flops' SCD pins untimed, so the flow's own session
re-enables those arcs for hold only.

Every estimate uses wire RC per layer fitted to the kit's extraction on a
routed layout of this design (``scripts/rc_calibration.tcl`` and
``rc_calibration.py``, run record "Wire RC fitted to extraction"), scaled by
corner as sign-off extracts it (1.12 at the slow corner, 0.88 at the fast
one), in ``wire_rc.tcl``. The platform's figures read Metal5 at half its
extracted capacitance, so long nets came out light.

Routing
=======

Signals route on Metal2 to Metal5 and clocks on Metal4 and Metal5, and
TopMetal1 is left to the grid. Global routing reduces Metal2 by 65%, Metal3 by 50% and Metal4 and
Metal5 by 15%, because the cell pins crowd Metal2 and a lighter Metal2 halves
detailed routing.

The design is repaired again on routed parasitics. Hold repair runs on the
global-route parasitics written out as SPEF and read back, so that only the
nets that it changes are estimated from placement. Under incremental global
routing the same repair had not ended after 23 minutes; this way it takes
seconds. Shift hold comes first, because OpenSTA cannot replace a port delay
that already has a reference pin, and the func constraints give every port
one. Slew, capacitance and setup are repaired under incremental global
routing, since a long net that repair buffers reads far too short from
placement, with margins of 20% on slew and capacitance and 0.3 ns on setup,
because extraction reads long nets heavier than global routing does. That
repair sees a transition limit of 0.75 ns, against the kit's 2.5 ns, since the
kit's NAND3 and OAI21 come in one size and in run 42 three of them drove 230
to 450 um of wire each at 1.2 ns of slew on the test's stage-3 path, which
setup repair only buffered at the far end (-0.49 ns). Func
hold follows, then a fresh global route with every buffer in place and a last
setup round.

Both hold repairs at this stage use a margin of 0.05 ns. The SDC already
carries the 50 ps hold uncertainty and the 5% derates that sign-off applies,
so a margin only covers the difference between these parasitics and
extraction, and the ECO stage repairs whatever extraction still finds, with
the same margin. Release 1.1 used 0.2 ns in func here. At that step its worst
hold slack was -0.007 ns, yet 7,608 endpoints lay under the margin, and the
repair gave them 6,862 of the layout's 7,584 hold delay cells, most on scan
hops (run record "Power of release 1.1 by class").

Every SRAM input then gets an ``sg13g2_antennanp`` diode of its own, placed
in front of its pin just past the halo, and every gate that an SRAM output
drives (the output buffers) gets one beside it, 3,456 in all in run 55.
The macro's LEF gives each input its gate area, so ``check_antennas`` counts
the top level's wire against it, but by our reading not the macro's own wire
to that gate, which the LEF gives as up to 82 of the 200 allowed. A driver
protects a gate only from the layer on which its metal joins the gate, so a
route that climbs to Metal4 or Metal5 and comes back down leaves the lower
layers unprotected. A diode 42 um in front of the pin is joined to the gate
by the pin's own stub instead. The diodes go in after timing repair, because
the timer counts them as fanout. The ratios on the GDS, SRAM metal and gates
included, are measured by ``make antenna-strict`` (section Antennas on the
GDS).

Other antennas are then fixed with ``sg13g2_antennanp`` diodes, port nets included:
the place stage keeps them from timing repair, and ``repair_antennas`` stops
on a kept net (ODB-0373 on ``scan_en`` in run 41), so they are freed around it.
Filler cells
(``sg13g2_fill_1`` and ``sg13g2_fill_2``, no decap, whose Metal1 breaks M1.b)
are placed before detailed routing. Detailed routing runs up to 64
iterations, and a net that still breaks an antenna rule gets a diode and
another detailed route.

IR drop
=======

The chip grid lands on the block's TopMetal1 straps from its own TopMetal2
straps. We take those as horizontal straps every 151.2 um (twice the block's
strap pitch), so the IR-drop check is fed at the 384 VDD and 392 VSS points
where such a strap crosses a block strap, not along the whole strap.
``scripts/power_sources.tcl`` writes the points from the power grid stage into
``signoff/karajo_acq.sources.toml``, and ``make signoff`` fails if the grid
has moved since that file was written.

Power and area goals
====================

Release 1.2 is the 1.1 design on a new layout that spends less power, with
every limit of the specification still met. Its goals stand in the sign-off
configuration, or in ``scripts/goals.py`` where ``signoff`` has no figure,
which ``make signoff`` runs after the clock report.

=====================  ============  =============================================
goal                   bound         derivation
=====================  ============  =============================================
``power_mw``           16.3 mW       15% below the 19.19 mW of 1.1 (run 28)
``clock_power_mw``     6.9 mW        25% below the 9.25 mW of 1.0 (run 23)
``cell_area_um2``      1,239,425     below the 1,239,426 um2 of 1.1 (run 28)
hold delay cells       3,792         half of the 7,584 of 1.1 (run 28)
room in clock report   0.15 ns       under every insertion, skew, tree and
                                     spread limit that the clock report checks
=====================  ============  =============================================

Nearly all of the power is clock. In 1.1 the clock cells drew 9.47 mW and the
flops 8.63 mW, almost all of it internal power at their clock pins, so the
sizes of the clock buffers decide the first goal and the second. Hold cells
drew only 0.21 mW, so their count is a goal of its own, met by the margin and
the scan order above. The room of 0.15 ns is what the clock report must keep
for the drift between layouts of the same design. ``scripts/goals.py`` counts
the hold delay cells of ``final.v`` and reads the room from
``clock_report.rpt``. It fails on a missing file or a report that it cannot
read, and a missed goal passes only while it is listed in ``tb/pending``
under ``hold_cells`` or ``clock_room``. On the files of release 1.1 it fails
with 7,584 hold cells and 23 ps of room under the ``scan_clk`` insertion
limit.

Last repair on extracted parasitics
===================================

Global routing reads some long nets lighter than extraction does, so a few
slew and capacitance misses show only after detailed routing. The ECO stage
repairs them on the routed database and writes ``final.odb``, the DEF and the
netlist that the GDS, the views and sign-off read. ``extract.tcl`` extracts
``route.odb`` with the kit's OpenRCX rules, as sign-off does (nominal, with
the capacitance scaled by 1.12, 1.0 and 0.88 for the slow, typical and fast
corners), in a session of its own, because after ``extract_parasitics`` the
resizer stops on any estimate (``EST-0104``). ``eco.tcl`` loads all three
corners, since the SRAM input slew limit is tightest at typical, takes the
fill out, opens incremental global routing and reads those parasitics.

The stage runs three times. The first round reads the extraction of
``route.odb`` and writes ``eco1.odb``, the second reads the extraction of
``eco1.odb`` and writes ``eco2.odb``, and the third reads the extraction of
``eco2.odb`` and writes ``final.odb``. A single round left three pins over capacitance in the
release run, none of them over before it, because its reroute of 128 nets
changed their wire (``u_llr_bank1.rd_data[11]`` went from 54.4 to 62.5 fF of
wire). The session reads func, then shift, then func again. A port delay
with a reference pin cannot be replaced once it is set, so the first two are
read without the trees' reference pins, and only the last, for the timing
repair, with them.

Every net above 90% of its slew or capacitance limit on the extracted
figures (97% in the second round), and every SRAM input above 0.5 ns (its
slow limit is 0.595 ns), gets the
strongest size of its driver's kind, or a ``sg13g2_buf_16`` at the pin of a
driver that has none (a flop or an SRAM output); that buffer takes over the
routed net, so only a stub is new. ``repair_design`` is not used, because it
judges a fix on the placement estimate of the net and left the misses as
they were, and because the timer counts antenna diodes as fanout and it
split diode nets with weak buffers into met paths. A net already behind a
``sg13g2_buf_16`` is left as it is. Shift hold is then repaired with port
paths left out, and setup and hold in func, all with margins of 0.05
ns, with the routed cells locked except the ones that change. The nets whose pins changed, or that reach a cell that was
added, resized or moved, lose their wires, incremental global routing gives
only them new guides, and detailed routing follows, with up to three rounds
of antenna repair. The run record "Slew and capacitance at sign-off" has the
steps, and the DRT-1231 stop of an earlier version that ran a full global
route.

The third round (``eco_ports.tcl``) reads shift alone, with the trees'
reference pins, and repairs two kinds of miss that the first two leave. An
SRAM input above 90% of its slew limit at any corner gets a ``sg13g2_buf_4``
of its own in front of the pin, just past the halo, which takes the pin off
its long net. The first two rounds leave a net that is already behind a
``sg13g2_buf_16`` as it is, and in run 48 one such net, bit 52 of the write
data that the four LLR banks share, reached the two lower banks at 0.494 ns
at typical, against a limit of 0.476 ns. Next comes ``scan_clk`` insertion. The root buffers that
balance a short tree against the core tree in func sit behind the tree's mux,
so ``scan_clk`` passes them too, and its route to the l5 mux is the longest
(1.087 ns, against 0.70 to 0.77 ns at the other muxes in run 49). Run 49's
clock report found its latest flop at 2.736 ns, behind the six root buffers of
the l5 tree, against a limit of 2.7 ns. While the latest flop in shift lies
above the limit less the clock report's room of 0.15 ns, the first root buffer
behind that flop's mux moves ahead of the mux's functional input, where it
keeps its delay in func and ``scan_clk`` skips it. Shift hold is then
repaired on every path with a margin of 0.05 ns, which changes only the paths
that leave a tree made early in shift, and on the port paths once more with
0.1 ns. The tree balance of the first two rounds moves ``scan_clk``'s mean
arrival at the tester ports' registers, and in run 48 the 0.12 ns that the
port-hold stage had left on the path from ``stop_l5_req`` came out 0.2 ps
short. This session read that path 0.05 ns better than sign-off did, hence
the larger margin there.

In run 22, extraction took about a minute, the first round 24 minutes and
the second 12, with eight threads.

GDS and views
=============

KLayout streams the final DEF with the cell and SRAM layouts. Its technology
file is written with absolute LEF paths, because KLayout reads them relative
to the DEF otherwise and drops the vias with only a warning. Pins are on the
kit's pin datatype (2), with their labels on the text datatype (25).

``make views`` writes the LEF abstract, the SPEF from the kit's extraction
rules, the constraints of both modes and one Liberty view per corner, each in
a session of its own, with the ports' driving cells taken off.

Antennas on the GDS
===================

``make antenna-strict`` runs the kit's KLayout antenna deck on
``final.gds``, which holds the SRAM layouts, so the macros' own wires and
gates count. ``scripts/antenna_strict.sh`` writes a copy of the deck into
``build/`` with three edits. The kit's deck lets a junction (a driver or a
diode) protect every layer of a net once any metal joins it to the gate, so a
driver that only Metal5 reaches also clears the Metal2 below. The copy
counts each layer's metal unless a junction of more than 0.16 um2 is joined
on that layer or below it, and never applies the higher ratio that a diode
allows. ``scripts/antenna_strict.py`` then lists every gate over a rule with
the instance that holds it, and fails on any gate over its rule or on an
item that it cannot read. ``make signoff`` runs it alongside its other
steps, on two threads, and on run 55 it took about 20 minutes.

ECO 1.1
=======

Release 1.1 fixes the L5 pairing (the design review, "Review of the pairing
fix", P1 to P4, and "Review of release 1.1", E1). It was built as an ECO on
the 1.0 layout, with the changed logic copied into the 1.0 final database and
its RTL and bench changes kept as patches. Those changes are now in ``rtl/``
and ``tb/``, so the stages above build the 1.1 RTL from synthesis and
``signoff/karajo_acq.toml`` judges it. ``make signoff`` in a clone of commit
a4b5a96 (tag ``v1.1``) rebuilds 1.0 and the ECO layout of 1.1 on it (run
records "ECO 1.1 layout on the 1.0 final database" and "Release 1.1 from one
clean run").
