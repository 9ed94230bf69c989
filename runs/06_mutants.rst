Mutants on the first passing bench
==================================

``signoff run signoff/karajo_acq.toml --only mutants`` drew 30 mutants over all
modules and 20 more in control logic. It first runs every bench run on the RTL
as Yosys reads it, and that run failed: the capture checksums differed from
the RTL's::

   with no mutant on, run test=workload of karajo_tb does not pass on the RTL
   as Yosys reads it: ... L1 capture of epoch 1 has checksum eb56d62f,
   expected c3b9da07

A side-by-side simulation of ``l1_capture`` and its Yosys reading showed only
the low nibble of each capture word surviving. Small test modules then showed
that read_slang misreads an indexed part-select with a variable base on the
left-hand side (822 of 1,000 random vectors wrong), in ``always_comb`` and in
``always_ff`` alike, while right-hand-side selects and single-bit or array
indices are read correctly. Synthesis uses the same frontend, so every netlist
before the fix packed the captures and wrote the cell store wrongly. The three
such writes (L1 and L5 word packing, the byte write of the test unit) now use
constant slots.

With that fixed, the figures were:

=============  =================  =================  ======
draw           first bench        improved bench     bar
=============  =================  =================  ======
all modules    21 of 30 (70%)     22 of 30 (73%)     85%
control logic  11 of 20 (55%)     14 of 20 (70%)     70%
=============  =================  =================  ======

The improved bench added an L1 reset while the ring is held in reset, twelve
STARTs behind an ABORT, an exact count of flagged captures, and an
acquisition in which every cell is decided before the L5 passes. The
all-modules bar is not met and stands in signoff/pending. Of the eight
survivors of that draw, the analysis found no input that changes an output for
``sum_valid`` never reset, a DROP-to-RISE link step, divider bit 11 before it
is shifted out, ``pass_busy`` cleared early, the bank enables held on, and the
mask bit of bin 1 set while idle; the tool did not prove them equivalent
either. Lane 23's L1 negate condition (rtl/lane.sv) and the always-open sum
clock of lanes 6 to 11 are not yet understood. The L5 selection mutants need
ranks beyond 7, which no case reaches.

Later runs
----------

With the ``evidence`` case and the reset runs added since, CI on commit
3e45a2a caught 26 of 30 mutants over all modules (86.7%, bar 85%) and 14 of 20
in control logic (70%, bar 70%). The verification plan lists the survivors.
The run record Survivors of the CI mutant draw takes up each of them.
