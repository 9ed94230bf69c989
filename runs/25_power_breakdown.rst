Power of release 1.1 by class
=============================

Release 1.1 draws 19.19 mW in ``signoff run`` (typical corner, workload
activity), of which 9.47 mW is in the clock network and 8.63 mW in the flops.
Before changing anything we split that figure by cell class and by clock,
measured what the clock buffers drive, traced every hold delay cell to the
paths that it pads, and read the workload's activity per register. Nothing
was built or changed, and ``signoff`` was not run again.

Every figure comes from run 28's files (the ECO layout of 1.1 made by
``make signoff`` of a4b5a96). These are the per-instance power table of
sign-off, its typical and slow parasitics, its hold slack and clock arrival
at every endpoint and register for both modes and all three corners, the
workload activity, the ECO ``final.odb``, the earlier stage databases of the
1.0 build, and the stage logs. A short OpenROAD script wrote the connectivity,
placement and net boxes of ``final.odb`` and the names of the hold cells in
``cts.odb``, ``grt.odb`` and ``final.odb`` of 1.0, and three Python scripts
made the tables below. The scripts were run outside the repository and are not
committed.

Power by class and clock
------------------------

The instance table adds up to 19.1893 mW, which equals the sign-off figure
to 0.0001 mW. Its clock, flop and combinational subtotals (9.4706, 8.6297 and
1.0711 mW) also match sign-off's groups. Figures in mW:

==========================  ======  ========  =========  =======  ======
class                       cells   internal  switching  leakage  total
==========================  ======  ========  =========  =======  ======
port repeaters              4       0.015     0.025      0.000    0.040
clock muxes                 4       0.003     0.002      0.000    0.005
mux drivers                 4       0.015     0.011      0.000    0.025
``scan_clk`` routes         5       0.000     0.000      0.000    0.000
tree buffers above leaves   396     1.436     1.263      0.001    2.700
delay chains                28      0.136     0.054      0.000    0.190
balance buffers             29      0.043     0.011      0.000    0.054
clock gates                 22      0.018     0.006      0.000    0.023
leaf drivers                1,461   4.147     1.585      0.002    5.734
ECO leaf buffers            24      0.080     0.051      0.000    0.131
SRAM clock pairs            32      0.155     0.114      0.000    0.269
fanout splits               66      0.109     0.192      0.000    0.301
flops                       9,616   8.486     0.137      0.007    8.630
hold delay cells            7,584   0.168     0.043      0.003    0.214
other logic                 43,858  0.286     0.565      0.005    0.857
SRAMs                       10      0.013     0.001      0.004    0.018
ties                        1,824   0.000     0.000      0.000    0.000
total                       65,165  15.108    4.060      0.022    19.189
==========================  ======  ========  =========  =======  ======

The SRAM figure rests on the typical-only macro model of sign-off and is an
estimate. By clock, the clock cells and the flops that they drive take:

============  ===========  ===========  =====  ==========
clock         clock cells  clock (mW)   flops  flops (mW)
============  ===========  ===========  =====  ==========
``core_clk``  1,677        7.613        7,592  6.857
``l1_clk``    101          0.347        489    0.325
``l5_clk``    121          0.580        630    0.513
``ring_clk``  171          0.931        905    0.934
``scan_clk``  5            0.000        \-     \-
============  ===========  ===========  =====  ==========

Almost all flop power is internal power, most of it at the clock pin, so the
clock network and the flops' internal power make 17.96 of the 19.19 mW.

Clock cell sizes
----------------

Every clock buffer of the trees is a ``sg13g2_buf_16`` (the builder's list
and our own scripts), except the 29 balance buffers (``sg13g2_buf_8``). We
took each cell's load as its net's capacitance in the slow SPEF plus the slow
Liberty pin capacitance of its loads, and the size that it needs as the
smallest ``sg13g2_buf_N`` whose output transition stays within 0.16 ns at
that load (23.4 fF times N).

====================  ====  ======  =========  ==========  =========  ==========================
role                  size  cells   fanout     load (fF),  oversized  size enough
                                    (mean)     mean, max
====================  ====  ======  =========  ==========  =========  ==========================
leaf drivers          16    1,461   6.5        36, 177     1,461      2 for 1,159, 1 for 194,
                                                                      4 for 79, 8 for 29
tree buffers          16    396     3.4        89, 388     371        4 for 244, 8 for 86,
                                                                      2 for 38, 1 for 3
fanout splits         16    66      7.8        177, 279    45         8 for 44, 4 for 1
SRAM clock pairs      16    32      1.0        74, 223     28         1 for 16, 8 for 7
delay chains          16    28      1.5        37, 145     28         1 for 14, 2 for 8
balance buffers       8     29      1.0        12, 19      29         1 for all
ECO leaf buffers      16    24      6.1        65, 116     24         4 for 12
mux drivers           16    4       1.8        75, 160     4
port repeaters        16    4       1.8        155, 231    2
``scan_clk`` routes   16    5       1.6        175, 290    3
====================  ====  ======  =========  ==========  =========  ==========================

So 1,995 of the 2,049 clock buffers are larger than their load needs, and
they carry 8.94 mW. The tree is 15 stages deep from the port, with its leaves
at stages 4 to 14 and most of them at 10 to 13. Of the 1,505 buffers that
drive registers, gates or SRAM pins directly, 1,379 drive at most 46.8 fF,
which a ``sg13g2_buf_2`` drives within 0.16 ns. Note that the trees were
balanced and the insertion targets met with these sizes, so a smaller buffer
means a slower edge, more delay and another balance. We did not estimate the
saving.

Hold delay cells
----------------

The 7,584 ``sg13g2_dlygate4sd3_1`` cells (all named ``hold*``) were sorted by
stage from their numbers in the stage databases, and each was traced forward
to its endpoint pins and back to its start register. A scan-in hop is a Q to
SCD path, and a path between trees runs between registers of two functional
clocks, which share ``scan_clk`` only in shift.

===============================  ======  ========  =====  ========  ========  =====
stage, mode, hold margin         SI hop  SI and    func   between   SI hop    total
                                         data             trees     between
                                                                    trees
===============================  ======  ========  =====  ========  ========  =====
tree stage, shift, 0.03 ns       9       0         176    70        0         255
tree stage, func, 0.03 ns        0       0         7      0         0         7
global route, shift, 0.1 ns      266     3         150    19        0         438
global route, func, 0.2 ns       5,199   1,089     549    18        7         6,862
ECO 1.1 round 1, shift, 0.05 ns  0       0         0      22        0         22
total                            5,474   1,092     882    129       7         7,584
===============================  ======  ========  =====  ========  ========  =====

"SI and data" cells sit on a Q net ahead of a branch to both the next
flop's SCD pin and functional logic. The func column counts cells that end on
a D, reset, SRAM or clock gate pin with both ends on one clock, including 414
cells in the middle of logic paths. The column "between trees" counts data
paths from a register of one clock to one of another, which only shift
times. The hold cells draw 0.214 mW, of which
0.196 mW is on scan hops.

Scan hops and leaf clusters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains have 9,592 hops between flops, and none crosses from one tree to
another. The arrivals at each flop's clock pin, in sign-off's own timing,
give the skew of each hop (capture less launch):

=============================  =====  ================  =============  =============
hop                            hops   hops with hold    skew, fast     skew, slow
                                      cells (cells)     (p90, max)     (p90, max)
=============================  =====  ================  =============  =============
same leaf driver               3,947  2,377 (2,377)     0.000, 0.007   0.000, 0.009
different leaf drivers         5,637  4,189 (4,189)     0.028, 0.154   0.044, 0.274
=============================  =====  ================  =============  =============

A hop is at risk only where the capture flop's clock comes later than the
launch flop's by more than clock-to-Q (0.19 ns at fast) less the hold time and
the 50 ps uncertainty. Within one leaf the skew is below 10 ps, and yet 2,377
of those hops got a cell. These cells come from the 0.2 ns margin of the
global route stage alone. A scan order that kept every hop inside one leaf
cluster would take away the skew of the 5,637 hops that cross clusters, which
carry 4,189 cells (about 0.12 mW). With the present margins most of them
would still be padded, as the same-leaf hops show.

Margin beyond the constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the global route stage repaired func hold with its 0.2 ns margin, the
worst hold slack was -0.007 ns, and 7,608 endpoints lay below the margin::

   worst slack min -0.007
   [INFO RSZ-0046] Found 7608 endpoints with hold violations.
       final |       0 |    5426 |            0 |    +4.3% |   0.200 |   0.000 | u_back.u_fft.psum_word[23]$_DFF_P_/SCD
   [INFO RSZ-0032] Inserted 5426 hold buffers.

The log counts 5,426 buffers, but the database gained 6,862 delay cells in
that step. The func timing of the flow times the SCD arcs on the functional
clocks, so this step padded the scan hops too.

Sign-off slack already includes the 50 ps uncertainty and the 5% derate. At
the 8,023 timed endpoints behind a hold cell, the worst hold slack over both
modes and all corners is +0.163 ns, with a median of +0.421 ns, while one
delay cell is about 0.25 ns at fast, 0.35 ns at typical and 0.54 ns at slow
(Liberty, 4 fF and 0.05 ns input slew, times 0.95). For 7,493 of the 7,584
cells, every endpoint that the cell feeds would keep a hold slack of zero or
more at every corner with one cell less. That includes all 6,862 cells of the
0.2 ns step. This is an estimate from slack and nominal cell delay. It does
not count the load that the removed cell leaves, the reroute, or the setup
slack that a removal gives back.

Delay chains and the ``scan_clk`` skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The functional trees are asynchronous, so their insertion delays need not
match in func. The root buffers that ``clock_balance.tcl`` and
``clock_rebalance.tcl`` put on the l1, l5 and ring trees (8, 6 and 8
buffers, 0.041 mW) only bring those trees within 0.3 ns of the core tree, and
are needed only for the ``scan_clk`` skew over all trees (2.7 and 0.8 ns in
the specification) and for the 129 shift paths between trees. No scan hop
crosses trees. The 22 ``delaybuf_*`` cells of the core tree, its 7 buffers
ahead of the test and FFT branches, and the builder's 3 ``delaybuf_*`` cells
on each of the l1 and l5 trees balance branches inside one tree, which the
func skew needs (0.19 mW in all).

Activity
--------

In the workload ``core_clk`` runs 31% of the time (7.5e7 of 2.4e8 edges a
second), while ``l1_clk``, ``l5_clk`` and ``ring_clk`` run throughout. 5,492
flops change their Q on fewer than 1% of their clock edges, and they draw
6.19 mW, 72% of the sequential power. The largest groups:

=================================  =====  =======  ==========  ============
unit                               flops  holding  power (mW)  share of
                                                   of holding  sequential
=================================  =====  =======  ==========  ============
``u_core_status_sync``             541    538      0.667       7.7%
``u_control.u_l5_select``          402    402      0.573       6.6%
``u_control.u_sequencer``          362    362      0.571       6.6%
``u_control.u_survivor_list``      325    320      0.462       5.4%
``u_back.u_queue``                 265    265      0.430       5.0%
``u_control.u_core_status``        293    286      0.424       4.9%
``u_ring_node``                    397    373      0.403       4.7%
``u_back.u_norm``                  296    194      0.314       3.6%
``u_front.u_replay``               268    165      0.231       2.7%
``u_l5_status_sync``               204    202      0.171       2.0%
``u_l1_status_sync``               202    200      0.163       1.9%
``u_front.u_lane_array`` lanes     2,856  372      0.160       1.9%
=================================  =====  =======  ==========  ============

These are ungated registers on a running clock. The status snapshots,
configuration, survivor list and report queue are clocked on every core edge
while they hold. The ring node (0.93 mW of flops and 0.93 mW of tree) and
the l1 and l5 capture domains (1.77 mW with their trees) are clocked
whenever their clocks run, also between acquisitions.

The gated units run for the share of core edges that their gates pass:

===============================  ==================
gate                             core edges passed
===============================  ==================
lane groups, ``u_gate_code``     48.2%
lane groups, ``u_gate_sum``      48.2%
lane groups, ``u_gate_advance``  33.8%
lane groups, ``u_gate_chain``    3.1%
lane groups, ``u_gate_load``     0.4%
``u_back.u_test_gate``           13.9%
``u_back.u_fft_gate``            13.6%
===============================  ==================

Not checked
-----------

Timing was not run again. Skew and slack come from sign-off's own reports of
run 28. Clock cell loads use the slow SPEF. The criterion for the size a cell
needs is the 0.16 ns transition alone, not delay or balance. The hold margin
count assumes a nominal delay cell and that the path is otherwise unchanged.
The activity comes from a zero-delay run, so glitch power is left out, as
sign-off notes. The 7 cells on scan hops between trees were not traced
further, and no saving was estimated for smaller clock buffers.
