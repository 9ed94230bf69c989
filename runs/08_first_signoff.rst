First sign-off run
==================

The whole ``signoff run signoff/karajo_acq.toml`` ran once on the routed
layout of the run record "Routing of the current netlist" (RTL of db6c4e4, no
timing repair at global route), with eight cores. It took 74 minutes, 61 of
them in DRC. Before it could start, the final netlist had to be read by Yosys,
which stopped on the first try::

   ERROR: Cannot add cell `\clock_balance_0' because a signal with the same
   name was already created

The balance and scan clock stages named each buffer and its output net alike.
They now name the nets apart, and the routed database of that run was renamed
in place (nets only) for this sign-off run.

Verdict
-------

``SIGNOFF FAIL``, 22 checks passed. The checks that failed, with the tool's
own lines:

=============  ==================================================================
check          first lines
=============  ==================================================================
slack          ``setup/func/slow_1p08V_125C: -3.1513 ns ... u_front.u_replay.arrive[2]
               to u_front.u_replay.pair_data[5]; 35 of 10032 endpoints miss``
               ``hold/shift/slow_1p08V_125C: -0.5229 ns ... u_l1_capture.ms_toggle
               to u_l5_capture.u_toggle_sync.stage1``
               ``hold/func/fast_1p32V_m40C: -0.29253 ns ... u_l5_capture.wr_data[2]
               to u_l5_buf0.u_macro/A_DIN[2]``
electrical     ``slew/func/slow_1p08V_125C: 242 pins over; worst _163705_/A2 4.541 ns``
               ``capacitance/func/slow_1p08V_125C: 46 pins over; worst
               u_llr_bank3.u_macro/A_DOUT[50] 394.1 fF (at most 64)``
               ``fanout/func/slow_1p08V_125C: 10 pins over; worst
               clkbuf_0_u_front.u_lane_array.g_gate[0].u_gate_advance.gclk/X 32``
crossings      ``727 crossings with no [[crossing]] entry``
equiv          ``9326 of 9395 registers' next states differ`` (no ``[[inserted]]``)
rtl            the same, and later ``u_back.u_queue.entry[1]`` (below)
drc            ``NW.b1: 260 of 'Min. PWell width between NWell regions
               (different net) is 1.8 um' at (2462.11, 505.80)``
record         ``runs/signoff.csv has no row for karajo_acq``
mutants        22 of 30 caught over all modules (open, listed)
=============  ==================================================================

Passed: lock, design, size, structure, bench, coverage, gatesim, placement,
macros, grid, routing, antenna, corners, parasitics, clocks, sdc, constrained,
exceptions, power (19.07 mW), IR drop (0.03% with the whole TopMetal1 straps
as supplies) and LVS (11 of 11, the SRAMs as the kit's black boxes).

Diagnosis and fixes
-------------------

Setup and slew. The worst paths are long nets driven by the small buffers of
placement repair, which extraction reads at three to four times the
placement estimate (``place13811``, 480 um apart on the die, was routed over
about 1.5 mm around the LLR banks and extracted at 362 fF). The repair at
global route had been skipped, so nothing resized them. The flow now repairs
at global route in every run: setup under incremental routing, hold on the
routed parasitics written out and read back as SPEF, which took seconds where
incremental hold repair had not ended in 23 minutes. Each corner's wire
capacitance is scaled as sign-off extracts it (1.12 slow, 0.88 fast).

Hold. The SRAM clock pins hang on leaves of the builder's macro tree up to
1.1 mm from the macro (``clkbuf_leaf_4_core_root_clk`` at (2068, 745) drives
``u_llr_bank0`` at (1678, 19)), so they arrive late on routed parasitics and
the write and address pins miss hold. Hold repair on routed parasitics covers
them now, in shift as well as func.

Fanout. The tree builder hung dummy loads on gated branches, up to 24 on one
buffer. Trees are now built without dummy loads.

Crossings, equiv, rtl. The configuration now lists every crossing scheme and
the scan inserted after synthesis; crossings and equiv then passed on the same
database (12 of 12, 6 of 6). The rtl check still paired the report queue's
``entry[1]`` with the netlist's ``entry[1]``, which holds entry 4: Yosys widens
an unpacked array into two 128-bit rows, and the names follow the rows. The
queue and the FFT delay line are now packed arrays, and the L5 increment
index, which synthesis folds into a ROM's read port, is listed as retimed.

DRC. ``u_llr_bank1`` and ``u_llr_bank2`` stood back to back 0.7 um apart, and
their n-wells are on different nets. The banks now keep 2 um apart.

Clock trees. The tree builder moves each clock mux to the root of its tree,
1.1 to 1.3 mm from its port, so the ports' own drivers pulled a bare wire,
and the builder delayed the ungated core registers with five buffers where
two or three balanced the gated branches. The tree stage now adds repeaters
from each port, a strong buffer after each mux, and removes the delay
buffers that widen the core tree's spread.

Not run here: the project's scan shift simulation (written since) and the
clock report on this database.
