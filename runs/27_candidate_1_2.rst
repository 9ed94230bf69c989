Release candidate 1.2
=====================

Run 35 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 50531e0 with an empty ``build/``: the 1.1 RTL laid out from
synthesis with the clock buffer sizing, the scan order by clock leaf, the
own ``scan_clk`` routes, the SRAM tap rule and the hold margin of 0.05 ns
(run record "Clock and hold power"). It reached every goal of power, area
and hold cells, but ``signoff`` failed its clock slew item, so it is not a
release. The fix is in the tree stage of commit 224f71c, which was taken
through global routing (run 37) but not yet through a release run.

Verdict
-------

The tool's verdict and our goal script, in the same run::

   SIGNOFF FAIL karajo_acq (not signed off): 28 passed; failed: clocks; open: mutants; not applicable: frozen, rebuilt, levels, record
   PASS  hold_cells: 425 hold delay cells (at most 3792)
   FAIL  clock_room: least room 0.104 ns under the scan_clk insertion limit (at least 0.15), short: scan_clk insertion 0.104

``record`` is not applicable because the run wrote its 33 figures with
``--record``. That file was not committed, since the run is not a release.
The floorplan check, the scan flush of all eight chains (1,581 cycles), the
supply feed points, the clock report (every limit met), the read-back of
every view (``VIEWS CHECK PASS``) and the four-state run (``XCHECK PASS``)
passed, and so did DRC and LVS. make ended with an error, from the ``signoff`` and
``clock_room`` failures.

The failing item::

   FAIL  clocks       17 of 19 items passed, 614 s
           fail slew/func/typ_1p20V_25C: 196.05 ps (at most 150), u_front.u_lane_array.g_lane[18].u_lane.acc_i[0]$_DFF_P_/CLK; 17 of 9616 pins over

The 17 flops hang on four buffers of the tree builder in the lane trees,
which drive them directly from 450 to 550 um away, across ``u_psum_buf``
(the driver of ``g_lane[18].acc_i[0]`` stands at y = 779 um, its six flops at
302 to 374 um, and the SRAM spans 517 to 737 um). Each net had about 200 fF
of routed wire on a ``sg13g2_buf_16``. The builder made the same placement
in run 29 with the flow of release 1.1, so it is not caused by the sizing,
but only the new placement of the folded netlist shows it, and the placement
estimate of the tree stage read those pins at 51 ps. The tree stage now moves
every buffer that drives only registers to the centre of its sinks when it
lies over 100 um away. In run 37 that moved 32 buffers, by up to 553 um, and
global routing was clean with setup met and hold at +0.044 ns.

Figures, 1.1 against the candidate
----------------------------------

Power is ``signoff``'s, at the typical corner on the workload activity, by
its own groups (``power/instances.tsv`` with the GROUP lines of
``power/clocks.log``). Release 1.1 is run 28.

=================================  ==================  ==================
figure                             1.1 (run 28)        candidate (run 35)
=================================  ==================  ==================
power (goal 16.3 mW)               19.19 mW            15.73 mW
clock cells (goal 6.9 mW)          9.47 mW             6.25 mW
flops                              8.63 mW             8.62 mW
other logic                        1.07 mW             0.86 mW
hold delay cells (goal 3,792)      7,584               425
clock buffers, buf_16/8/4/2        2,115/196/395/266   623/756/1,217/389
cell area (goal < 1,239,426 um2)   1,239,426 um2       1,077,400 um2
placed cells                       65,165              57,620
setup, worst (func, slow)          +0.088 ns           +0.060 ns
setup, func typical and fast       +2.061, +2.895 ns   +2.119, +2.917 ns
hold, func slow, typical, fast     +0.280, +0.237,     +0.055, +0.073,
                                   +0.134 ns           +0.054 ns
hold, shift slow, typical, fast    +0.280, +0.176,     +0.055, +0.073,
                                   +0.063 ns           +0.036 ns
recovery, removal (worst)          +3.559, +0.255 ns   +3.884, +0.186 ns
core_clk insertion, skew           2.481, 0.426 ns     2.462, 0.435 ns
l1_clk insertion, skew             2.020, 0.095 ns     1.976, 0.117 ns
l5_clk insertion, skew             2.086, 0.211 ns     2.071, 0.266 ns
ring_clk insertion, skew           2.110, 0.162 ns     2.099, 0.195 ns
scan_clk insertion, skew           2.677, 0.579 ns     2.596, 0.598 ns
spread between functional trees    0.307 ns            0.300 ns
static IR drop, worst rail         0.022%              0.021%
coverage, lines and branches       98.75%, 97.31%      98.75%, 97.31%
mutants caught, all and control    25 and 16           25 and 16
scan shift through every chain     pass                pass (1,581 cycles)
DRC, LVS                           clean, clean        clean, clean
time, synthesis to last step       4 h 1 min (with     3 h 27 min
                                   the ECO branch)
=================================  ==================  ==================

The buffer counts of 1.1 count every ``sg13g2_buf_N`` of the layout, repair
buffers included, and so do those of the candidate. Hold slack is smaller
than in 1.1 everywhere, as it should be with a margin of 0.05 ns in place of
0.2 ns, and every corner still meets it.

The hold cells by stage were 313 at the tree stage, 79 at global route and 33
in the two ECO rounds. The new scan order keeps 8,117 of 9,584 hops on one
leaf net.

Trunk rule
----------

Run 36 took the trees of run 34 through global routing with a rule of twice
the width and spacing on Metal4 and Metal5 for every clock net that drives no
register (571 nets), and through the first ECO round with the tree rebalance
left out, so that the ECO stage routed no clock net again (132 nets were
routed again, none of them a trunk). Extraction of the routed database
annotated every loaded driver. Extraction after the ECO round left 136
drivers partly unannotated, all of them trunks::

   Found 192 unannotated drivers.
   Found 136 partially unannotated drivers.
    clkbuf_0_core_root_clk_regs/X
     clkbuf_2_3_0_core_root_clk_regs/A

(The 192 unannotated drivers are unread SRAM outputs, as in every run.) So
the wide segments are lost in the ECO stage's incremental routing of other
nets, not in a reroute of the trunks, and keeping the clock nets out of it
does not avoid it. The trunks keep the default width. Run 36 was stopped
after that round, and its changes were never committed.

Not done
--------

The release run of 1.2 itself, with the fix of commit 224f71c, its views,
the integration notes' power and clock sections, and the tag. Runs 35 and 37
were not read back as views beyond what ``make signoff`` did. RTL clock
gating was not tried (run record "Clock and hold power").
