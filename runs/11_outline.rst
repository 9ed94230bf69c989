Outline at RTL freeze
=====================

The floorplan sizes the L from the synthesized area without ABC's buffers, so
that cells and macros fill 52% of the L core at the start. Placement, the
trees and repair then add buffers, ties and scan, and the cells grew by about
40% on the way to the routed layout. These are the areas measured on the
frozen RTL (commit 614baba) in run 16, and the outline that 52% of them
would give. The die is a square of side S without its northeast quarter,
with a core margin m of 20 um, as the flow document derives it:

   (S - 2m)^2 - (S/2)^2 = (cell area + macro area) / 0.52

=========================================  ====================  =======================
figure                                     value                 source
=========================================  ====================  =======================
synthesized cells, all / without buffers   92,895 / 46,416       sign-off 16, size
synthesized cell area without buffers      797,256 um2           run 16, floorplan
cell area after placement                  994,291 um2           run 16, floorplan check
cell area of the routed layout (no fill)   1,113,147 um2         sign-off 16, placement
macro area (ten SRAMs)                     1,504,310 um2         sign-off 16, placement
L core of the current outline              4,440,194 um2         run 16, floorplan check
current die, bounding box                  2483.52 x 2487.24 um  sign-off 16, placement
utilization of the L now, placed / routed  56.3% / 58.9%         computed
=========================================  ====================  =======================

At 52%, the routed area gives an L core of 5,033,572 um2, so S = 2644.1 um: a
bounding box of 2644.1 by 2644.1 um, the notch 1322.1 by 1322.1 um, and each leg
1322.1 um wide. The placed area alone would give S = 2584.6 um. The current
die, sized from the synthesized area, is 4 to 6% narrower than either.

Nothing here changes the floorplan, which keeps the die that the
synthesized area gives. The outline to fix as the goal is the one above for
the routed area, or the current one with the start utilization read from
synthesis, as the plan states it; the two differ by about 160 um a side.
