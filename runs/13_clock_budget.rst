Clock budget on the sign-off parasitics
=======================================

The clock report used to read the tree stage's database with placement
estimates. It now reads the routed layout with the slow-corner parasitics
that ``signoff run`` extracts, and it breaks the latest and earliest sink of
every tree down stage by stage. This record gives its figures for run 16 and
shows where the insertion of each tree goes.

On run 16's layout (``make gds`` of commit 3e45a2a),
``signoff run signoff/karajo_acq.toml --only clocks --out build/signoff/karajo_acq -j 4``
extracted the parasitics (``PASS clocks 19 of 19 items passed, 444 s``), and
``make clock-report THREADS=4`` at commit 57f1d43 measured both modes in 49
seconds::

   parasitics  .../build/signoff/karajo_acq/parasitics/slow_1p08V_125C.spef
               *DATE "07:02:13 Wednesday December 23, 2026", md5 3b2fa1bd00354f7885ec385c6a2921ea
               every loaded driver annotated, 192 unloaded outputs without parasitics

   clock      flops  mux_ns insert_ns   tree_ns   skew_ns   mean_ns  verdict
   core_clk    7536   0.651     2.991     2.340     0.722     2.581  MISS
   l1_clk       466   0.368     2.175     1.807     0.139     2.160  ok
   l5_clk       488   0.557     2.437     1.880     0.175     2.407  ok
   ring_clk     905   0.524     2.371     1.847     0.131     2.345  ok
   tree insertion spread 0.533 ns (limit 0.5) MISS
   scan_clk    9395       -     3.325         -     0.733     2.893  MISS
   scan_clk at the muxes, ns: core_clk 0.985, l1_clk 0.925, l5_clk 1.093, ring_clk 0.949
   FAIL core_clk skew 0.722 ns over 0.600 ns
   FAIL tree insertion spread 0.533 ns over 0.500 ns
   FAIL scan_clk insertion 3.325 ns over 2.700 ns

The 192 unloaded outputs are the read data of the six SRAM ports that are
only written (port A of the four capture buffers, the list and the
partial-sum buffer).

Before and after
----------------

"Before" is the old report as run 16's build wrote it after the tree stage
(``cts.odb``, placement estimate). Insertion is the latest flop and skew the
latest less the earliest, each from the mean of early and late arrival.

===============================  ========  ==============  ==============
figure (ns)                      limit     before          after
===============================  ========  ==============  ==============
core_clk insertion, skew         3.0, 0.6  3.193, 0.649    2.991, 0.722
core_clk tree from its mux       2.4       2.444           2.340
l1_clk insertion, skew           2.7, 0.8  2.325, 0.167    2.175, 0.139
l5_clk insertion, skew           2.7, 0.8  2.499, 0.241    2.437, 0.175
ring_clk insertion, skew         2.7, 0.8  2.544, 0.155    2.371, 0.131
spread of the trees from muxes   0.5       0.596           0.533
scan_clk insertion, skew         2.7, 0.8  3.540, 0.656    3.325, 0.733
===============================  ========  ==============  ==============

The change comes from the parasitics, not from routing. A one-off session on
``final.odb`` with ``estimate_parasitics -placement`` in place of the SPEF
(not kept in the repository) gave core_clk 3.197/0.649, l1 2.321/0.167, l5
2.497/0.240 and ring 2.542/0.155, within 5 ps of the old figures. Extraction
reads the latest flop of each tree 0.06 to 0.20 ns earlier, but it widens
the core skew by 0.07 ns. core_clk insertion now meets its limit, by 9 ps.

Where the insertion goes
------------------------

Each table follows the latest flop of a tree from its port. A stage's delay
includes the wire into it, so the first repeater also carries the port's
driving cell from the SDC (``sg13g2_buf_4``). The instance names of every
stage are in ``build/flow/clock_report.rpt``.

core_clk, latest flop ``u_front.u_lane_array.g_lane[12].u_lane.acc_i[0]``
behind the clock gate ``g_gate[2].u_gate_sum``:

===========================  =====  ========  ==========
stage                        cells  delay ns  arrival ns
===========================  =====  ========  ==========
repeaters from the port      2      0.306     0.306
clock mux                    1      0.345     0.651
root buffer                  1      0.148     0.799
trunk                        3      0.358     1.157
delay chain (``delaybuf``)   8      0.790     1.947
trunk                        1      0.121     2.068
clock gate                   1      0.223     2.291
leaf buffers                 4      0.642     2.933
wire to the flop                    0.058     2.991
===========================  =====  ========  ==========

l1_clk, latest flop ``u_l1_status_sync.src_snapshot[35]``:

===========================  =====  ========  ==========
stage                        cells  delay ns  arrival ns
===========================  =====  ========  ==========
repeater from the port       1      0.155     0.155
clock mux                    1      0.213     0.368
root buffers                 11     1.112     1.480
trunk                        4      0.554     2.034
leaf buffer                  1      0.137     2.171
wire to the flop                    0.004     2.175
===========================  =====  ========  ==========

l5_clk, latest flop ``u_l5_capture.word[12]``:

===========================  =====  ========  ==========
stage                        cells  delay ns  arrival ns
===========================  =====  ========  ==========
repeaters from the port      2      0.310     0.310
clock mux                    1      0.247     0.557
root buffers                 10     1.037     1.594
trunk                        4      0.696     2.290
leaf buffer                  1      0.145     2.435
wire to the flop                    0.002     2.437
===========================  =====  ========  ==========

ring_clk, latest flop ``u_ring_node.cfg[37]``:

===========================  =====  ========  ==========
stage                        cells  delay ns  arrival ns
===========================  =====  ========  ==========
repeaters from the port      2      0.306     0.306
clock mux                    1      0.218     0.524
root buffers                 12     1.194     1.718
trunk                        3      0.521     2.239
leaf buffer                  1      0.129     2.368
wire to the flop                    0.003     2.371
===========================  =====  ========  ==========

scan_clk in shift, latest flop the same as core_clk's:

===========================  =====  ========  ==========
stage                        cells  delay ns  arrival ns
===========================  =====  ========  ==========
repeaters from the port      3      0.778     0.778
clock mux (``core_clk``)     1      0.207     0.985
root buffer                  1      0.148     1.133
trunk                        3      0.358     1.491
delay chain (``delaybuf``)   8      0.789     2.280
trunk                        1      0.122     2.402
clock gate                   1      0.223     2.625
leaf buffers                 4      0.642     3.267
wire to the flop                    0.058     3.325
===========================  =====  ========  ==========

In the core tree the largest part is the tree builder's delay chain of eight
``sg13g2_buf_16`` (``delaybuf_49`` to ``delaybuf_56``, about 0.1 ns each),
followed by the four buffer levels behind the clock gate and the 0.65 ns from
the port through the mux. The chain also sets the skew. The earliest core
flop (``g_lane[19].u_lane.reg_b[0]`` at 2.269 ns, behind
``g_gate[3].u_gate_advance``) passes only two delay buffers (0.209 ns) and
three leaf levels (0.476 ns). Those two differences give 0.58 and 0.22 ns,
and the earliest path spends 0.08 ns more in its trunk and gate, which
leaves the skew of 0.722 ns. The routed layout holds 62 ``delaybuf`` cells
on core_clk, in 12 chains at different levels of the tree.
``clock_balance.tcl`` follows only the chain on the root buffer's net, so the
chains lower down stay as the builder made them.

In the l1, l5 and ring trees about half of the insertion is the balance
buffers at the root (nine to eleven ``sg13g2_buf_8`` and the root buffer,
1.04 to 1.19 ns), which were added to bring these trees near the core tree.
Below the root buffer these trees take 0.65 to 0.84 ns.

scan_clk reaches the core mux at 0.985 ns and then follows the core tree, so
its insertion is 0.985 + 2.340 ns. Its first stage alone takes 0.447 ns,
because ``scan_clock.tcl`` puts the first repeater a quarter of the way
along the route, and the port's ``sg13g2_buf_4`` drives the wire up to it.
The earliest scan_clk flop is l1's earliest (2.593 ns), so the scan skew is
the core tree's latest against the l1 tree's earliest.

What follows
------------

For scan_clk to meet 2.7 ns, every tree from its mux must stay within 2.7 ns
less the scan arrival at that mux: 1.715 ns for core, 1.775 for l1, 1.607 for
l5 and 1.751 for ring. The l5 tree already misses that in shift
(1.093 + 1.880 = 2.973 ns). The core tree less its eight delay buffers would
be about 1.55 ns from its mux, and the other trees would then need little of
their root padding to stay within 0.5 ns of it. Removing delay buffers also
moves the gated branches against the ungated ones, so the core skew would
have to be measured again. None of this was tried here.

SRAM clock pins
---------------

SRAM clock pins are left out of the skew. The report lists each against the
mean flop arrival of its own clock (negative when the SRAM is clocked first).
On core_clk the read ports come 0.22 to 0.53 ns ahead (the capture buffers'
B ports 0.34 to 0.53, the list and partial-sum B ports 0.40, the LLR banks
0.22 to 0.36), and the list and partial-sum write ports come 0.04 ns after.
The write ports of the capture buffers come after the mean of their own
flops: 0.140 ns on l1_clk and 0.111 to 0.315 ns on l5_clk. Commit 5a397ba
clocks those write ports from their own buffer pairs, but its layout (run 17)
has no extracted parasitics and was not measured here.

Bad inputs
----------

The report was seen to fail on each of these:

- no SPEF (``make clock-report CLOCK_SPEF=.../missing.spef``): ``Error:
  clock_report.tcl, 34 build/signoff/karajo_acq/parasitics/missing.spef is
  missing; run signoff first, so that it extracts the layout`` in both
  modes, make exits 2 and no ``clock_report.rpt`` is left.
- a limit set low (l1_clk insertion at 2.0 ns in a scratch copy of the
  script): ``FAIL l1_clk insertion 2.175 ns over 2.000 ns``.
- the flow's own global-route SPEF, which is older than the layout: ``is
  older than``; with its date moved past the layout's: ``hold29564/X drives
  net29562, which has no parasitics`` (both at commit 240eb4c, whose input
  checks are the same).

Not checked
-----------

The report measures the slow corner only, as the limits are given there.
OpenSTA's ``report_clock_skew`` is printed and not judged, because it takes
the worst related pair with clock gates, uncertainty and pessimism removal
(1.45 ns setup skew on core_clk). In this OpenROAD build its ``-clocks``
option fails on an undefined variable, so the report calls it without.
``make signoff`` was not run end to end, so the clock report has not yet run
inside it after ``signoff run``.
