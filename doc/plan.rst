=====================
Karajo-ACQ block plan
=====================

Karajo-ACQ is the acquisition engine of the tracker chip. While an acquisition
runs, it captures alternate milliseconds of L1 samples and, while the L5 front
end is on, milliseconds of L5 sign bits. It replays each capture through
``LANES`` correlator lanes, turns the partial sums into Doppler power with a
16-point DFT, and runs a sequential test on every cell of an aided window of up
to 1,024 half-chip code phases by 16 Doppler bins of 1 kHz. Cells that pass the
test leave the block as 32-bit reports. The level is ``karajo_acq``, one flat
block on IHP SG13G2 with ten SRAM macros and about 58,000 placed cells at 24
lanes.

This document is the specification of the function, the clocking and the
floorplan. The ports, registers and the behaviour seen from outside, including
resets, stops and colliding requests, are in the Karajo-ACQ interface
specification. Both are the reference for the RTL, the bit-exact model in
``model/`` and the testbench.

Lane count
==========

``LANES`` is the parameter of the top level, accepted from 24 to 32. The first
estimate put the block at about 31,000 placed cells, and ``LANES`` was to be
set to the count that came nearest it. The first placement at 32 lanes held
about 61,700 placed cells (the run records give the breakdown), so the block
is built with 24 lanes, the smallest accepted count. A full 1,024-phase window
then takes 43 passes, about 90,300 cycles, which still fits the 120,000 cycles
between two L1 captures.

Size
====

The planned size is now about 58,000 placed cells at 24 lanes, which is what
the routed layout of run 16 held (57,881 placed cells, sign-off 16). The
release layout of 1.0 (run 23) holds 63,937 placed cells, from the same
46,298 synthesized cells without buffers; the run records of runs 18 to 20
give the growth, which is in the clock trees, port buffers and repair. The
limits set the cell count to 116,000, twice the planned size, and the sign-off
size check allows 1.5 times that setting in synthesized cells. The earlier
setting was 62,000, twice the first estimate of 31,000, which allowed 93,000
synthesized cells, and the synthesized count of run 16 with ABC's buffers
(92,895) sat within 105 cells of it.

The block is about 87% above the first estimate. The table sets the first
estimate of each unit beside the cells that a hierarchical synthesis of the
frozen RTL (614baba) gives at 24 lanes. The estimate was made for 32 lanes, so
its lane row is 9,000 cells at 24 lanes and its total 27,100.

=====================================  ========  ===========  ======
unit                                   first     synthesized  flops
                                       estimate
=====================================  ========  ===========  ======
``lane_array``                         12,000    12,528       2,856
``code_gen`` (code walker)             1,500     875          111
``replay``, ``carrier_nco``,           2,000     2,228        453
``sample_broadcast``
``psum_writer``                                  676          77
``doppler_fft``                        4,500     5,956        929
``noise_norm``                         1,500     4,318        400
``llr_update``                         2,000     2,262        543
``report_queue``                       700       1,711        265
``l5_select``                                    3,606        402
``survivor_list``                      800       1,514        325
``sequencer``, ``phase_loader``        1,200     2,383        450
``core_status``                                  1,418        293
``l1_capture``, ``l5_capture``         1,500     3,833        748
capture links (``capture_link``)                 730          210
``ring_node``                          2,000     2,419        418
ring link and status snapshots                   4,035        1,027
``clock_reset``                        400       79           30
top level and wrappers                           267          58
total                                  30,100    50,838       9,595
=====================================  ========  ===========  ======

``scripts/unit_cells.py`` writes the table (``python3 scripts/unit_cells.py``,
about a minute). It synthesizes the RTL with Yosys and its slang frontend,
keeping the hierarchy, maps to the typical-corner IHP cells with the flow's
own ABC area script at the core period, and counts each unit with its
submodules. Buffers, delay cells and ties are left out, as they are in the
floorplan's sizing. Because no logic is shared or removed across a module
boundary, the total is 50,838 cells and 9,595 flops, where the flow's flat
synthesis of run 16 gives 46,416 cells without buffers and 9,395 flops. Of the
200 extra flops, 125 hold values that nothing reads, which the flat synthesis
removes: 51 bits of each capture description copied into the core, the 6 low
bits of the real and imaginary outputs of the last DFT stage, 5 configuration
bits in the sequencer and 6 single bits elsewhere. The
table therefore gives each unit's share, not the flow's exact count.

The gaps against the estimate, at 24 lanes, are these:

* The back end (``doppler_fft``, ``noise_norm``, ``llr_update``,
  ``report_queue`` and ``l5_select``) holds 17,853 cells against 8,700, about
  9,200 more. The exact noise scale needs a 33-bit divider and the table index
  a 26 by 16 bit product, there are two increment tables, the DFT keeps its
  delay lines in flops and computes each L5 lane twice, the report queue holds
  eight 32-bit entries in flops, and the ranking of listed phases for the L5
  passes (``l5_select``, 22 entries of score and list entry) was not in the
  estimate at all.
* The status copies across the crossings hold 6,183 cells (the ring link and
  its three snapshots, ``core_status`` and the two capture links), against
  none in the estimate. Every capture keeps its word count, checksum and epoch
  on both sides, and the three snapshots for the ring (489 bits) are held once
  in their source domains and once in the ring domain.
* The lanes hold 12,528 cells against 9,000, 522 a lane against 375. Each lane
  keeps 119 flops: its accumulators and code registers, the start state that
  the code walker loads for the next pass, its stage of the partial-sum chain
  and its epoch.
* The capture domains hold 3,833 cells against 1,500, for the checksums, word
  counts, epochs, level monitors and the capture description that waits for
  the core.
* The sequencer, phase loader and survivor list hold 3,897 against 2,000.

The other units lie within about 600 cells of their estimates. From
synthesis to the routed layout the count then grows by about 25% (46,416 to
57,881), where the plan allowed 12%, with repair buffers, clock-tree cells,
port repeaters, ties and the scan output gates.

Numbers used throughout
=======================

==========================  ===================================  ===========================
quantity                    value                                derivation
==========================  ===================================  ===========================
core clock                  120 MHz, 8.333 ns
L1 decimated rate           4.092 Msps                           16.368 Msps / 4
L1 samples per millisecond  4,092                                2 per half-chip of C/A
L5 samples per millisecond  20,460                               1 per L5 half-chip
capture length ``N``        512 words (64 to 512, step 16)       register ``CAP_WORDS``
L1 samples per capture      8N - 4 (4,092)                       8 samples per word
L5 samples per capture      40N - 20 (20,460)                    5 times the L1 count
L5 words per capture        ceil((40N - 20)/16) (1,279)          16 samples per word
L1 pass, start to start     the longer of 4N + LANES/2 + 9       replay or back end, below
                            and 32 LANES + 88 cycles (2,069)
L5 pass                     20N - 10 cycles (10,230) + overhead  2 samples a cycle
window                      up to 1,024 phases x 16 bins         register ``WIN_LEN``
full-window dwell           ceil(WIN_LEN/LANES) L1 passes        43 at 24 lanes
L5 phases per pass          G = floor(LANES/10)                  2 at 24 lanes
L5 passes per dwell         at most 11                           113,300 cycles, inside 1 ms
==========================  ===================================  ===========================

An L1 pass is bound by its replay or by the back end, whichever is longer. The
replay reads a word every four cycles and delivers ``4N - 2`` sample pairs, one
a cycle. Its last partial sums are written ``LANES/2 + 11`` cycles after the
last pair, when the partial-sum chain has drained, so the replay takes
``4N + LANES/2 + 9`` cycles from start to start (2,069 at 24 lanes and 2,073 at
32 lanes, at 512 words). When the last interval, ``N/4 - 2`` pairs, is shorter
than the drain of ``LANES/2`` cycles, its capture waits for the difference. The DFT and test of a pass run during the next pass,
and a pass starts only when the test of the pass two before it has ended.
The back end of a pass takes ``32 LANES + 88`` cycles (856 at 24 lanes and
1,112 at 32 lanes): two DFT sweeps of 16 cycles a lane, three idle frames of
16 cycles between them while the last powers of the first sweep leave the DFT
and the noise scale is divided, and 40 cycles from the end of the second sweep
until its last cell is tested and the next pass starts. When the scale
saturates at 65,535 the divider skips its 16 steps and the sweeps are two
frames apart, 16 cycles less. The back end is the longer below 224 words
at 24 lanes and below 272 words at 32 lanes. The second pass of a dwell starts
after the replay of the first alone, because the back end is still empty, and
where the back end is the longer the third starts one cycle later than the
back end's figure (857 cycles at 24 lanes). The row's figure is the mean over
a dwell. Where the replay ends within the last 37 cycles of the back end, that
is where ``4N + LANES/2 + 9`` lies between ``32 LANES + 51`` and
``32 LANES + 88``, a pass can start as soon as the DFT before it has released
its half of the partial-sum buffer, and the pass after it then waits for the
back end. Single intervals (``CORE_CYCLES[15:0]``) then alternate between the
replay's figure and up to 40 cycles more, as at 208 words with 24 lanes
(replay 853 cycles, back end 856).

A dwell uses one L1 capture and, in a list dwell with L5 on, one L5 capture. In
the steady state at 512 words an acquisition repeats every two milliseconds: L1
is captured in the even millisecond and replayed in the odd one, L5 is captured
in the odd millisecond and replayed in the following even one. Both buffers are
released as soon as their passes end, and a capture starts at the first
millisecond boundary at which its buffer is free, so the block settles into this
rhythm by itself.

At shorter captures the epoch shrinks with ``N`` while the back end of a pass
does not, so a dwell of many passes spans more than one epoch and the next dwell
takes a later capture. At 64 words an epoch is about 14,900 cycles, and a
full-window dwell at 24 lanes (43 passes, nearly all of 856 cycles) releases its
L1 buffer about 35,700 cycles, 2.4 epochs, after it starts. Its capture is
epoch ``E``, so the buffer is free again only at boundary ``E+4``, and the next
dwell takes epoch ``E+4``.

Samples
=======

Both front ends deliver 2-bit sign-magnitude samples on I and Q. Bit 1 is the
sign (1 for negative) and bit 0 the magnitude (1 for 3), so a sample is one of
-3, -1, +1, +3.

L1 capture
----------

The L1 domain counts the samples it takes. A sample is taken on every rising
edge of ``l1_clk`` while the domain is out of reset and not stopped (see the
stop handshake in the interface specification). The taken samples are split into
epochs of ``E1 = 32N - 16`` samples, numbered from 0 after the L1 reset, and an
epoch is the block's L1 millisecond (16,368 samples at ``N`` = 512). A start
that arms the domain with another ``CAP_WORDS`` changes the epoch length at
once: the epoch in progress ends at ``32N - 16`` taken samples of the new
``N``, or at the next sample if it already has more. After an L1 reset the
epochs are of 512 words until a start arms the domain.

Decimated sample ``j`` of an epoch is the sum ``S`` of taken samples ``4j`` to
``4j+3``, done separately for I and Q. ``S`` is even and lies in -12 to +12. Its
sign bit is ``S < 0`` and its magnitude bit is ``|S| >= 6``. A word holds eight
decimated samples. Sample ``k`` of the word (k = 0 to 7) takes bits ``4k+3``
(I sign), ``4k+2`` (I magnitude), ``4k+1`` (Q sign) and ``4k`` (Q magnitude).
Word ``N-1`` holds only four samples, and its upper 16 bits are written as 0.

A capture writes words 0 to ``N-1`` of one epoch into ``u_l1_buf`` at addresses
0 to ``N-1``. It starts at the first epoch boundary at which the acquisition is
armed and the buffer is free, and it is complete when word ``N-1`` is written.

L5 capture
----------

The L5 domain counts the samples it takes in the same way, from 0 after the L5
reset. A capture keeps only the sign bits. Sample ``k`` of a word (k = 0 to 15)
takes bits ``2k+1`` (I sign) and ``2k`` (Q sign). A capture holds ``40N - 20``
samples in ``W5 = ceil((40N-20)/16)`` words. Word ``i`` goes to buffer
``u_l5_buf[i/512]`` at address ``i mod 512``, and unused slots of the last word
are 0.

An L5 capture starts at an L1 epoch boundary. The L1 domain sends its 24-bit
epoch count to the L5 domain as a Gray code, and the L5 domain synchronizes each
bit with two flip-flops. The code steps at most once in 124 us and only one bit
changes at a step, so the L5 domain never sees a code that the L1 domain did
not send. The edge at which the L5 domain sees a step, and with it the boundary
sample, is given in the interface specification (Samples, Millisecond
boundaries). The first sample of the capture is the one taken
``L5_START_DELAY`` samples after the boundary sample. A capture starts only at a
boundary seen while the L5 buffer is free and the acquisition is armed for L5.
A start arms L5 when ``L5_ENABLE`` is set and ``L5_PASSES`` is above 0,
otherwise no L5 capture is made.
The index of its first sample is kept for the status registers, and the full
24-bit epoch of its boundary goes to the core with the capture so that the core
can pair it with an L1 capture (see L5 evidence).

After an L5 reset, after an L1 reset and after every stop of ``l5_clk``, the L5
domain waits until its synchronizers hold codes sampled after the event, takes
the code as a new reference and sees a boundary only at the next change. A
two-bit counter of taken samples, cleared by each of these events, gates the
compare. The rule thus holds by construction, and not because the link to the
core happens to come up later than the synchronizers fill, as in release 1.0.
For an L1 reset the counter is cleared through the L5 domain's copy of that
reset, which must arrive less than one L5 period after the cleared code. The
constraints bound that path to 24 ns (Clocking).
Any number of steps during a stop is never taken as a boundary. A capture in
progress when ``l5_clk`` stopped resumes at once and is flagged, and so is a
capture that was waiting out its ``L5_START_DELAY``.

Checksums
---------

Each capture keeps a word count and a 32-bit checksum of the words written,
and the core keeps the same pair for the words it reads in each pass. The
checksum starts at 0, and each word ``w`` in address order updates it to
``rotl1(c) ^ w``, where ``rotl1`` rotates left by one bit.

Replay and carrier
==================

A pass reads its capture from address 0 and delivers two samples a cycle, in
order: ``8N - 4`` samples for L1 and ``40N - 20`` for L5. Sample ``n`` of the
pass counts from 0.

The carrier NCO holds a 32-bit phase that is 0 at sample 0 and advances by the
Doppler word once a sample, wrapping modulo 2^32. For L1 the word is the
register ``DOPPLER`` (two's complement, ``round(f / 4.092 MHz * 2^32)``). For L5
it is ``W5 = floor(DOPPLER * 39151 / 2^18)``, which is ``DOPPLER * 23/154`` to
within 2 parts in a million: the L5 Doppler is 115/154 of the L1 Doppler and the
L5 sample rate is five times the decimated L1 rate.

The octant ``k`` = phase bits [31:29] selects a rotation with

=====  ==  ==  ==  ==  ==  ==  ==  ==
k      0   1   2   3   4   5   6   7
=====  ==  ==  ==  ==  ==  ==  ==  ==
cos    2   1   -1  -2  -2  -1  1   2
sin    1   2   2   1   -1  -2  -2  -1
=====  ==  ==  ==  ==  ==  ==  ==  ==

and the wiped sample is ``I' = I*cos + Q*sin`` and ``Q' = Q*cos - I*sin``, each
in -9 to +9. An L5 sample has only its sign, so its I and Q are -1 or +1 and
``I'``, ``Q'`` lie in -3 to +3. ``sample_broadcast`` carries the two wiped
samples of a cycle to every lane through two register stages.

Codes and lanes
===============

Code generators
---------------

The C/A code uses two 10-stage registers, with stage 1 in bit 0 and the output
taken from stage 10 (bit 9). Each step shifts toward stage 10 and loads stage 1
with the feedback, ``s3 ^ s10`` for G1 and ``s2 ^ s3 ^ s6 ^ s8 ^ s9 ^ s10`` for
G2. At chip 0, G1 is all ones and G2 holds the register ``CA_G2_INIT``, which
selects the satellite. Chip ``c`` is ``g1[9] ^ g2[9]`` after ``c`` steps, and
the code repeats every 1,023 chips.

The L5 pilot code uses two 13-stage registers in the same layout. XA feeds back
``s9 ^ s10 ^ s12 ^ s13`` and XB ``s1 ^ s3 ^ s4 ^ s6 ^ s7 ^ s8 ^ s12 ^ s13``. At
chip 0, XA is all ones and XB holds ``L5_XB_INIT``. XA is set to all ones again
at chip 8,190, and both registers restart at chip 10,230, the code period. Chip
``c`` is ``xa[12] ^ xb[12]``. A chip bit of 0 multiplies by +1 and a chip bit of
1 by -1.

Lane phases
-----------

A lane at L1 code phase ``p`` (0 to 2,045 half-chips) multiplies sample ``n``
by C/A chip ``floor((floor(n/2) + p) / 2) mod 1023``. A lane at L5 code phase
``q`` (0 to 20,459 L5 half-chips) multiplies sample ``n`` by L5 chip
``floor((n + q) / 2) mod 10230``. Both samples of a cycle use the same chip in
L1 passes. A window index ``w`` (0 to ``WIN_LEN - 1``) is the phase
``p = (WIN_START + w) mod 2046``.

In pass ``k`` of a full-window dwell, lane ``l`` takes window index
``k*LANES + l``, and is valid when that index is below ``WIN_LEN``. In pass
``k`` of a list dwell, lane ``l`` takes list entry ``k*LANES + l``, valid when
below the list length. Invalid lanes run but take no part in the noise
estimate, the test, the list or the L5 selection, so every window length from 1
to 1,024 is searched exactly.

In an L5 pass, group ``g`` (0 to ``G - 1``) takes one selected L1 phase ``p_g``
and lanes ``10g`` to ``10g+9``. Lane ``10g + j`` is at
``q = (10*p_g + L5_PHASE_ADJ + j - 5) mod 20460``, so the ten lanes cover the
L1 half-chip around ``p_g``. Lanes from ``10G`` upward, and the groups of a
last pass with fewer phases, are invalid.

The code walker loads every lane's start state for the next pass while the
current pass runs, so that each lane starts the pass at its own chip and half.
A pass starts only when the walker has finished.

Partial sums
------------

Each lane accumulates ``chip * I'`` and ``chip * Q'`` over an interval of
``N/2`` samples for L1 and ``5N/2`` samples for L5. There are 16 intervals a
pass; the last one ends with the capture, so it is 4 (L1) or 20 (L5) samples
short. At the end of interval ``i`` the sum becomes an 8-bit partial sum
``sat8(acc >>> shift)``, an arithmetic shift by ``PSUM_SHIFT_L1`` or
``PSUM_SHIFT_L5`` followed by saturation to -128 to +127.

The partial sums go to ``u_psum_buf``, whose two halves of 256 words swap at
each pass boundary. Partial sum ``i`` of lanes ``2m`` and ``2m+1`` is word
``half*256 + i*16 + m``, with lane ``2m`` in bits [15:0] (I in [7:0], Q in
[15:8]) and lane ``2m+1`` in bits [31:16] in the same order.

In an L5 pass each lane also records its epoch index ``e``, the interval that
contains sample ``(-q) mod 20460``, where L5 chip 0 starts. A lane whose chip 0
does not start inside the capture has ``e`` = 15; for an odd ``q`` sample 0 is
the second half of chip 0 and does not count as a start.

Doppler power
=============

The DFT of the 16 partial sums ``x[n]`` of a lane is computed exactly in
integers:

``X[k] = sum over n of x[n] * (C[(n*k) mod 16] - j*S[(n*k) mod 16])``

with ``C[m] = round(64*cos(2*pi*m/16))`` and ``S[m] = round(64*sin(2*pi*m/16))``:

==  ==  ==  ==  ==  ==  ===  ===  ===  ===  ===  ===  ===  ===  ===  ========
m   0   1   2   3   4   5    6    7    8    9    10   11   12   13   14   15
==  ==  ==  ==  ==  ==  ===  ===  ===  ===  ===  ===  ===  ===  ===  ========
C   64  59  45  24  0   -24  -45  -59  -64  -59  -45  -24  0    24   45   59
S   0   24  45  59  64  59   45   24   0    -24  -45  -59  -64  -59  -45  -24
==  ==  ==  ==  ==  ==  ===  ===  ===  ===  ===  ===  ===  ===  ===  ========

The table is symmetric under a quarter turn, so a radix-4 structure with exact
arithmetic gives the same result as the direct sum. The power of bin ``k`` is
``P = (Re X >>> 6)^2 + (Im X >>> 6)^2``, a 26-bit unsigned number. Bin ``k`` is a
residual Doppler of ``k`` kHz for ``k < 8`` and ``k - 16`` kHz otherwise.

``doppler_fft`` reads the half of ``u_psum_buf`` that the lanes are not writing
and makes two sweeps over the valid lanes of the pass. The first gives the noise
estimate, the second the powers for the test. In an L5 pass the second sweep
computes each lane twice, once as read and once with partial sums ``e+1`` to 15
negated, because the pilot's secondary code can change sign at the epoch. The
negation is exact, so -128 becomes +128.

The epoch indices are held with their half of ``u_psum_buf``. The second sweep
of a pass runs while the next pass writes the other half, and at 30 lanes or
more an L5 DFT (1,488 cycles at 30 lanes, 93 frames of 16) outlasts a 64-word L5 pass (1,270 cycles).
The lanes therefore load the indices of a pass only when the pass has ended and
the DFT of the pass before it has released the other half. The next pass needs
that half before it can start, so the indices stay unchanged until the DFT of
their own pass has read its last partial sum.

Noise estimate and increments
=============================

From the first sweep, ``S`` is the sum of ``P`` over all 16 bins of the ``V``
valid lanes, whatever their masks (for L5, of the partial sums as read). The scale of the pass is

``M = min(65535, floor(V * 2^26 / max(S, 1)))``

and a power maps to the table index ``idx = min(63, floor(P * M / 2^20))``,
which is four times the power over the mean noise power of a bin. Each pass is
normalized by its own estimate, so the first pass of an acquisition and the
passes after a reset are scaled like any other.

The increment is a signed byte from one of two tables. The L1 table is
``8 * ln(p1/p0)`` over each index interval, for a noise power with an
exponential distribution of mean 1 and a signal at a normalized power of 4,
rounded. The L5 table is the same ratio for the largest of 40 such powers (ten
lanes, two bins, two sweeps), so that its mean under noise is negative.

========  ====================================================================
table     increments for idx = 0 to 63
========  ====================================================================
L1        -28 -23 -18 -14 -11 -8 -5 -2 0 3 5 7 10 12 14 15 17 19 21 23 24 26
          28 29 31 32 34 35 37 38 39 41 42 44 45 46 47 49 50 51 52 54 55 56
          57 58 59 60 62 63 64 65 66 67 68 69 70 71 72 73 74 75 76 82
L5        -28 -25 -23 -21 -19 -17 -15 -14 -12 -11 -10 -9 -8 -6 -5 -4 -3 -2
          -1 0 1 2 3 4 5 6 7 8 9 10 12 13 14 15 16 17 19 20 21 22 23 24 26
          27 28 29 30 31 32 33 34 35 37 38 39 40 41 42 43 44 45 46 47 52
========  ====================================================================

Under noise the L1 increments average -14.7 and the L5 increments -2.6 a dwell,
and with the design signal +20.6 and +4.4. The tables are generated by
``model/tables.py``.

Sequential test
===============

Cell store
----------

Each cell of the window keeps a signed 8-bit log-likelihood in ``u_llr_bank0``
to ``u_llr_bank3``. Window index ``w`` lives in bank ``w mod 4``. Bins 0 to 7
are word ``2*(w/4)`` and bins 8 to 15 word ``2*(w/4) + 1``, with bin ``k`` in
byte ``k mod 8`` (bits ``8*(k mod 8) + 7`` down to ``8*(k mod 8)``). The value
``0x80`` marks a decided cell, and a live cell lies in -127 to +127. A start
clears all four banks to 0 in 512 cycles.

Update
------

``llr_update`` takes one cell a cycle, lanes in order and bins 0 to 15 within a
lane. For a cell that is not decided, the new value is
``v = clamp(old + inc, -127, 127)`` and then

* ``v >= ACCEPT_TH``: when the report queue has a free entry, a report is
  queued and the cell becomes ``0x80``; otherwise the cell keeps ``v`` and is
  tested again at its next update;
* ``v <= DISMISS_TH``: the cell becomes ``0x80``;
* otherwise the cell keeps ``v``.

A read, add, compare and write-back of a word takes five cycles. The eight cells
of a word arrive in consecutive cycles, so the word is read once, each cell
takes the bytes updated before it by forwarding, and the word is written once
after its last cell. The four banks let the read of the next word overlap the
write of the last one. A decided cell is never changed again.

A pass whose capture is flagged reads the cells and computes the survivor masks
but writes nothing and queues no report.

Reports
-------

======  ===================================================================
bits    field
======  ===================================================================
31      band: 0 decided in an L1 pass, 1 in an L5 pass
30:20   code phase ``p`` in half-chips (0 to 2,045)
19:16   Doppler bin ``k``
15:8    the value ``v`` that met ``ACCEPT_TH``
7:0     dwell number since the start, saturating at 255
======  ===================================================================

Reports leave in the order their cells were tested, through an eight-entry
queue to the valid/ready link.

Survivor list
=============

A phase survives while at least one of its bins is undecided, and its mask has
bit ``k`` set for each undecided bin. A list entry is a 32-bit word with the
window index in bits [9:0] and the mask in bits [25:10]; bits [31:26] are 0.

During a full-window dwell the masks of the valid lanes are appended to
``u_list_buf`` in test order. When the dwell ends with at most 512 surviving
phases, the list is complete and the following dwells are list dwells. With
more, the entries are dropped, the list length reads 0, and the next dwell
covers the whole window again. Compaction also follows the last list dwell, so
the list length at the end is the compacted one.

In a list dwell the lanes take the entries in order, and each entry's new mask
is written back in place after its L1 update and again after an L5 update.
Between dwells, compaction reads the entries in order, one a cycle, and writes
each entry with a nonzero mask to the next free place below the read address,
so order is kept. 512 entries are compacted within 520 cycles. An acquisition
ends when the list is empty after compaction or after ``MAX_DWELLS`` dwells.

L5 evidence
===========

In a list dwell with ``L5_ENABLE`` set and ``L5_PASSES`` above 0, the L5
passes follow the L1 passes. The candidates are the listed phases with a nonzero
mask after the L1 update, ranked by their largest undecided log-likelihood, and
on a tie by list order, once after the dwell's L1 passes. The first
``G * L5_PASSES`` of them are taken, only passes with at least one group run, and L5
pass ``j`` takes ranks ``j*G`` to ``j*G + G - 1``. ``L5_PASSES`` is limited to
11, so the L5 passes of a dwell fit into the millisecond in which the next L1
capture is taken.

For L1 bin ``b`` with residual Doppler ``d`` kHz (``d = b`` or ``b - 16``) the
scaled L5 Doppler is ``115*d/154`` kHz. Its two neighbouring L5 bins are
``lo = floor(115*d/154) mod 16`` and ``lo + 1 mod 16``:

=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
b      0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
lo     0   0   1   2   2   3   4   5   10  10  11  12  13  13  14  15
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

For each group, ``z5`` of bin ``b`` is the largest power over the ten lanes, both
sweeps and bins ``lo`` and ``lo+1``. Its index, with the pass's own ``M`` from
the first sweep, selects an L5 increment, and cell ``(w, b)`` is updated and
tested as above, with band 1 on its report. A flagged L5 capture makes no
update. When no complete L5 capture is available and the L5 front end is
stopped, the dwell's L5 evidence is skipped and counted.

Pairing with the L1 capture
---------------------------

A dwell whose L1 capture is epoch ``E`` replays only an L5 capture that began
at boundary ``E``, and with 512-word captures also one that began at ``E+1``.
Normally the L5 capture begins at the same boundary as the L1 capture. It
begins one epoch later when the previous dwell's L5 passes still hold the
buffer at boundary ``E``.

The rule follows from what an L5 lane measures. Its phase ``q`` is derived
from the L1 phase ``p``, which counts from the first sample of the L1
capture, and ``L5_PHASE_ADJ`` holds the fixed delay from a boundary to the L5
capture start. That holds for boundary ``E``. At 512 words an epoch is one
period of both codes, so a capture from boundary ``E+1`` sees the same phase
except for one millisecond of code Doppler, about 0.07 L5 half-chips at an L1
Doppler of 5 kHz. A stop of ``l1_clk`` between the two starts then falls
inside the L1 capture, which is flagged. An L5 capture from before boundary
``E`` was taken across epochs that the L1 capture does not cover. A stop of
``l1_clk`` there moves every satellite by the length of the stop while neither
capture is flagged, and the ten lanes look beside the signal. This is the
drift of review findings R5 and R8, between two captures instead of inside one
or across a start. A capture from ``E+2`` or later has the same gap after the
L1 capture. At shorter captures an epoch is not a code period. A capture from
boundary ``E+1`` would be replayed at the phases planned for boundary ``E``
while its code has moved on by ``40N - 20`` L5 half-chips, so its L5
increments would be those of noise even on a true cell. Below 512 words it is
therefore given back unread, and the dwell skips its L5 evidence at once,
because no capture of boundary ``E`` or ``E+1`` can follow it. Short captures,
which serve tests, thus give L5 evidence in fewer dwells. With 64-word
captures, 11 L5 passes and ``L5_START_DELAY`` 200, most list dwells skip their
L5 evidence.

An L5 capture carries the full epoch ``B`` of its boundary, and the sequencer
takes the lag ``B - E`` as a signed 24-bit number. While a dwell runs its L1
passes or waits for an L5 capture, it gives back unread every complete L5
capture of a negative lag, and below 512 words one of lag 1, after which it
skips its L5 evidence. A capture of lag 2 or more is newer than the dwell
can use. A dwell that finds one while it waits skips its L5 evidence, and the
capture stays for a later dwell, which may pair it. A dwell that finds an older
capture while it waits skips as well, because boundary ``E+1`` has then passed
with the buffer in use. Once the dwell can no longer take L5 evidence, a
capture of lag 0 or less is given back unread, and so is one of lag 1 at 512
words, since the next capture pairs at lag 1 there. Below 512 words one of lag
1 stays until the next dwell takes its L1 capture, which is of epoch ``E+1``
when ``l1_clk`` stopped before that epoch began and of ``E+2`` or later
otherwise, so that dwell pairs it or gives it back. A newer one stays. The interface specification
gives the outcomes as a table (Samples, Pairing of L1 and L5 captures).

A dwell waits for a capture that pairs no longer than such a capture can take.
When the core sees the L1 capture of ``E`` complete, the L1 domain has already
stepped to epoch ``E+1``, unless ``l1_clk`` stopped just before the first sample
of ``E+1``. An L5 capture of boundary ``E`` or ``E+1``, if one began, is then
complete and seen by the core after at most four L5 edges of synchronizers, 255
samples of ``L5_START_DELAY``, ``40N - 20`` samples and two core cycles, about
``235N + 1,420`` core cycles while ``l5_clk`` runs. The sequencer counts
``core_clk`` cycles from the moment the dwell takes its L1 capture, and a dwell
that has no capture that pairs after ``256N + 2,048`` cycles (133,120 at 512
words, 18,432 at 64) skips its L5 evidence. When boundary ``E+1`` passed
without a capture, the next capture is that of ``E+2``, which a stop of
``l1_clk`` can put off for any time, so without the limit the last dwell and
``BUSY`` would stay up for as long as the stop. For the same reason the dwell
does not wait for step ``E+1`` when ``l1_clk`` stopped just before it, and a
capture of ``E+1`` that completes after the limit stays for the next dwell
below 512 words.
While ``l5_clk`` is stopped the dwell skips at once, as above.

The L5 domain can fall one boundary out of step with the L1 captures, for
example after an L5 reset while the dwell's L1 capture is in progress. Its
next capture then begins one epoch after the next L1 capture. With 64-word
captures an L5 capture lasts a whole epoch and keeps the buffer busy at the
next boundary, so the domain would take every second boundary, always the one
after each dwell's L1 epoch, to the end of the acquisition. Each such capture
is given back at lag 1 below 512 words, or at lag -1 after the dwell. Below
512 words, when the sequencer gives a capture back at one of these lags, or
sees an L5 reset before the dwell has released ``u_l1_buf``, it holds the L5
arm level low until the next release of ``u_l1_buf``, and every dwell that has
not released it by then skips its L5 evidence. Both domains then begin their
next captures at the same free boundary, and later dwells pair as before. At
512 words a capture of lag 1 pairs, so the block keeps no such hold there.

A kept capture cannot hold the L5 buffer for good. Each dwell takes an L1
capture at least one epoch after the one before, and two unless ``l1_clk``
stopped before the next epoch began, so the lag of a kept capture falls with
every dwell until one pairs it or gives it back. The
end of the acquisition, a start (through the arming generation) and a reset of
the core or of the L5 domain give it back as well. The compare is exact while a
capture waits less than 2^23 epochs, which only a long ``core_clk`` stop in the
middle of an acquisition can exceed. The interface specification gives that
limit in time for each capture length and what happens beyond it.

Release 1.0 carried the epoch modulo 4. A capture of ``E+2`` then looked older
and was given back. With 64-word captures, 11 L5 passes and ``L5_START_DELAY``
200, the dwells fall into a rhythm in which every L5 capture is two epochs
ahead of the dwell that finds it, so that no dwell after the first few gets L5
evidence. Release 1.1 keeps such a capture, and the next dwell pairs it. A
capture of ``E+4``, possible after a long ``core_clk`` stop, paired with dwell
``E`` in release 1.0.

For example, take a dwell 0 of one pass on 64-word captures with
``L5_START_DELAY`` 200. Its L1 capture is epoch 1 and its only pass ends before
the L5 capture of boundary 1 is complete. That capture is given back when it
completes, the L5 domain captures boundary 3, and dwell 1 pairs it with its L1
capture of epoch 3.

Sequencer
=========

A start clears the cell store and the list, sets the dwell number to 0 and arms
both captures. Each capture link sends an arming as a two-bit generation in
Gray steps with the capture configuration, and the capture domain returns the
generation it has taken. A link sends a new arming only once it sees the last one returned, so a
start that meets a stopped capture clock or a link that is down waits in the
link, and the domain never holds an older arming under the generation in force.
The arm level, which lets the domain begin captures, is low while an arming
waits and rises one cycle after the data. The domain takes the arming data when
the synchronized level rises, or when the synchronized generation changes while
the level is high, which is how it sees an end and a start, or a core reset and
a start, inside one stop of its clock. It takes no data while the level is low,
so after its own reset it keeps the reset capture length until a start arms it,
but it drops a capture in progress at every change of generation. Both arm
levels fall as soon as the acquisition stops, at an ``ABORT`` or an L1 reset,
and not only at its end, so a domain whose link comes up while the core still
drains takes no arming.
A capture carries the generation under which it began, and the core takes only
a capture of the generation it last sent while no arming waits. One that began
before the start is released unread when it completes, and one still in
progress when the new arming reaches its domain is dropped without writing
another word, so the first dwell uses a millisecond that began after the start.
Each dwell then

1. waits for an L1 capture of the current generation,
2. runs its L1 passes, overlapping the DFT and test of pass ``k`` with pass
   ``k+1``, and releases ``u_l1_buf`` after the last one,
3. in a list dwell with L5 on, waits for an L5 capture that pairs with its L1
   capture (or skips, see above), runs the L5 passes and releases the L5
   buffers,
4. in a dwell without L5 passes, releases a complete L5 capture unread at the
   end of its L1 passes unless it is newer or, below 512 words, of the next
   boundary, and likewise a capture that completes later, so that L5 evidence
   never uses a stale millisecond,
5. compacts the list, or after a full-window dwell decides whether the list is
   complete,
6. ends the acquisition when the list is empty or ``MAX_DWELLS`` is reached.

An abort ends the acquisition after the SRAM accesses in flight, and an L1
reset during an acquisition aborts it with its own status bit, because it moves
the L1 epochs and so the code-phase origin of every cell.

Clocking
========

=============  ==========  ===============================  ===============================
clock          period      source                           drives
=============  ==========  ===============================  ===============================
``core_clk``   8.333 ns    chip clock controller            replay to reports, sequencer
``l1_clk``     61.095 ns   L1 front end                     L1 capture, L1 level monitor
``l5_clk``     48.876 ns   L5 front end, off when unused    L5 capture, L5 level monitor
``ring_clk``   40.0 ns     always-on domain                 ring node, registers
``scan_clk``   40.0 ns     tester, shift mode only          every chain
=============  ==========  ===============================  ===============================

The functional clocks are asynchronous to each other. Each enters through a
``clock_mux`` that selects ``scan_clk`` when ``scan_mode`` is high. Every
crossing is synchronized with ``sync_2ff`` or qualified by a synchronized
handshake, and is bounded in the constraints by a maximum delay of the smaller
period with clock latency ignored. Each domain's reset asserts asynchronously
and releases through its own ``reset_sync``. The core reset feeds one release
stage in each floorplan region, all of equal depth, so every core flop leaves
reset in the same cycle and each stage has a whole cycle of recovery margin.
The release stages are forced inactive by ``scan_mode`` and are kept off the
scan chains.

A reset of one domain clears its side of every crossing at once, and the other
side drops the link through a partner-reset synchronizer of two stages. The
pointers and event toggles of the links (capture and release pointers, start,
abort, end and drop toggles) are taken through ``sync_3ff``, one stage more, so
the link is down before a cleared pointer or toggle can look like an event.
The core's ring link sees a ring reset two edges after it arrives, or two edges
after ``core_clk`` restarts, and it restarts its end and drop toggles with the
events of those two edges and of the edge at which it clears them, so that an
end made after the reset is still reported. The ring node does the same with
its start and abort toggles at a core reset, so that a START or ABORT taken
after the reset reaches the core when it leaves reset.
The ring node's copy of the core's busy level is cleared only by the core
reset, so a read in the first frame after a ring reset finds that level.
This holds when the reset reaches the partner-reset synchronizer within one
period of the receiving clock. ``core_rst_n`` is bounded to 8.333 ns everywhere,
and the constraints bound ``ring_rst_n``, ``l1_rst_n`` and ``l5_rst_n`` to 6.0
ns at the core's links. The L5 domain's own copy of the L1 reset, which closes
its epoch compare, is bounded to 24 ns, half an L5 period.

Every functional tree is built to at most 2.4 ns from its mux and within 0.5 ns
of the others. ``core_clk`` then meets its 3.0 ns insertion and 0.6 ns skew
limits, and ``scan_clk``, which reaches every flop through the four trees, meets
2.7 ns and 0.8 ns.

Floorplan
=========

The outline is an L, with the northeast quarter left to the L5 front end's ADC
and synthesizer. The core area is sized for 52% utilization of cells and
macros at the first synthesis, and fixed at RTL freeze.

===========================  ====================================================
region                       contents
===========================  ====================================================
northwest, capture leg       ``u_l1_buf`` and ``u_l5_buf0..2`` against the west
                             edge in two face-to-face pairs (``u_l1_buf``
                             lowest), capture logic in their channels, the L5
                             capture logic toward the notch
southwest, corner            lane groups, NCO, broadcast and code generator;
                             ``u_psum_buf`` toward the back-end leg,
                             ``u_list_buf`` on the south edge, sequencer and ring
                             node beside it
southeast, back-end leg      the four LLR banks in two face-to-face pairs in the
                             southeast corner; DFT, normalization and test
                             between the corner and the banks; report queue at
                             the east edge above the banks
===========================  ====================================================

L1 pins are on the west edge near ``u_l1_buf`` and L5 pins on both notch edges
near the inner corner. Ring, scan and clock pins are on the south edge, with
``core_clk`` and ``scan_clk`` below the corner region. Reports and stop
handshakes are on the east edge; the stop controllers sit in their own domains'
regions and only their port wires run east.

The power grid uses Metal5 horizontally and TopMetal1 vertically, with Metal1
rails. Metal5 straps cross the macros' Metal4 supply pins, and the block's supply
pins are the TopMetal1 straps. Signals route on Metal2 to Metal5. The static drop
limit is 3% of 1.2 V, 36 mV on each rail.

RTL freeze
==========

The RTL is frozen at commit 614baba. The last changes before the freeze came
from the first whole sign-off runs: the report queue and the FFT delay line
became packed arrays, because Yosys widened the unpacked arrays into longer
rows whose flop names the ``rtl`` check paired wrongly, and ``TEST`` now
resets with ``ACCEPT_TH`` 100, as the interface specification gives it.

The first change after the freeze went into ``rtl/`` before release 1.0,
because the bench's L5 pairing check failed on the frozen RTL: the Gray
millisecond count and the pairing of L5 captures described under L5 evidence.
It touches ``karajo_pkg``, ``capture_handoff``, ``l1_capture``,
``l5_capture``, ``karajo_acq``, ``acq_control`` and ``sequencer``, and it was
made in the RTL itself rather than as an ECO patch, so every netlist and
layout built before it is out of date.

Release 1.1 changes the same crossing and rules again. It was built as an ECO
on the layout of 1.0, with its RTL change kept as a patch, and ``rtl/`` now
holds that change, which the flow builds from synthesis. Its base is the RTL
of release 1.0, which is the frozen RTL of 614baba with the pairing fix of
9c1516f and what the release run of 1.0 built, and the change does not apply
to 614baba alone. It carries the 24-bit epoch count to L5, the full boundary
epoch in each capture description, the exact lag in the sequencer and the fill
gate in ``l5_capture``. Every register of release 1.0 keeps its name, so that
the layout change could find it. The upper 22 bits of the boundary epoch lie
above the other fields of the capture description for that reason, and the two
low count synchronizers of the pairing fix keep their instances. The flat
synthesis of the 1.1 RTL adds these flops:

=============================  =========================================  =====
unit                           registers                                  flops
=============================  =========================================  =====
``l1_capture``                 epoch code ``ms_count`` (2 to 24 bits)     22
``l5_capture``                 count synchronizers, ``count_late``,       112
                               ``reference``, ``capture_boundary``
                               (2 to 24 bits each), ``fill``
L5 capture description         boundary epoch in                          44
                               ``u_l5_capture.u_handoff`` and
                               ``u_l5_link``
L1 capture description         epoch bits [23:16] in ``u_l1_link``         8
``sequencer``                  ``dwell_boundary`` (2 to 24 bits)          22
total                                                                     208
=============================  =========================================  =====

The dwell takes the epoch of an L1 capture from its origin, so synthesis drops
the copy in the boundary field. The flow's synthesis of release 1.0, from the
release run, has 9,408 flops. That of the 1.1 RTL has 9,616 flops, 208 more,
and about 770 more cells without buffers, part of which is a different mapping
that ABC finds for the whole design. Run 16 synthesized the frozen RTL without
the pairing fix, so its 9,395 flops under Size are not the base of the change.
With the hierarchy kept (``scripts/unit_cells.py``) the three units that change
grow by 1,096 cells, while units that do not change move by up to about 100
cells either way.

The outline is fixed with the RTL. The run record "Outline at RTL freeze"
gives the measured cell and macro area and the L outline that 52%
utilization gives.
