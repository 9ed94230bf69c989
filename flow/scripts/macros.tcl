# SRAM placement by region
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/floorplan.odb

set shape [outline]
lassign [core_box] core_left core_bottom core_right core_top
set notch_x [dict get $shape notch_x]

# Every SRAM has its signal pins along the bottom edge of its R0 view. A pair
# faces each other across one channel, the lower one mirrored (MX).
set channel 100.0
set row 3.78
set site 0.48

# capture leg, against the west edge from the top down, u_l1_buf lowest
set capture_height 219.77
set y3 [snap [expr {$core_top - $capture_height}] $row $core_bottom floor]
set y2 [snap [expr {$y3 - $channel - $capture_height}] $row $core_bottom floor]
set y1 [snap [expr {$y2 - $macro_halo - $capture_height}] $row $core_bottom floor]
set y0 [snap [expr {$y1 - $channel - $capture_height}] $row $core_bottom floor]
place_macro -macro_name u_l1_buf.u_macro -location [list $core_left $y0] -orientation MX
place_macro -macro_name u_l5_buf0.u_macro -location [list $core_left $y1] -orientation R0
place_macro -macro_name u_l5_buf1.u_macro -location [list $core_left $y2] -orientation MX
place_macro -macro_name u_l5_buf2.u_macro -location [list $core_left $y3] -orientation R0

# corner: list on the south edge facing north, partial sums at the back-end
# leg's side facing the lanes below it
place_macro -macro_name u_list_buf.u_macro -location [list $core_left $core_bottom] -orientation MX
set psum_width 685.49
set psum_x [snap [expr {$notch_x - $psum_width}] $site $core_left floor]
set psum_y [snap [expr {$core_bottom + $capture_height + $macro_halo + 240.0}] $row $core_bottom]
place_macro -macro_name u_psum_buf.u_macro -location [list $psum_x $psum_y] -orientation R0

# back-end leg: the LLR banks in the southeast corner, pairs back to back
set bank_width 784.48
set bank_height 191.34
# Back to back, the two banks' n-wells belong to different nets, and DRC
# (NW.b1) wants 1.8 um of p-well between them.
set well_gap 2.0
# place_macro moves a macro by up to a site to align its pins with the tracks
set bank_x [snap [expr {$core_right - $bank_width - 2 * $site}] $site $core_left floor]
set b0 $core_bottom
set b1 [snap [expr {$b0 + $bank_height + $channel}] $row $core_bottom ceil]
set b2 [snap [expr {$b1 + $bank_height + $well_gap}] $row $core_bottom ceil]
set b3 [snap [expr {$b2 + $bank_height + $channel}] $row $core_bottom ceil]
place_macro -macro_name u_llr_bank0.u_macro -location [list $bank_x $b0] -orientation MX
place_macro -macro_name u_llr_bank1.u_macro -location [list $bank_x $b1] -orientation R0
place_macro -macro_name u_llr_bank2.u_macro -location [list $bank_x $b2] -orientation MX
place_macro -macro_name u_llr_bank3.u_macro -location [list $bank_x $b3] -orientation R0

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] [$inst getOrient] [inst_box [$inst getName]]"
  }
}

# Halos: no row within 40 um of a macro, so no cell can be placed there.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage macros
