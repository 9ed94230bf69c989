ECO 1.1 signed off from one clean run, but for its mutants
===========================================================

Runs 24 and 25 laid out the pairing patch without the E1 gates. Run 26 lays
out the current patch, with E1, on a copy of run 23's final database, and
runs the ECO configuration on it. Run 27 is one ``make signoff THREADS=8
ECO_THREADS=6`` in a fresh clone of 45c2ce3 with an empty ``build/`` under
``/var/cache``, which builds and signs off 1.0 and then ECO 1.1 from nothing.

Run 26: the E1 patch on the 1.0 layout
--------------------------------------

The first attempt stopped in the layout stage. The E1 patch leaves one new
gate whose pins are all on nets with more than 20 pins (clock, scan enable,
resets), and the cone copy takes a new cell's first position only from the
smaller nets, so it found none. Commit 0a0d938 lets such a cell take its
position from the large nets when nothing else places it. The layout then
ran through, and ``signoff run signoff/karajo_acq_eco.toml`` passed 30
checks, DRC and LVS among them::

   OPEN  mutants      1 of 2 items passed, 4701 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for karajo_acq_eco: run once with --record, and commit it
   SIGNOFF FAIL karajo_acq_eco (not signed off): 30 passed; failed: record; open: mutants; not applicable: rebuilt, levels

The record check needs the ECO's own rows in ``runs/signoff.csv``, which no
run had written. That was found only here, after run 27 had started at a
commit without them.

Run 27: 1.0 and 1.1 in one make signoff
---------------------------------------

From commit c648670 on, ``make signoff`` starts the ECO branch as soon as the
1.0 final database exists and runs it beside the 1.0 checks, which took the
run from an estimated 4.5 h to 3 h 40 min. make exited with 2, from the
ECO's record check alone. The 1.0 lines::

   check_floorplan: outline, notch, utilization, macros, halos, pins, layers and scan clean
   SCAN FLUSH PASS (1570 cycles, reset inputs at 0)
   SIGNOFF PASS karajo_acq: 31 passed; not applicable: frozen, rebuilt, levels
   tree insertion spread 0.317 ns (limit 0.5) ok
   scan_clk    9408       -     2.668         -     0.589     2.373  ok
   VIEWS CHECK PASS
   XCHECK PASS

The 1.0 build is unchanged. Its synthesis netlist, ``route.odb``,
``final.odb``, ``final.def`` and ``final.v`` have the md5 sums that run 23
recorded. Only ``final.gds`` differs, by the date that the stream writes into
its header.

The ECO lines::

   verify: 31968 endpoints equal, 0 differ, 0 missing, 0 extra
   check_floorplan: outline, notch, utilization, macros, halos, pins, layers and scan clean
   SCAN FLUSH PASS (1615 cycles, reset inputs at 0)
   PASS  frozen       4 of 4 items passed, 430 s
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  drc          3 of 3 items passed, 3284 s
   PASS  lvs          11 of 11 items passed, 953 s
   OPEN  mutants      1 of 2 items passed, 2128 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL karajo_acq_eco (not signed off): 30 passed; failed: record; open: mutants; not applicable: rebuilt, levels
   tree insertion spread 0.307 ns (limit 0.5) ok
   scan_clk    9616       -     2.677         -     0.579     2.392  ok
   VIEWS CHECK PASS
   XCHECK PASS

The supply feed points of the ECO layout equal
``signoff/karajo_acq.sources.toml``. The scan flush of the ECO netlist
shifts all eight chains, 45 cycles longer because the 208 new flops joined
them. Every figure of run 26 is equal to run 27's, though run 26 laid out on
three threads and run 27 on six.

After the run, ``signoff run signoff/karajo_acq_eco.toml --only
bench,size,placement,routing,power,slack,exceptions --record`` and ``--only
constrained --record`` on the same build wrote the ECO's 33 figures to
``runs/signoff.csv`` (commit 8343ba0).

Mutants
-------

The ECO bench catches 25 of 30 mutants over all modules, one under the bar
(``signoff/pending``). Survivors 0, 13, 21 and 23 are those of release 1.0,
none of which changes an output. Survivor 12 loads the L5 capture
description while the buffer is empty, which no output sees. The tool proves
it equivalent on 1.0, but on 1.1 its proof stops at 20 s of CPU. The same ABC
proof, run by hand with an hour's limit, ended after 1,943 s with "Networks
are UNDECIDED", so no proof stands in for it. A new model case with
64-word captures and a strong satellite caught a planted fault in the
saturated noise scale, which no run had caught, but not mutant 23, which
inverts a bit that the division shifts out. That case is not in this bench
(verification plan, Not checked).

Figures
-------

Timing is from ``signoff run`` on the extracted layouts, clocks from the
clock report on the same parasitics, in ns.

==============================  ===============  ===============
figure                          1.0 (run 27)     1.1 (run 27)
==============================  ===============  ===============
setup func slow, typ, fast      +0.080, +2.061,  +0.088, +2.061,
                                +2.895           +2.895
hold func slow, typ, fast       +0.279, +0.237,  +0.280, +0.237,
                                +0.134           +0.134
setup shift slow, typ, fast     +25.16, +26.59,  +21.72, +26.58,
                                +27.41           +27.40
hold shift slow, typ, fast      +0.279, +0.189,  +0.280, +0.176,
                                +0.070           +0.063
recovery, removal (worst)       +3.726, +0.199   +3.559, +0.255
core_clk insertion, skew        2.481, 0.439     2.481, 0.426
l1_clk insertion, skew          1.976, 0.058     2.020, 0.095
l5_clk insertion, skew          2.006, 0.186     2.086, 0.211
ring_clk insertion, skew        2.104, 0.170     2.110, 0.162
spread between the trees        0.317            0.307
scan_clk insertion, skew        2.668, 0.589     2.677, 0.579
flops on scan_clk               9,408            9,616
IR drop VSS, VDD                0.022%, 0.017%   0.022%, 0.018%
placed cells                    63,937           65,165
cell area                       1,215,450 um2    1,239,426 um2
wire length                     3.570 m          3.760 m
power (workload)                18.75 mW         19.19 mW
coverage, lines and branches    98.70%, 97.12%   98.75%, 97.31%
mutants, all and control        26 and 16 of 30  25 and 16 of 30
                                and 20           and 20
DRC, LVS                        clean, clean     clean, clean
==============================  ===============  ===============

The patch against its goals in ``signoff/karajo_acq_eco.toml``:

==================  =======  ====
figure              run 27   goal
==================  =======  ====
cells added         1,426    1,600
cells removed       210      240
cells resized       1        100
cells moved         1        100
nets rerouted       2,890    4,000
==================  =======  ====

Stage times
-----------

The ECO branch ran beside the 1.0 checks from 07:09 on.

=========================================  ==========
stage group                                wall time
=========================================  ==========
1.0 synthesis to GDS                       1 h 32 min
1.0 checks, ``signoff run``, clock report  1 h 25 min
and views, four-state run (beside ECO)
ECO synthesis                              1 min
ECO layout stage (cone copy to routing)    21.5 min
ECO extraction and two repair rounds, GDS  33 min
ECO ``signoff run`` (DRC 3,284 s)          56 min
ECO clock report, views, four-state run    16 min
whole run                                  3 h 40 min
=========================================  ==========

Not done
--------

No ``make signoff`` has run at a commit that holds the ECO's rows in
``runs/signoff.csv``, so 1.1 has no release run and no tag. The ECO
configuration run again on run 27's build at 8343ba0 is given in the README's
section on 1.1. The E3, E6 and E8 faults of 1.0 are still open in 1.1.
