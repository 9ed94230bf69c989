=============================================
Layout of every repair (runs 48 and 49)
=============================================

Runs 48 and 49 lay out the RTL with every repair of the design review, D18
included, after the flow fixes for the two layout misses of run 47. Before
them, the ``reset_each`` failure from the second random start was traced to
the bench, and a new case catches mutant 8, which meets the mutant bar.

Bench and mutants
=================

With ``+verilator+seed+2 +verilator+rand+reset+2``, the third L5 reset of the
D13 case in ``reset_each`` fell 774 ns after dwell 4 had started its L5 pass
on the capture from sample 60495 (boundary 63). A ``$display`` trace of a
scratch copy shows the core accepting that capture 2.1 us before the reset,
ending the pass at its normal length on the kept buffer, and reading all 159
words with the checksum that the bench had recorded when the capture
completed::

  12143130 ns: L5 capture 12 from sample 60495, 159 words, checksum 41db8491
  12145960 ns: L5 pass issued on it
  12146733 ns: l5_rst_n falls
  12156734 ns: L5 pass ends, L5 link up again
  12162650 ns: core read 159 L5 words from sample -1, checksum 41db8491
  ERROR 12162650.000 ns: core read an L5 capture from unknown sample ec4f

The interface specification lets a dwell finish the L5 pass that is running
at an L5 reset, on the buffers that the core keeps until it ends (Resets,
``l5_rst_n``), so the RTL is right. The bench dropped its capture records and
restarted its sample count at the reset, and could no longer name the
capture. It now keeps the captures that were complete at the reset, and the
first core L5 read after the reset may show one of them, with its full count,
its checksum and the usual pairing (d42d011). ``reset_each`` passes from
seeds 1 to 4 with random initial values, and with the recorded boundary
shifted by two in a scratch copy it fails again ("replays the L5 capture of
boundary 65"). What this allowance leaves unchecked is listed in the
verification plan, Not checked.

Mutant 8 lets the core's L1 link step from DROP straight to RISE. The new
``reset_each`` case resets L1 while ``core_clk`` is stopped in an L1 pass, then
gives ``core_clk`` four edges inside the same stop request before a stop of
two epochs (f03be2e). With the mutant copied into a scratch RTL::

  ERROR 2557088.262 ns: no capture after an L1 reset before four core_clk cycles in one stop: register 10 reads 00400001, expected 00000000 under mask 000003ff

The interface specification now states that the clock may be stopped and
restarted more than once under one request (Stop handshake, step 3). ``signoff
run signoff/karajo_acq.toml --only lock,design,bench,coverage,mutants -j 3``
on 121c663 gives 98.99% of lines, 97.84% of branches, 26 of 30 mutants over
all modules and 15 of 20 in control logic, so both bars are met.

Run 48: SRAM output buffers and port hold
=========================================

Two flow changes answer run 47's misses (flow document, Placement and Timing
repair). Every SRAM output (448) gets a ``sg13g2_buf_4`` before global
placement, on a stub net kept from repair, and a session after the tree stage
(``port_hold.tcl``) repairs shift hold on the port paths with the trees'
reference pins. The first attempt left the placer to put the buffers, and
wirelength alone left them anywhere between pin and loads. A check of its
global-route database found 287 of 448 over 100 um from their pins, up to
646 um (``u_llr_bank1.u_macro/A_DOUT[42]``), and the worst SRAM read path
had 43 fF on its stub. Since the stubs are kept from repair, the run was
stopped in its first ECO round, and the buffers are now moved in front of
their pins after global placement (734977f). From placement again, the
farthest lay 53 um from its pin (halo 40 um).

==========================  ==================  ==================
stage figure                run 47              run 48
==========================  ==================  ==================
port-hold stage             \-                  +0.023 to +0.119 ns, 10 buffers
global route, after repair  +0.274, +0.038 ns   +0.300, +0.051 ns
detailed route violations   0                   0
ECO, first round            +0.108, +0.051 ns   +0.320, +0.052 ns
ECO, second round           +0.102, +0.051 ns   +0.327, +0.052 ns
==========================  ==================  ==================

The ECO figures are setup and hold on the flow's own extraction. The worst
setup path is still an SRAM read, as in run 47, but the SRAM output now
drives only the stub to its buffer (``u_llr_bank3.u_macro/A_DOUT[55]``, 8.7
fF and 6.78 ns at the slow corner in run 49's sign-off). ``signoff run --record
--only`` on the checks that give figures found every capacitance within its
limit, but two misses::

  fail slew/func/typ_1p20V_25C: 2 pins over; worst u_llr_bank0.u_macro/A_DIN[52] 0.4939 ns (at most 0.476), u_llr_bank1.u_macro/A_DIN[52] 0.4932 ns (at most 0.476)
  fail hold/shift/fast_1p32V_m40C: -0.000212 ns (at least 0), stop_l5_req to u_clock_reset.u_l5_stop.req_seen$_DFF_PN0_/D; 1 of 20010 endpoints miss

Bit 52 of the write data is one net to all four LLR banks behind a
``sg13g2_buf_16``, which the ECO rounds leave as it is. The port-hold stage
had left +0.12 ns on the ``stop_l5_req`` path, but its session loads two
corners, and the ECO rounds' tree balance moves ``scan_clk``'s mean arrival
at the tester ports' registers.

Run 49: a third ECO round
=========================

The third round (``eco_ports.tcl``, 4f21a56) reads shift alone with the
trees' reference pins. It gives every SRAM input above 90% of its slew limit
at any corner a ``sg13g2_buf_4`` in front of its pin, and repairs shift hold
on the port paths with 0.05 ns of margin::

  eco: u_llr_bank0.u_macro/A_DIN[52] behind eco3_sram_buffer_0
  eco: u_llr_bank1.u_macro/A_DIN[52] behind eco3_sram_buffer_1
  eco: u_llr_bank2.u_macro/A_DIN[52] behind eco3_sram_buffer_2
  worst slack min 0.050
  [INFO RSZ-0032] Inserted 1 hold buffers.
  worst slack min 0.117
  eco: 6 nets routed again

Detailed routing ended with no violation. ``make gds THREADS=12`` ran the
three rounds again from the routed database of run 48, since the ECO script
changed. Its ``eco2.odb`` has the md5 sum of run 48's ``final.odb``, and its
``final.odb`` that of a trial of the third round alone at three threads. From
synthesis to the GDS the flow took about 80 minutes at 12 threads: placement
6, the trees 7, global routing 12, detailed routing 11 and the three ECO
rounds 41.

``signoff run --record --only`` on the same checks then passed them all, and
wrote ``runs/signoff.csv`` (1d501e6).

=================================  ==================  ==================
sign-off figure                    run 47              run 49
=================================  ==================  ==================
setup, worst (func, slow)          +0.102 ns           +0.327 ns
hold, worst over both modes        -0.005 ns (shift)   +0.033 ns (shift)
hold, worst in func                +0.033 ns           +0.049 ns
SRAM output capacitance, worst     74.92 fF of 64      within 64 fF
power (workload), clock power      15.65, 6.01 mW      15.74, 6.12 mW
placed cells, registers            59,126, 9,701       59,398, 9,702
cell area                          1,100,400 um2       1,104,021 um2
wire length                        \-                  3.80 m
=================================  ==================  ==================

``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` at 1d501e6 on that build
(make found every stage current) passed every step but the clock report and
the goals script::

  check_floorplan: outline, notch, utilization, macros, halos, pins, layers and scan clean
  SCAN FLUSH PASS (1591 cycles, reset inputs at 0)
  SIGNOFF PASS karajo_acq: 31 passed; not applicable: frozen, rebuilt, levels
  tree insertion spread 0.330 ns (limit 0.5) ok
  FAIL scan_clk insertion 2.736 ns over 2.700 ns
  FAIL  clock_room: least room -0.036 ns under the scan_clk insertion limit (at least 0.15), short: scan_clk insertion -0.036
  VIEWS CHECK PASS
  XCHECK PASS

The sign-off command measures clock latency as the mean arrival (2.409 ns
for ``scan_clk``), while the limit of 2.7 ns holds the latest flop, which only
the project's clock report checks. The latest ``scan_clk`` flop sat behind the
l5 mux, which ``scan_clk`` reaches at 1.087 ns against 0.70 to 0.77 ns at the
other muxes, and behind the six root buffers (0.6 ns) that balance the l5 tree
against the core tree in func::

  mux          u_clock_reset.u_l5_clk_mux.u_cell        sg13g2_mux2_2       0.162   0.306    1.087
  root buffer  clock_balance_17 ... clock_balance_2     sg13g2_buf_8        (six)            1.708
  root buffer  l5_clk_root                              sg13g2_buf_16       0.003   0.125    1.837
  sink         u_l5_capture.wr_data[6]$_DFFE_PP_/CLK    sg13g2_sdfrbpq_1    0.001       -    2.736

So 1.2 was not released from run 49.

Run 50: scan_clk insertion
==========================

The third round now also moves root buffers (a5a8c7b, flow document, "Last
repair on extracted parasitics"). While the latest flop in shift lies above
2.55 ns, the first root buffer behind its tree's mux moves ahead of the mux's
functional input, where it keeps its delay in func and ``scan_clk`` skips it.
Shift hold is then repaired on every path with 0.05 ns and on the port paths
with 0.1 ns. A trial of the round on run 49's ``eco2.odb`` moved two l5 root
buffers::

  eco: scan_clk latest at 2.736 ns, u_l5_capture.wr_data\[6\]$_DFFE_PP_ behind u_clock_reset.u_l5_clk_mux.u_cell
  eco: clock_balance_17 moved ahead of u_clock_reset.u_l5_clk_mux.u_cell/A0
  eco: scan_clk latest at 2.640 ns, u_l5_capture.wr_data\[6\]$_DFFE_PP_ behind u_clock_reset.u_l5_clk_mux.u_cell
  eco: clock_balance_14 moved ahead of u_clock_reset.u_l5_clk_mux.u_cell/A0
  eco: scan_clk latest at 2.625 ns, u_back.u_queue.entry\[184\]$_DFFE_PP_ behind u_clock_reset.u_core_clk_mux.u_cell
  eco: no root buffer left behind u_clock_reset.u_core_clk_mux.u_cell
  [INFO RSZ-0032] Inserted 9 hold buffers.

The latest flop is then on the core tree, which has no root buffer, at
2.625 ns. Run 50 is ``make gds THREADS=12`` at a5a8c7b on the build of run 49,
which ran the three ECO rounds again. Its ``eco2.odb`` has run 49's md5 sum
again, and its ``final.odb`` and ``final.v`` those of the trial. The same
checks with ``--record`` passed at 9f87adb and wrote ``runs/signoff.csv``
(41e8038). The clock report on that extraction, before the release run:

=============  ==============  ==============  ==============
clock          run 49          run 50          limit
=============  ==============  ==============  ==============
core_clk       2.449, 0.449    2.449, 0.449    3.0, 0.6
l5_clk         2.128, 0.246    2.085, 0.246    2.7, 0.8
tree spread    0.330           0.408           0.5
scan_clk       2.736, 0.575    2.625, 0.464    2.7, 0.8
=============  ==============  ==============  ==============

Insertion and skew are in ns. The spread is measured from each mux, so the
two buffers that now sit ahead of the l5 mux count no more in the l5 tree,
although its insertion from the port stays about the same. The least room
under a limit is 0.075 ns, under the project's goal of 0.15 ns, and the row
``clock_room`` in ``tb/pending`` states it.

=================================  ==================  ==================
sign-off figure                    run 49              run 50
=================================  ==================  ==================
setup, worst (func, slow)          +0.327 ns           +0.326 ns
hold, worst in shift and in func   +0.033, +0.049 ns   +0.050, +0.050 ns
power (workload), clock power      15.74, 6.12 mW      15.74, 6.12 mW
placed cells                       59,398              59,406
cell area                          1,104,021 um2       1,104,151 um2
=================================  ==================  ==================

Release run
===========

Run 50's release run is ``make signoff THREADS=12 SIGNOFF_FLAGS=--release``
at 41e8038 on the same build, where make found every stage current, and it
exited with 0. Its lines::

   SCAN FLUSH PASS (1591 cycles, reset inputs at 0)
   SIGNOFF PASS karajo_acq: 31 passed; not applicable: frozen, rebuilt, levels
   tree insertion spread 0.408 ns (limit 0.5) ok
   scan_clk    9702       -     2.625         -     0.464     2.394  ok
   OPEN  clock_room: least room 0.075 ns under the scan_clk insertion limit (at least 0.15)
   GOALS PASS
   VIEWS CHECK PASS
   XCHECK PASS

The placement checks had passed on the same placement in run 49 and were not
run again, since their inputs had not changed. The supply feed points from the
grid stage were equal to ``signoff/karajo_acq.sources.toml``. The sign-off
run took 24 minutes at 12 threads, DRC 19 of them, with the kit's extra rules
left out as a release allows. Its figures beside run 49's: IR drop 0.033%
on VSS and 0.027% on VDD, 443 hold delay cells, recovery +2.947 ns and
removal +0.165 ns.

To show that the commit rebuilds this layout, a fresh clone of a5a8c7b (the
flow of 41e8038; the later commits change only the record, ``tb/pending`` and
documents) ran ``make gds THREADS=12`` from an empty ``build/`` beside these
runs. Its databases have the md5 sums of this build at every stage compared
(``synth.v``, ``place.odb``, ``cts.odb``, ``port_hold.odb``, ``grt.odb``,
``route.odb``, ``eco1.odb``, ``final.odb`` and ``final.v``).

