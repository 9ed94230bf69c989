Hand-off views of run 16, each read back
========================================

The views were written from a copy of run 16's routed layout (``final.odb``,
``final.def``, ``final.v``, ``final.gds``, ``synth.v`` and ``klayout.lyt``
copied into a fresh ``build/flow``). ``make -j3 THREADS=1 views`` wrote them
with the views scripts of commit 3e25cbf, and the GDS copy was made again by
the rule of commit 85f9c4c. ``make THREADS=1 views-check`` of commit 85f9c4c
then read each view back in a fresh session and ended with
``VIEWS CHECK PASS``. The sign-off figures beside them come from
``signoff run signoff/karajo_acq.toml --only slack -j 2`` on the same copy,
which gave sign-off 16's figures again (setup +0.112 ns, hold +0.013 ns).

Views
-----

=====================================  =====================================================
file (``build/flow/views/``)           written by
=====================================  =====================================================
``karajo_acq.gds``                     copy of the streamed ``final.gds``
``karajo_acq.v``                       ``write_verilog`` on ``final.odb``
``karajo_acq.lef``                     ``write_abstract_lef``, obstructions written again
``karajo_acq_{slow,typ,fast}.spef``    OpenRCX with the kit's rules, capacitance 1.12,
                                       1.0 and 0.88 times nominal
``karajo_acq_{func,shift}.sdc``        ``write_sdc`` after the project SDC of the mode
``karajo_acq_{slow,typ,fast}.lib``     ``write_timing_model`` in func, one corner a session
=====================================  =====================================================

The views follow the bytes of the final database, DEF, netlist and GDS
through a content stamp, not the chain of stages, so ``make views`` runs on
whatever routed layout is in ``build/flow`` and builds one only when there is
none.

What was wrong and what changed
-------------------------------

The abstract was a rectangle. ``write_abstract_lef -bloat_occupied_layers``
obstructs the whole bounding box on every layer from the masterslice layers up
to TopMetal2, so the notch was closed to the L5 front end and TopMetal2, where
the chip grid crosses the block, was closed too. The stage now keeps its pins
and writes the obstructions again: an OVERLAP polygon of the die outline and
two rectangles covering the L on Metal1 to TopMetal1. The supply pins were
already there, as the 65 TopMetal1 straps that the grid makes pins.

The SDC disabled the scan flops' SCD arcs once for each corner's library
(``get_lib_cells {sg13g2_stdcell_fast_1p32V_m40C/sg13g2_sdfrbpq_1}``), so read
with one corner it warned::

   Warning 353: karajo_acq_func.sdc line 197, library 'sg13g2_stdcell_typ_1p20V_25C' not found.

The library is now a wildcard and the copies are dropped. The port budgets
come out as ``-reference_pin`` on the register nearest the mean arrival at
all three corners, so the view needs no procedure of its own.

The timing models carried the ports' driving cell. ``set_drive 0`` does not
take off an SDC's ``set_driving_cell`` in OpenSTA (the clock port kept its
0.028 ns in a test), so ``set_driving_cell`` is now a no-op while the
constraints are read for a model. The old slow model failed the comparison
below by up to 0.265 ns (``ring_in_valid`` setup).

The parasitics are one SPEF a corner. The slow one equals sign-off's own
extraction of this layout byte for byte, apart from its date line.

Read-back
---------

=========  ===================  ==============================================================
view       session              lines
=========  ===================  ==============================================================
GDS        KLayout (Python)     top cells ``['karajo_acq']``, bounding box
                                ``(0,0;2483.52,2487.24)``, boundary 189/4 the L
                                ``(0,0;0,2487.24;1241.76,2487.24;1241.76,1243.62;2483.52,1243.62;2483.52,0)``,
                                ``shapes and instances in the notch, all 34 layers: 0``,
                                2P SRAM ``6 placed``, 1P ``4 placed``, every cell equal to
                                the kit's layout (174 and 140 cells), 345 cells, counts equal
                                to ``final.gds``
netlist    ``cmp``, sta         ``karajo_acq.v equals final.v (622761 lines)``, linked with
                                no warning (418,471 instances, 360,580 of them fill, 95 ports)
LEF        OpenROAD             ``size 2483.52 by 2487.24 um``, ``polygon obstruction on
                                OVERLAP`` the L, Metal1 to TopMetal1 ``4632833 um2 (1.0000
                                of the L)``, none on TopMetal2, none in the notch
SDC        sta, slow and fast   ``no source and no port budget procedure``, no warning,
                                ``check_setup -verbose: clean``, no unconstrained path
Liberty    sta                  ``cell karajo_acq with 106 ports`` at each corner, in a test
                                top with the netlist's port list, arcs below
=========  ===================  ==============================================================

The pins, as the abstract gives them:

===================================  ======  ============================  =========
ports                                shapes  edge                          layer
===================================  ======  ============================  =========
``l1_*``                             6       west                          Metal3
``l5_i*``, ``l5_q*``                 4       notch, upright edge           Metal3
``l5_clk``, ``l5_rst_n``             2       notch, level edge             Metal2
ring, ``core_clk``, ``core_rst_n``,  41      south                         Metal2
scan
``rpt_*``, ``stop_*``                42      east                          Metal3
``VDD``, ``VSS``                     65      TopMetal1 straps inside the L TopMetal1
===================================  ======  ============================  =========

Worst slack of the view netlist, SPEF and SDC (every check type) against
sign-off, in ns:

======  ======  =============  ============  =============  ============
mode    corner  setup, views   setup, s/o    hold, views    hold, s/o
======  ======  =============  ============  =============  ============
func    slow    +0.112         +0.112        +0.172         +0.172
func    typ     +2.183         +2.182        +0.093         +0.093
func    fast    +2.931         +2.927        +0.028         +0.028
shift   slow    +25.359        +25.357       +0.169         +0.169
shift   fast    +27.444        +27.446       +0.013         +0.013
======  ======  =============  ============  =============  ============

The few picoseconds come from the reference registers. Sign-off picks them
at each corner alone, and the view picks one register for all three corners.
Shift at typical was not read back.

Port arcs
---------

For a named port of each interface, the model's arc (largest of rise and
fall) is set beside the netlist's port timing at the slow corner in func.
For an input the netlist figure is the data delay from the port to its
register plus setup, less the register's clock latency, taken from the path
that ``find_timing_paths`` gives with the view SDC. For an output it is the
arrival at the port from the clock edge. Figures in ns:

==================  ======  =======  ========  =========  ======  ==========
port                arc     model    sign-off  underated  driver  difference
==================  ======  =======  ========  =========  ======  ==========
``l1_i[0]``         setup   -1.158   -0.964    -1.107     0.069   +0.018
``l5_i[0]``         setup   -1.238   -1.061    -1.221     0.042   +0.024
``ring_in_valid``   setup   -0.913   -0.408    -0.596     0.312   -0.005
``ring_in_valid``   hold    1.576    1.457     1.298      0.270   +0.008
``rpt_ready``       setup   0.377    0.716     0.462      0.093   +0.009
``stop_core_req``   hold    1.632    1.799     1.635      0.025   -0.027
``ring_out[0]``     max     4.033    4.202     4.002      0       +0.031
``ring_out[0]``     min     4.033    3.623     3.814      0       +0.219
``rpt_data[0]``     max     3.315    3.450     3.286      0       +0.029
``stop_l5_ack``     max     3.628    3.854     3.670      0       -0.042
==================  ======  =======  ========  =========  ======  ==========

The model differs from the sign-off figure for three reasons. It has no
driving cell, so an input's arc lacks the ``sg13g2_buf_4`` delay into the
port's load (0.31 ns at ``ring_in_valid``, whose pin takes 0.237 pF against
0.059 pF at ``ring_in[0]``), and the
top adds its own driver against the model's pin capacitance. It carries no
derate, so the top must apply its own 5% to the model's arcs. With both
taken out of the netlist figure ("underated" less or plus "driver"), all 24
setup, hold and late output arcs compared at each corner lie within 0.05 ns
(worst 0.045, 0.040 and 0.049 ns at slow, typical and fast). The read-back
fails beyond 0.1 ns.

The third reason is a weakness of the model. ``write_timing_model`` gives
one clock-to-output table, on the late path, so the early arrival at an
output is later in the model than in the netlist, by up to 0.22 ns without
derates and 0.41 ns with them (``ring_out[0]``). A neighbour that checks hold
against these outputs from the model alone is told too much. These rows are
listed and not judged.

Checks seen to fail
-------------------

Each read-back was run once on a bad view set (``FLOW_BUILD`` pointing at a
folder of links): the rectangular abstract of the earlier views stage, the
SDC with corner library names, a shift SDC with ``source
/opt/signoff/sdc.tcl`` added, the old slow model, ``synth.v`` as the final
netlist and a GDS with a rectangular boundary and one Metal1 box in the
notch. The run ended ``VIEWS CHECK FAIL``, with among others::

   VIEWCHECK FAIL TopMetal2 is obstructed, where the chip grid crosses the block
   VIEWCHECK FAIL karajo_acq_shift.sdc reaches outside itself: source /opt/signoff/sdc.tcl
   VIEWCHECK FAIL ring_in_valid setup of the model is 0.2651500107747147 ns from the netlist's
   VIEWCHECK FAIL layer 8/0 has 1 shape(s) in the notch, first at (2000000,2000000;2001000,2001000)
   FAIL netlist: karajo_acq.v differs from final.v

Not done
--------

The two SRAM libraries share leaf cells (the ``RSC_IHPSG13_*`` gates, fill
and resistor cells), and the stream merge keeps both copies of each, so
their shapes stand twice in the GDS and their labels twice with two
alignments. The geometry is the kit's, as the read-back shows, but the file
carries the duplicates. The abstract was read into OpenROAD as a master only.
It was not placed in a test top or routed to, and no top-level grid was
built on its TopMetal1 pins. The models are of func only, so the scan ports
carry no arcs. The views' SDC keeps no comments, so the written reasons of
the exceptions stay in the project SDC.
