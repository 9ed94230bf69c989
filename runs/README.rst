Runs
====

Each run that decided something has a record beside this table. Timing is
at the slow corner (setup) and the worse corner (hold), in ns; stages before
the tree use ideal clocks, later ones propagated trees. Area is the standard
cell area without fill.

=====  ======================  ==========  ==============  =====================  ========  ========  ==========  ==========
run    record                  stage       WNS             TNS                    hold      overflow  DRC         cell area
=====  ======================  ==========  ==============  =====================  ========  ========  ==========  ==========
1      01_early_constraints    place       -3.205          -15.202                -0.540    \-        \-          1,155,916
2      01_early_constraints    place       -0.747          -1.522                 -0.524    \-        \-          886,249
3      02_tie_cells            place       -0.747          -1.522                 -0.524    \-        \-          886,249
4      03_clock_trees          cts         -0.011          -0.011                 +0.030    \-        \-          \-
5      04_route                grt         -2.372 (1)      -30.203 (1)            -0.688    0         \-          \-
6      04_route                route       ROUTE_WNS       ROUTE_TNS              ROUTE_HOLD  0       ROUTE_DRC   ROUTE_AREA
=====  ======================  ==========  ==============  =====================  ========  ========  ==========  ==========

(1) Before repair at global route; the run was stopped there to buffer
``scan_en``, and the netlist changed under it.
