# Global placement, electrical repair and detailed placement
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/pdn.odb
read_constraints func
# The flow leaves the test controls free, so that repair buffers scan_en to
# its 10,000 scan flops and scan_mode to the muxes; the modes hold them.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# SRAM output buffers
# Every SRAM output gets a buffer of its own while the rows beside the
# macro's halo are still free. Buffered only in the ECO stage, where those
# rows were full, two outputs of run 47 got their buffers 236 and 264 um away
# and stayed above their 64 fF limit. The stub net is kept from timing
# repair.
set block [ord::get_db_block]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] sram_out_buffer_$sram_buffers]
    set stub [odb::dbNet_create $block sram_out_net_$sram_buffers]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
    $stub setDoNotTouch 1
    incr sram_buffers
  }
}
puts "place: $sram_buffers SRAM output buffers"
if {$sram_buffers == 0} {
  error "place: no SRAM output found"
}

# global placement
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
save_stage global_place

# Wirelength leaves an SRAM output buffer anywhere between its pin and its
# loads (287 of 448 more than 100 um from the pin in run 48), so each one is
# put in front of its pin just past the halo, and detailed placement
# legalizes it there.
set gap [ord::microns_to_dbu [expr {$macro_halo + 2.0}]]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sram_out_buffer_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      set pin $iterm
    }
  }
  lassign [$pin getAvgXY] found x y
  set box [[$pin getInst] getBBox]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "place: $moved SRAM output buffers moved to their pins"

# scan chains
source [file join [file dirname [info script]] scan_chains.tcl]

# port buffers
# Every data port meets a buffer of its own beside its pin. The port nets are
# then kept as they are, or timing repair takes the buffers out again. Clock
# ports get their repeaters in the tree stage. The chains are stitched
# first, so that scan_in and scan_out reach their flops through the buffers.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set clock_ports {core_clk l1_clk l5_clk ring_clk scan_clk}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND}} continue
  [$bterm getNet] setDoNotTouch 1
}

# tie cells
# Every flop without a reset and every SRAM test pin is tied, and
# repair_tie_fanout gives each pin a tie of its own (its -max_fanout changes
# nothing). The ties are then merged in 40 um squares, eight pins to a tie,
# the Liberty fanout limit.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

proc share_ties {master port} {
  set block [ord::get_db_block]
  set squares {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    lassign [$inst getLocation] x y
    dict lappend squares [list [expr {$x / 40000}] [expr {$y / 40000}]] $inst
  }
  set kept 0
  dict for {square ties} $squares {
    for {set i 0} {$i < [llength $ties]} {incr i 8} {
      set group [lrange $ties $i [expr {$i + 7}]]
      set net [[[lindex $group 0] findITerm $port] getNet]
      foreach tie [lrange $group 1 end] {
        set old_net [[$tie findITerm $port] getNet]
        foreach iterm [$old_net getITerms] {
          if {[$iterm getInst] ne $tie} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
      incr kept
    }
  }
  puts "ties: $kept $master cells"
}
share_ties sg13g2_tielo L_LO
share_ties sg13g2_tiehi L_HI

# electrical repair
estimate_parasitics -placement
repair_design
save_stage resize

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the cells added since the grid
global_connect
save_stage place
