Wire RC fitted to extraction
============================

Sign-off 16 left 31 pins over their slew limit and 18 over capacitance, on
long nets that the flow had repaired on global-route parasitics and that
sign-off's extraction read heavier. The routed database of run 17 was
extracted with the kit's OpenRCX rules (``flow/scripts/extract.tcl``, nominal
corner) and compared with its own global-route SPEF: over the 403 nets above
150 fF, extraction read a median 1.29 times the global-route capacitance.

To find the cause by layer, ``scripts/rc_calibration.tcl`` writes each routed
net's length on every layer and its via count, and
``scripts/rc_calibration.py`` fits capacitance and resistance per um by least
squares over the 2,698 nets longer than 200 um::

   layer    cap fF/um  platform   res ohm/um  platform
   Metal2      0.1560    0.1691       0.438     2.535
   Metal3      0.1522    0.1828       0.441     1.543
   Metal4      0.1554    0.1665       0.436     0.631
   Metal5      0.1740    0.0857       0.441     0.684
   via      20.05 ohm
   extracted over platform capacitance: median 0.914, 10% 0.718, 90% 1.604
   extracted over fitted capacitance: median 0.961, 10% 0.728, 90% 1.249

The platform's figures read Metal5 at half its extracted capacitance, which
is why the long nets (routed mostly on Metal4 and Metal5) came out light, and
Metal2 and Metal3 at four to six times their resistance. The resistance fit
reproduces the extracted resistance of every net within 0.4% (10% to 90%),
since OpenRCX gives the same 0.44 ohm/um on all four layers.
``flow/scripts/wire_rc.tcl`` now carries the fitted figures, scaled by 1.12
and 0.88 at the slow and fast corners as before, and the placement estimate
takes 0.158 fF/um for signals and 0.165 fF/um for clocks (Metal4 and Metal5).

=============================================  ==========  ==========
figure                                         platform    fitted
=============================================  ==========  ==========
extracted over estimated capacitance, 90%      1.604       1.249
extracted over estimated resistance, median    1.078       1.001
Metal5 capacitance, fF/um                      0.0857      0.174
Metal2 resistance, ohm/um                      2.535       0.438
=============================================  ==========  ==========

The fit was made on run 17's layout, an earlier tree and repair of the same
netlist; it was not repeated on the layout that it produced. The fit ignores
Metal1, which carries only pin access.
