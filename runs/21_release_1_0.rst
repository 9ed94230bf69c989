Release 1.0 from one clean run
==============================

Run 22 signed off, but it was built in one clone across three commits
(synthesis to detailed route at 2b0497b, the ECO rounds at 1c9ee8b, sign-off
at 9657907), and ``signoff run --release`` was never run on it. Run 23 is the
release run of 1.0: one ``make signoff THREADS=8`` in a fresh clone of
b9a2de4, the commit that carries run 22's figures, with ``build/`` an empty
folder under ``/var/cache``, and ``signoff run signoff/karajo_acq.toml
--release -j 4 --out build/signoff/release`` on the same build once the GDS
was written. The machine had been replaced since run 22, so no stage could be
taken over from an earlier build.

Verdicts
--------

``make signoff`` exited with 0 after 3 h 6 min, with a peak of 7.8 GB in one
process. The lines that decide it::

   check_floorplan: outline, notch, utilization, macros, halos, pins, layers and scan clean
   SCAN FLUSH PASS (1570 cycles, reset inputs at 0)
   SIGNOFF PASS karajo_acq: 31 passed; not applicable: frozen, rebuilt, levels
   tree insertion spread 0.317 ns (limit 0.5) ok
   scan_clk    9408       -     2.668         -     0.589     2.373  ok
   VIEWS CHECK PASS
   XCHECK PASS

The supply feed points written from the grid stage were equal to
``signoff/karajo_acq.sources.toml`` (the ``diff -q`` step printed nothing).
The release run printed::

   PASS  drc          3 of 3 items passed, 1794 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS karajo_acq: 31 passed; not applicable: frozen, rebuilt, levels

A release of this size leaves out the kit's extra DRC rules, so its DRC took
30 minutes against 81 in the full run, which ran them and passed too.

Stage times
-----------

Both runs shared the machine from 22:15 on, and helpers of the next job ran
beside them, so the sign-off times are longer than on an idle machine.

=====================================  ==========
stage group                            wall time
=====================================  ==========
synthesis                              1 min
floorplan, macros, pins, scan, grid,   2.5 min
placement
clock trees                            7.5 min
global route with repair               17 min
detailed route                         18 min
extraction and two ECO rounds, GDS     40 min
placement checks and scan flush        2 min
``signoff run`` (DRC 4,863 s)          81.5 min
clock report                           1 min
views and their read-back, four-state  15 min
run
``signoff run --release`` (parallel)   42 min
=====================================  ==========

Figures against run 22
----------------------

Run 22's databases were on the replaced machine, and no checksum of them was
recorded, so a byte comparison of ``route.odb`` and ``final.odb`` with run
22 cannot be made. Every figure that both runs report is equal, which is what
a flow that repeats exactly at a fixed thread count gives. This run's
checksums are kept here for the next release run to compare with::

   312dee8ba4a1e79ff2c68506c060da46  synth.v
   34244a52c74b49d773d8a0bd54b886c7  route.odb
   ca62f1a4568ef56d0235c04cea2118fc  final.odb
   bbcb4070cd7a73126b8fe1663d3da6de  final.def
   83de9ebf0e282baf68d6f0b0a8e2f604  final.v
   3c8928aa241e9b92f03d76604a831caf  final.gds

============================================  ==================  ==================
figure                                        run 22              run 23
============================================  ==================  ==================
setup slack, worst (func, slow)               +0.080 ns           +0.0797 ns
hold slack, worst (shift, fast)               +0.070 ns           +0.0695 ns
recovery, removal                             +3.726, +0.199 ns   +3.726, +0.199 ns
``core_clk`` insertion, skew                  2.481, 0.439 ns     2.481, 0.439 ns
``scan_clk`` insertion, skew                  2.668, 0.589 ns     2.668, 0.589 ns
spread between the functional trees           0.317 ns            0.317 ns
placed cells, cell area                       63,937,             63,937,
                                              1,215,450 um2       1,215,450 um2
power (workload, typical)                     18.75 mW            18.745 mW
static IR drop, VSS and VDD                   0.022%, 0.017%      0.022%, 0.017%
DRC, LVS                                      clean               clean
============================================  ==================  ==================

The bench, gate-level and restart figures repeat too: the restart run took
47,607 core cycles on the RTL, and the 24 gate-level runs passed with 47,373
to 47,636 (the Karajo-ACQ restart test results give the table).

What was not checked
--------------------

DRC did not check density. The hand-off views were written and read back, but
not used in a chip-level run. Run 22's figures were compared through
``runs/signoff.csv`` and the records, not byte for byte.
