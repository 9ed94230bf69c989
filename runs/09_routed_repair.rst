Repair on routed parasitics
===========================

After the first sign-off run, four more layouts were built, each from the
stage that the change before it touched. This record gives what each one
showed and what followed. Timing figures at global route are OpenROAD's
estimate on global-route parasitics; those marked "sign-off" are from
``signoff run`` on the extracted layout.

Read-back parasitics for every repair (run 12)
----------------------------------------------

Commit 6c5833b (RTL of db6c4e4) repaired slew, setup and hold at global route
on the global-route parasitics written out as SPEF and read back, so that
only the nets that a repair changes are estimated from placement. Shift hold
repair then took seconds (23 buffers for 210 endpoints). Setup repair ended
at -0.060 ns, but the global route that followed read::

   worst slack max -1.879
   tns max -14.603

The nets that setup repair had buffered or resized were long ones, and from
placement they read far too short. The run was stopped in detailed routing.
Setup repair now stays under incremental routing, and only hold repair (short
buffers) uses the read-back parasitics.

First routed layout with repair (run 13)
----------------------------------------

Commit 3360442 (RTL of f7a8031, with the packed arrays) went from the macro
stage to GDS in 34 minutes with ten threads. At the last global route setup
was -0.236 ns, on the read path of ``u_llr_bank1`` (``read_word[1][40]``),
and hold +0.001 ns. Detailed routing ended with no violation after one round
of antenna diodes (14 nets).

``signoff run`` on this layout (``/tmp`` clone of 0c0d43f, eight cores):

=============  =================================================================
check          result
=============  =================================================================
slack          setup -0.102 ns (2 endpoints, ``u_front.band_l5`` to
               ``u_front.u_replay.pair_data[1]``), hold -0.071 ns (2 endpoints
               at slow and typical, 13 and 15 at fast, SRAM write pins)
electrical     37 pins over capacitance (``place12401/X`` 421.8 fF, limit
               300), 47 over slew, 8 clock nets with 32 loads
clocks         25 clock pins at up to 180 ps of slew at typical (limit 150)
rtl            pass, 7 of 7 (was failing on the report queue)
crossings,     pass
equiv
IR drop        0.03% on each rail, fed at the 776 chip-grid points
LVS            pass
=============  =================================================================

The fanout misses were not the builder's dummy loads, which were already
off: eight gated-branch roots drive 32 leaves each. The tree stage now splits
every clock net over eight loads. The SRAM read path missed because the SRAM
clocks came late, so the tree stage now clocks each read port from its own
pair of buffers tapped ahead of its read flops. Global route repairs slew and
capacitance with 20% margins, setup with 0.3 ns and hold with 0.1 ns, since
extraction reads long nets heavier than global routing.

Margins under incremental routing (runs 14 and 15)
--------------------------------------------------

With the SRAM taps alone (run 14, from the tree stage) setup at global route
came to -0.003 ns after the first repair. With the margins as well (run 15),
``repair_design -slew_margin 20 -cap_margin 20`` under incremental routing had
not finished its first iteration after 20 minutes, and the run was stopped.
That repair now runs on the read-back parasitics, followed by a fresh global
route and the setup repair under incremental routing without margins on slew.
