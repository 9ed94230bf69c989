# Wire RC by corner
# Per-layer figures fitted to OpenRCX on a routed layout of this design
# (scripts/rc_calibration.py, run record Slew and capacitance at sign-off).
# The platform's figures read Metal5 at half its extracted capacitance and
# Metal2 and Metal3 at four to six times their resistance, so long nets on
# Metal5 came out light and were left unrepaired. Sign-off extracts the slow
# corner with 12% more and the fast one with 12% less than nominal, and each
# loaded corner is scaled the same way here.

set rc_scale {slow 1.12 typ 1.0 fast 0.88}

# layer: resistance in kohm/um, capacitance in pF/um
set layer_rc {
  Metal2 {4.40e-4 1.560e-4}
  Metal3 {4.40e-4 1.522e-4}
  Metal4 {4.40e-4 1.554e-4}
  Metal5 {4.40e-4 1.740e-4}
}
set via_resistance 2.0e-2

foreach corner $::corners {
  set scale [dict get $rc_scale $corner]
  set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10 -corner $corner
  dict for {layer rc} $layer_rc {
    lassign $rc resistance capacitance
    set_layer_rc -layer $layer -resistance [expr {$resistance * $scale}] \
      -capacitance [expr {$capacitance * $scale}] -corner $corner
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance [expr {$via_resistance * $scale}] -corner $corner
  }

  # Placement estimates: signals spread over Metal2 to Metal5, clocks on
  # Metal4 and Metal5, where their trunks are routed.
  set_wire_rc -signal -resistance [expr {4.40e-4 * $scale}] -capacitance [expr {1.58e-4 * $scale}] -corner $corner
  set_wire_rc -clock -resistance [expr {4.40e-4 * $scale}] -capacitance [expr {1.65e-4 * $scale}] -corner $corner
}
