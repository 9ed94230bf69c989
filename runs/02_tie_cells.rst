Shared tie cells
================

Every flop without a reset has its reset pin tied high, and every SRAM test
pin is tied low. ``repair_tie_fanout`` gives each of those pins a tie cell of
its own, so the first placement carried 9,731 ties::

   [INFO RSZ-0042] Inserted 1900 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 7831 tie sg13g2_tiehi instances.

Its ``-max_fanout 8`` option changed nothing (the same 9,731 came out).

Fix
---

The placement stage still runs ``repair_tie_fanout``, so every tie starts
next to its pin, and then merges the ties of each kind in 40 um squares, up
to eight pins to a tie (the Liberty fanout limit), keeping the first tie of
each group and removing the rest with their nets.

Results
-------

=========================  ========  ========
cells                      before    after
=========================  ========  ========
``sg13g2_tielo``           1,900     276
``sg13g2_tiehi``           7,831     1,745
all ties                   9,731     2,021
=========================  ========  ========

The repair after the merge found 64 capacitance misses where the run with a
tie to every pin found 34, and inserted 156 buffers instead of 118: a few
merged ties carry more wire than a tie cell drives, and the repair buffers
them. That costs 38 cells against the 7,710 ties saved.
