Lane count from the first placements
====================================

The plan sets ``LANES`` from the first synthesis and placement so that the
placed cell count comes nearest 31,000. Both runs below are the flow through
placement (``make ci-flow``, 4 threads) on the full RTL.

======  =================  ============  =========  ==================  ============
LANES   synthesized cells  of them       placed     of them ties        placed WNS
        (buffers aside)    flops         cells                          core_clk
======  =================  ============  =========  ==================  ============
32      52,940             10,414        67,707     9,729 (one a pin)   -0.747 ns
24      46,352             9,395         53,898     1,816 (8 a tie)     -0.211 ns
======  =================  ============  =========  ==================  ============

The 32-lane row is the first placement, before the ties were shared; the
24-lane row is the CI run of the flow on commit db6c4e4. Placed cells count
every placed instance except the ten macros: logic, repair buffers, ties and
the scan output gates (there is no fill or tap at this stage). The lanes cost about 540 placed cells
each, so no accepted lane count reaches 31,000. We set ``LANES`` = 24, the
nearest, and the block stays about 74% above the plan's estimate. The
difference is spread over the units: the back end (DFT, exact P x M product)
and the status copies across the crossings are the largest gaps against the
plan's table.

At 24 lanes a full 1,024-phase window takes 43 passes (90,300 cycles), inside
the 120,000 cycles between two L1 captures, and an L5 pass takes two phases.

Not checked: the cell count after the clock tree and routing, which add repair
buffers and tree cells.
