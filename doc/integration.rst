============================
Karajo-ACQ integration notes
============================

Karajo-ACQ is one flat hard block, ``karajo_acq``, on an L-shaped outline
whose northeast quarter is left to the L5 front end's ADC and synthesizer. It
takes samples from both front ends on their own clocks, is configured and
read over the chip's register ring, and sends accepted cells as 32-bit reports
on a valid/ready link. The chip clock controller can stop each of its four
functional clocks through a request and acknowledge. These notes give what the
chip needs to place, feed, clock and test the block.

Every figure comes from run 55, the layout of release 1.4, the main line with
the repairs of faults D1 to D19, E6 and E8 of the design review and an
antenna diode at every SRAM pin (runs table and record "Antennas at the SRAM
pins"). The commands in each section give the
figures again.

Outline
=======

The die is a rectilinear polygon, with its origin at the lower left corner:

===================  =====================================================
item                 coordinates (um)
===================  =====================================================
bounding box         2483.52 by 2487.24
corners              (0, 0), (0, 2487.24), (1241.76, 2487.24),
                     (1241.76, 1243.62), (2483.52, 1243.62), (2483.52, 0)
notch                from (1241.76, 1243.62) to (2483.52, 2487.24)
===================  =====================================================

The floorplan draws the die as this polygon, so no row, cell, wire, pin or
supply strap of the block can lie in the notch. The outline is fixed with the
RTL, and the sign-off configuration holds the die area to it.

Pins
====

Pins on the south edge and on the horizontal edge of the notch are on Metal2,
and pins on the west and east edges and on the vertical edge of the notch are
on Metal3. Each is 0.30 by 1.00 um, centred on a track and lying just inside
the die. The positions run along the edge (x on horizontal edges, y on
vertical ones):

==================  ==========================================  ===========  =======  =================
interface           ports                                       edge         layer    along the edge
==================  ==========================================  ===========  =======  =================
L1 front end        ``l1_clk``, ``l1_i[1:0]``, ``l1_q[1:0]``,   west         Metal3   y 1581.72 to
                    ``l1_rst_n``                                                      1631.70
L5 samples          ``l5_i[1:0]``, ``l5_q[1:0]``                notch,       Metal3   y 1273.44 to
                                                                x = 1241.76           1303.68
L5 clock, reset     ``l5_clk``, ``l5_rst_n``                    notch,       Metal2   x 1272.00 and
                                                                y = 1243.62           1281.60
register ring       ``ring_clk``, ``ring_in[7:0]``,             south        Metal2   x 765.60 to
                    ``ring_in_valid``, ``ring_out[7:0]``,                             917.76
                    ``ring_out_valid``, ``ring_rst_n``
core clock          ``core_clk``, ``core_rst_n``                south        Metal2   x 925.92 and
                                                                                      933.60
scan                ``scan_clk``, ``scan_en``,                  south        Metal2   x 941.76 to
                    ``scan_in[7:0]``, ``scan_mode``,                                  1085.76
                    ``scan_out[7:0]``
reports             ``rpt_data[31:0]``, ``rpt_ready``,          east         Metal3   y 1046.64 to
                    ``rpt_valid``                                                     1102.08
stop handshakes     ``stop_X_ack``, ``stop_X_req`` for core,    east         Metal3   y 1103.76 to
                    l1, l5, ring                                                      1115.52
==================  ==========================================  ===========  =======  =================

Within a group the ports follow in name order, with the bits of a bus from 0
upward. The pitch is 10 um on the west edge and the notch, 8 um on the south
edge and 1.68 um on the east edge. ``scripts/pin_table.tcl`` reads the outline
and every pin from the routed database and prints one line for each pin and a
summary for each group. We ran it on the release build with::

   DB=build/flow/final.odb openroad -exit -no_init -threads 1 scripts/pin_table.tcl

Supply
======

The block's supply pins are its TopMetal1 straps, 3.6 um wide and upright, 32
for VDD and 33 for VSS, alternating at 37.8 um. VDD and VSS each repeat every
75.6 um. They start at y = 18.68 um and end about 18 um below the top of the
die in the west leg and just below the notch in the east leg. The SRAMs are
fed from Metal5 straps over each macro, tied to the TopMetal1 straps.

The chip grid must land on these straps from TopMetal2 straps that run across
them every 151.2 um, starting at y = 75.6 um, with a via stack at every
crossing. That makes 384 feed points on VDD and 392 on VSS.
``scripts/power_sources.tcl`` writes them from the power-grid stage into
``signoff/karajo_acq.sources.toml``, and the IR-drop check of run 55 was fed
at exactly those 776 points. It gave a static drop of 0.024% (0.286 mV) on VSS
and 0.019% (0.232 mV) on VDD against the specification's 3%. The figure holds only with this
feed: a chip grid with wider TopMetal2 spacing, or one that lands on fewer
straps, raises it. The chip's own drop up to the feed points comes on top of
the block's, so the chip's share of the drop limit must leave the block its
3% on each rail.

Port budgets
============

These are the specification's budgets. Input delays and output budgets count
from the mean arrival of the port's clock at its port registers, the minimum
input delay is 0, every input is driven by an ``sg13g2_buf_4`` and every
output is loaded with 20 fF.

==================  ===========================================  ============  ===========  ============
interface           ports                                        clock         input delay  output budget
==================  ===========================================  ============  ===========  ============
L1 front end        ``l1_i``, ``l1_q``                           ``l1_clk``    30 ns
L5 front end        ``l5_i``, ``l5_q``                           ``l5_clk``    17 ns
register ring       ``ring_in``, ``ring_in_valid``,              ``ring_clk``  18 ns        18 ns
                    ``ring_out``, ``ring_out_valid``
reports             ``rpt_ready`` in, ``rpt_data``,              ``core_clk``  3.8 ns       3.8 ns
                    ``rpt_valid`` out
stop handshakes     ``stop_X_req`` in, ``stop_X_ack`` out        own clock     3.8 ns       3.8 ns
scan, mode shift    every port                                   ``scan_clk``  10 ns        10 ns
==================  ===========================================  ============  ===========  ============

An output budget of 18 ns means the output must be valid 18 ns before the next
edge at the receiver. The L5 budget assumes that the front end in the notch
drives the pins directly. The resets are asynchronous, and only their arrival
at the synchronizers is bounded, to one period of their own clock.

Clocks
======

The four functional clocks are asynchronous to each other and need no phase
relation at the chip. Each enters through a clock mux at the root of its tree,
which selects ``scan_clk`` while ``scan_mode`` is high. Setup uncertainty is 3%
of the period and hold uncertainty 50 ps.

The chip's clock trees must allow for the block's insertion delays. The clock
report of run 55 (``scripts/clock_report.tcl`` on the final layout, slow
corner, the parasitics that sign-off extracted) gives:

=============  ==========  =================  ===============  ==========================
clock          period      insertion, port    skew             limits (insertion, skew)
                           to flops
=============  ==========  =================  ===============  ==========================
``core_clk``   8.333 ns    2.503 ns           0.454 ns         3.0 ns, 0.6 ns
``l1_clk``     61.095 ns   2.005 ns           0.191 ns         2.7 ns, 0.8 ns
``l5_clk``     48.876 ns   2.226 ns           0.223 ns         2.7 ns, 0.8 ns
``ring_clk``   40.0 ns     2.086 ns           0.209 ns         2.7 ns, 0.8 ns
``scan_clk``   40.0 ns     2.668 ns           0.497 ns         2.7 ns, 0.8 ns, over all trees
=============  ==========  =================  ===============  ==========================

Timing of both modes met at every corner in run 55 with these trees: the
worst setup slack was +0.289 ns (func, slow) and the worst hold slack +0.038
ns (func, fast; shift also +0.038 ns).

Stops and restarts
==================

Each functional clock can be stopped by the chip clock controller through
``stop_X_req`` and ``stop_X_ack``, which are synchronous to clock X. The
Karajo-ACQ interface specification, section "Stop handshake", gives the four
steps. In short, the controller raises the request and keeps the clock
running until the acknowledge is high, may then stop the clock for any time
(and more than once while the request stays high), restarts it and lowers
the request. The domain takes data again at the second
rising edge after it sees the request low.

=============  ======================  ================================
clock          acknowledge at most     data taken again after restart
=============  ======================  ================================
``core_clk``   2 cycles                within 4 cycles
``l1_clk``     34 cycles               within 4 cycles
``l5_clk``     18 cycles               within 4 cycles
``ring_clk``   2 cycles                within 4 cycles
=============  ======================  ================================

The four cycles count from the first rising edge after the restart, with the
request lowered right after that edge. The controller must also observe these
rules:

* ``core_clk`` keeps running after an acquisition until ``BUSY`` reads low,
  because the last status copies reach the ring domain only then (about 12
  ``ring_clk`` cycles). ``BUSY`` does not wait for the report queue, so the
  controller waits for ``rpt_valid`` low as well before it stops ``core_clk``
  or resets the core.
* The ring master sends nothing while the ring domain is stopped or in reset.
* A stop must neither cut a clock pulse short nor add a short one at the
  restart. The restart test only ever stops a clock after a falling edge.
* A front-end clock stopped during a capture flags that capture, which is then
  replayed but makes no test update. The code phase of every satellite moves by
  the length of the stop, and the stop counts in ``L1_MONITOR`` and
  ``L5_MONITOR`` record it.

The restart test stops each clock 50 times at random phases, and its results on
the RTL and both netlists are in the Karajo-ACQ restart test results.

Resets
======

Each domain has its own active-low reset, which asserts asynchronously and
releases through a two-stage synchronizer on the domain's own clock. The
effect of each reset on both sides of every crossing is in the interface
specification, section "Resets".

================  =============  ==============
reset             released on    minimum length
================  =============  ==============
``core_rst_n``    ``core_clk``   125 ns
``l1_rst_n``      ``l1_clk``     125 ns
``l5_rst_n``      ``l5_clk``     125 ns
``ring_rst_n``    ``ring_clk``   125 ns
================  =============  ==============

The specification sets every minimum at 125 ns, two periods of ``l1_clk``,
the slowest functional clock. No port accepts a transfer while the logic
behind it is in reset. After a release the L1 and L5 domains take the sample
at the third rising edge of their clock, the ring takes a frame from its
third edge, and the core acts from the fifth rising edge of ``core_clk``.

The order is free: the four resets may be asserted and released in any order
and at any time against each other, and a reset may arrive while any clock is
stopped. Each side of a crossing stays idle until both sides have cleared, and
a request to a domain that is still in reset (for example a start while the
core is held in reset with its clock stopped) takes effect when that domain
leaves reset.

The bench runs ``reset_each`` and ``reset_cross`` test the resets alone, at
their minimum length, all together, with stopped clocks and over the cycles of
a crossing.

Scan
====

The block has eight scan chains. Chains never cross domains, so there are no
lockup latches, and each chain shifts on the tree of its own domain, which
carries ``scan_clk`` in shift. The lengths are from the scan shift simulation
of the routed netlist of run 55 (``bash scripts/scan_flush.sh
build/flow/final.v``, all chains passed, 1,591 cycles):

=====  =====================================  ======  ======
chain  ports                                  domain  flops
=====  =====================================  ======  ======
0      ``scan_in[0]``, ``scan_out[0]``        core    1,527
1      ``scan_in[1]``, ``scan_out[1]``        core    1,527
2      ``scan_in[2]``, ``scan_out[2]``        core    1,527
3      ``scan_in[3]``, ``scan_out[3]``        core    1,527
4      ``scan_in[4]``, ``scan_out[4]``        core    1,524
5      ``scan_in[5]``, ``scan_out[5]``        l1      494
6      ``scan_in[6]``, ``scan_out[6]``        l5      633
7      ``scan_in[7]``, ``scan_out[7]``        ring    923
=====  =====================================  ======  ======

The chains hold 9,682 flops in all. They are stitched by placement, so their
order comes from the routed netlist, and the flush script traces it.

``scan_mode`` high selects ``scan_clk`` on all four trees and holds every reset
release stage released, so the reset inputs cannot clear a region while the
chains shift. ``scan_en`` high makes every scan flop shift and opens every
clock gate. Each ``scan_out`` is the last flop of its chain gated with
``scan_mode``, so it stays low in functional use. For shifting, the tester
holds ``scan_mode`` and ``scan_en`` high and the four functional clocks low,
and runs ``scan_clk`` at up to 25 MHz with the 10 ns port budgets. In
functional use ``scan_mode``, ``scan_en`` and ``scan_clk`` are held low.
Only shift is timed and simulated. A capture cycle, at-speed test and the SRAM
test ports (tied off inside the block) are not.

Power
=====

Run 55 gave 15.74 mW at the typical corner, 6.11 mW of it in the clock
network, on the activity of the workload run (a whole acquisition of both bands, simulated on the routed netlist, with
activity on every pin). The bench stops ``core_clk`` while the core is idle
between captures, as the clock controller would, so the figure is an average
over such a run and not the power of continuous correlation.

The L5 front end beside the notch
=================================

The notch holds the L5 front end's ADC and synthesizer. The L5 pins are near
the inner corner of the notch, the samples within 60 um above it on the
vertical edge and the clock and reset within 40 um east of it on the
horizontal edge. The 17 ns input delay assumes that the front end drives
them over that short distance. The L5 capture buffers and their logic lie in
the capture leg between the west edge and the notch. ``l5_clk`` is stopped
while the front end is off, through the same handshake as the other clocks.

Views
=====

``make views`` writes the hand-off views from the final database into
``build/flow/views/``, each timing view in a session of its own, and
``make views-check`` reads every one of them back in a fresh session and
fails on any miss (run record "Hand-off views of run 16, each read back";
run 55 wrote and read them back again):

=====================================  =====================================================
file                                   contents
=====================================  =====================================================
``karajo_acq.gds``                     layout, streamed by KLayout with the kit's cell and
                                       SRAM layouts; the boundary is the L
``karajo_acq.v``                       netlist of the routed layout, the one sign-off proves
                                       equal to the RTL
``karajo_acq.lef``                     abstract: an L overlap shape, obstructions over the L
                                       on Metal1 to TopMetal1 only, signal pins on their
                                       edges, VDD and VSS on the TopMetal1 straps
``karajo_acq_{slow,typ,fast}.spef``    parasitics from the kit's extraction rules, capacitance
                                       1.12, 1.0 and 0.88 times nominal
``karajo_acq_{func,shift}.sdc``        constraints of each mode as the timer read them, with
                                       no ``source`` of a tool's file
``karajo_acq_{slow,typ,fast}.lib``     timing model in func, one corner a session, without
                                       the ports' driving cells and without OCV derates
=====================================  =====================================================

The timing models have one clock-to-output table, taken on the late path, so
an output's early arrival reads up to 0.22 ns later than it is (0.41 ns with
derates). A neighbour that checks hold against these outputs must use the
SPEF and netlist, or allow that margin. The scan ports carry no arcs.

Sign-off
========

Run 55, the layout of release 1.4, ended in ``SIGNOFF PASS`` in ``make
signoff`` with ``signoff run --release``. The clock report, the scan shift
simulation, the floorplan check, the supply feed points, the read-back of
every view, the four-state run and the strict antenna check of the GDS
passed on it. That check runs the kit's antenna deck with the SRAMs' own
wire and gates counted, which sign-off does not see, and every SRAM pin
carries a diode for it. The project's own goal of
0.15 ns of room under every clock limit is missed (README, Open items).

DRC does not check density, the clock trunks have no wide rule, and the
abstract and timing views were not used in a chip-level run. Every fault of
the design review is mended in 1.4, and the interface specification
describes it.
