Release 1.1 from one clean run
==============================

Run 28 is the release run of 1.1: ``make signoff THREADS=8 ECO_THREADS=6``
in a fresh clone of a4b5a96 with an empty ``build/`` under ``/var/cache``.
It builds and signs off 1.0 and then ECO 1.1 from nothing. After it,
``signoff run signoff/karajo_acq_eco.toml --release`` ran on the same build.
The commit differs from run 27's in two ways. ``runs/signoff.csv`` now has the
ECO's own rows, and the ECO bench carries the case ``quiet``, a model case with
64-word captures whose passes all take the saturated noise scale.

Verdicts
--------

The 1.0 lines::

   check_floorplan: outline, notch, utilization, macros, halos, pins, layers and scan clean
   SCAN FLUSH PASS (1570 cycles, reset inputs at 0)
   SIGNOFF PASS karajo_acq: 31 passed; not applicable: frozen, rebuilt, levels
   tree insertion spread 0.317 ns (limit 0.5) ok
   VIEWS CHECK PASS
   XCHECK PASS

The 1.0 build is unchanged. ``synth.v``, ``route.odb``, ``final.odb``,
``final.def`` and ``final.v`` have the md5 sums that run 23 recorded, and
only the date in the header of ``final.gds`` differs.

The ECO lines::

   verify: 31968 endpoints equal, 0 differ, 0 missing, 0 extra
   check_floorplan: outline, notch, utilization, macros, halos, pins, layers and scan clean
   SCAN FLUSH PASS (1615 cycles, reset inputs at 0)
   PASS  drc          3 of 3 items passed, 4987 s
   OPEN  mutants      1 of 2 items passed, 2821 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF OPEN karajo_acq_eco (not signed off): 31 passed; open: mutants; not applicable: rebuilt, levels
   tree insertion spread 0.307 ns (limit 0.5) ok
   scan_clk    9616       -     2.677         -     0.579     2.392  ok
   VIEWS CHECK PASS
   XCHECK PASS

make exited with 0 after 4 h 1 min, since an open item does not fail the
target. The ECO's ``final.odb`` has the md5 sum of run 27's, so every layout
figure is run 27's. With the ECO rows in ``runs/signoff.csv`` its ``record``
item passed, and mutants are the one item left open. The supply feed points
of both layouts equal ``signoff/karajo_acq.sources.toml``, and the ECO views
were written to ``build/eco/views/`` and read back.

``signoff run signoff/karajo_acq_eco.toml --release`` on the same build,
where nothing may be open::

   FAIL  mutants      1 of 2 items passed, 640 s
   PASS  drc          3 of 3 items passed, 1036 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF FAIL karajo_acq_eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels

At a release nothing may be open, so the mutant item fails there, and every
other check passes as in the ``make signoff`` run.

Mutants
-------

The bar over all modules is 26 of 30, and the ECO bench catches 25. The
survivors are the same five as in run 27 (verification plan, Coverage and
mutants). Three attempts have been made on them:

* better tests. By our reading of the RTL none of the five changes a port
  (verification plan, Coverage and mutants), so a test can only reach them,
  not catch them. The new case ``quiet`` catches a planted scale of 0xF7FF,
  which every run passed before, but not mutant 23, which inverts a bit that
  the division shifts out before the scale is read. The mutant runs of run
  28 confirm that it survives;
* the tool's own proof, which replaces mutant 12 on 1.0, stops undecided on
  1.1 after its minute;
* the same ABC proof run by hand with an hour's limit, which ended after
  1,943 s with "Networks are UNDECIDED".

The miss stays in ``signoff/pending`` with its cause, and 1.1 is released as
not signed off.

Figures
-------

Timing is from ``signoff run`` on the extracted layouts, clocks from the
clock report on the same parasitics, in ns.

==============================  ===============  ===============
figure                          1.0 (run 28)     1.1 (run 28)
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
figure              run 28   goal
==================  =======  ====
cells added         1,426    1,600
cells removed       210      240
cells resized       1        100
cells moved         1        100
nets rerouted       2,890    4,000
==================  =======  ====

Stage times
-----------

=========================================  ==========
stage group                                wall time
=========================================  ==========
1.0 synthesis                              1 min
1.0 floorplan to detailed route            42 min
1.0 extraction, two ECO rounds, GDS        40 min
1.0 checks, ``signoff run``, clock report  1 h 48 min
and views, four-state run (beside ECO)
ECO synthesis                              1 min
ECO layout stage (cone copy to routing)    21 min
ECO extraction and two repair rounds, GDS  32 min
ECO ``signoff run`` (DRC 4,987 s)          about 1 h 30 min
ECO clock report, views, four-state run    about 10 min
whole run                                  4 h 1 min
=========================================  ==========

Not done
--------

The first ``--release`` run, started beside the ECO's own ``signoff run``
while the 1.0 checks were still running, was stopped by the kernel's
out-of-memory killer after 25 checks (exit 137). It was started again once
the 1.0 steps had finished, and the verdict above is the second run's.

The CI script compared the generated cases with ``tests/cases/`` from
``model/gen_cases.py`` alone, so at a4b5a96 it would fail on the new folder
``tests/cases/quiet``. The next commit lets it write that case with
``eco/quiet_case.py`` too. ``make signoff`` reads neither script, so the
release build is not affected. The E3, E6 and E8 faults of 1.0 are still open in
1.1.
