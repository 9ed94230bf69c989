Early sign-off of the placed design
===================================

The first placed run timed the scan ports against their chain's clock in
func. The specification's limits hold every ``scan_*`` port to a 10 ns budget
in every mode, which is longer than the 8.333 ns core period, so the five core
chains could never meet it. At placement, with ideal clocks::

   clock          wns_ns     tns_ns    failing
   core_clk       -3.205    -15.202         12
     -3.205     -1  scan_in[4]   u_front...g_lane[3].u_lane.load_out[19]$_DFF_P_/SCD
     -3.018     -1  scan_in[3]   u_front...g_lane[31].u_lane.chain_out[21]$_SDFF_PN0_/SCD

The output side was hidden by ``set_false_path -to [get_ports scan_out*]``,
a full false path that removes the ports' bound altogether.

Fix
---

In func ``scan_en`` is held low by case analysis, so no scan flop samples its
SCD pin. The func constraints now disable the CLK to SCD setup and hold arcs
of ``sg13g2_sdfrbpq_*`` with a written reason, and mode shift keeps them. The
false path on ``scan_out`` became a two-cycle setup multicycle on the five
core chain ports (hold at the launching edge), so the 10 ns budget and the
hold check stay. The l1, l5 and ring chains fit their own periods unchanged.

The flow still repairs chain hold: from the tree stage on, the flow's own
session re-enables the SCD arcs and cuts only their setup, and the tree stage
repairs hold in shift as well.

Results
-------

===================================  ==============  ==============
figure                               before          after
===================================  ==============  ==============
``--early`` verdict                  PARTIAL         PARTIAL
failed items                         0               0
timed endpoints (func and shift)     45,990          35,676
exceptions                           48              50
core_clk WNS at placement (ns)       -3.205          -0.747
core_clk TNS at placement (ns)       -15.202         -1.522
===================================  ==============  ==============

The early run passed before the change too: it judges neither slack nor
what a port budget counts from, so the impossible scan budget only shows in a
whole run. The remaining placement miss is a 27-level path inside
``u_back.u_test`` (``s2_bin`` to ``s3_value``), which repair after the tree
closes. The early run notes that the multicycle to ``scan_out`` is for the
project to prove: nothing reads ``scan_out`` in func.

The placed-design checks still stop at ``check_floorplan.tcl`` ("the die
exceeds 2.4 mm"): the outline derived from the current synthesis is 2529.6 by
2532.6 um.
