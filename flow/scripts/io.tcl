# I/O pins by interface and edge
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/macros.odb

set shape [outline]
set width [dict get $shape width]
set notch_x [dict get $shape notch_x]
set notch_y [dict get $shape notch_y]

# Pins on horizontal edges use Metal2 and on vertical edges Metal3, each
# centred on a track of its layer. A pin is 1 um long and lies inside the die,
# so inward is +1 or -1 along the axis across the edge.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc pins_along_x {names y inward start step} {
  set x $start
  set y [expr {$y + 0.5 * $inward}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list [snap $x 0.48] $y] -pin_size {0.30 1.00}
    set x [expr {$x + $step}]
  }
}

proc pins_along_y {names x inward start step} {
  set y $start
  set x [expr {$x + 0.5 * $inward}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x [snap $y 0.42]] -pin_size {1.00 0.30}
    set y [expr {$y + $step}]
  }
}

# L1 front end: west edge, in the channel above u_l1_buf
lassign [inst_box u_l1_buf.u_macro] left bottom right top
pins_along_y [port_names {l1_clk l1_rst_n l1_i* l1_q*}] 0.0 1 [expr {$top + 20.0}] 10.0

# L5 front end: both notch edges, near the inner corner
pins_along_y [port_names {l5_i* l5_q*}] $notch_x -1 [expr {$notch_y + 30.0}] 10.0
pins_along_x [port_names {l5_clk l5_rst_n}] $notch_y -1 [expr {$notch_x + 30.0}] 10.0

# reports and stop handshakes: east edge, above the LLR banks
lassign [inst_box u_llr_bank3.u_macro] left bottom right top
pins_along_y [port_names {rpt_* stop_*}] $width -1 [expr {$top + $macro_halo + 10.0}] 1.68

# ring, core clock and scan: south edge, east of u_list_buf and below the corner
lassign [inst_box u_list_buf.u_macro] left bottom right top
set south [port_names {ring_clk ring_rst_n ring_in* ring_out*}]
lappend south {*}[port_names {core_clk core_rst_n}]
lappend south {*}[port_names {scan_clk scan_mode scan_en scan_in* scan_out*}]
pins_along_x $south 0.0 1 [expr {$right + $macro_halo + 20.0}] 8.0

save_stage io
