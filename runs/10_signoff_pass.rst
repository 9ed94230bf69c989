Sign-off of the routed layout
=============================

Run 16 is ``make gds`` of commit 3e45a2a with ten threads, on the frozen RTL
(614baba), from synthesis to GDS in 34 minutes. It has the tree stage with
port repeaters, the trimmed core delay chain, the SRAM read-port taps and the
fanout split, and the global-route stage with repair on routed parasitics and
margins. The whole ``signoff run signoff/karajo_acq.toml -j 6 --record`` then
judged it, from a clone of commit 5a397ba (same configuration), in 78
minutes.

Flow figures
------------

=======================================  ============================
figure                                   value
=======================================  ============================
global route, before func repair         setup -3.098 ns, TNS -28.99
after slew, setup and hold repair        setup +0.269 ns, hold -0.180
after antennas and fill (estimate)       setup 0.000 ns, hold -0.155
detailed route                           0 violations, 0 antenna nets
=======================================  ============================

The global-route estimate read hold 0.155 ns short after the last global
route, but extraction read it met, as the table below shows.

Verdict
-------

``SIGNOFF FAIL karajo_acq (not signed off): 29 passed; failed: electrical``. With the
electrical row now in ``signoff/pending`` the same result reads ``SIGNOFF OPEN``.

=============  =================================================================
check          result
=============  =================================================================
slack          pass, 39 of 39: setup, hold, recovery, removal and pulse width
               in func and shift at the slow, typical and fast corners
               (setup +0.112 ns, hold +0.013 ns)
electrical     fail, 6 of 19: ``slew/func/slow_1p08V_125C: 31 pins over; worst
               place15096/A 2.876 ns (at most 2.507)``, ``capacitance/func/
               slow_1p08V_125C: 18 pins over; worst place14486/X 357.5 fF (at
               most 300)``, and SRAM data inputs over their slew limit at
               typical and fast (``u_llr_bank0.u_macro/A_DIN[35]`` 0.603 ns,
               limit 0.476)
clocks         pass, 19 of 19 (clock-pin slew at typical within 150 ps)
drc            pass, 862 KLayout rules with no marker, GDS equal to the database; the
               SRAMs as the kit's black boxes, density not checked
lvs            pass, 11 of 11, the SRAMs as the kit's black boxes
ir             pass, 0.029% on VSS and 0.022% on VDD (limit 3%), fed at the 776
               chip-grid points
power          pass, 18.95 mW on the workload run at typical, activity on
               100% of the pins
rtl, equiv     pass, 7 of 7 and 6 of 6
crossings      pass, 12 of 12
bench, gatesim pass (19 and 24 items), coverage 98.7% of lines and 97.0% of
coverage,      branches, mutants 26 of 30 and 14 of 20
mutants
faults         pass: the four-state run fails on the planted queue fault
               (``XCHECK FAIL``)
=============  =================================================================

The project's own checks on the same layout:

=============================  ====================================================
check                          result
=============================  ====================================================
clock report (slow corner)     core_clk 3.193 ns insertion, 0.649 ns skew (limits
                               3.0, 0.6); l1 2.325/0.167, l5 2.499/0.241, ring
                               2.544/0.155 (2.7, 0.8); spread 0.596 ns (0.5);
                               scan_clk 3.540/0.656 (2.7, 0.8): misses listed
scan shift simulation          all eight chains pass (1,506, 1,506, 1,506, 1,506,
                               1,502, 462, 482 and 901 flops), 33 s
floorplan check                clean; 56.3% of the L core placed
four-state run                 pass
supply feed points             match the grid
=============================  ====================================================

Remaining misses
----------------

Slew and capacitance. The pins over their limits are on long nets that the
global-route estimate read within the 20% margins of the repair: the buffers
of two long nets in the back-end leg and the data inputs of the LLR banks and
capture buffers, whose Liberty limit is 0.6 ns at the slow corner. The ECO
stage on extracted parasitics was written for them (flow document, "Last
repair on extracted parasitics"); its repair works, but its detailed route
stops on DRT-1231, so it is not yet in the build.

Clock trees. The builder's core tree is 2.44 ns from its mux, and the gated
branches of the test unit and the lanes spread over 0.65 ns. l1, l5 and ring
meet their limits. ``scan_clk`` adds its route to the muxes to the core tree.

``make views`` then wrote the hand-off views of this layout (LEF abstract,
SPEF, the SDC of both modes and a Liberty view for each of slow, typical and
fast, each corner in a session of its own) in about ten minutes with two
threads. Nothing has read them back yet.

Not done: a wide rule on the clock trunks, density in DRC (the check's own
note says that it was not checked), and ``make signoff`` end to end from a
clean checkout; its steps were run one by one on this build.

After this run, commit 5a397ba also clocks the SRAM write ports from their
own buffer pairs and raises the func hold margin at global route to 0.2 ns.
Its layout (run 17, from the tree stage on run 16's placement) routed with no
violation, with setup met and hold at +0.123 ns at the last global route. It
was not signed off.
