# Clock nets over the fanout limit, sourced by the tree stage
# The tree builder left the roots of some gated branches with 32 loads, over
# Liberty's limit of 8. Their loads are split by position into groups of at
# most eight, each behind a buffer at its centre, sized for its group.

set fanout_limit 8
set group_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set block [ord::get_db_block]
set split 0
set group_buffers {}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  set count [llength $loads]
  if {$count <= $fanout_limit} continue
  set groups [expr {int(ceil($count / double($fanout_limit)))}]
  if {$groups > $fanout_limit} { error "clock net [$net getName] has $count loads" }

  # strips across x, then groups along y inside each strip
  set placed {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list $x $y $iterm]
  }
  set placed [lsort -integer -index 0 $placed]
  set strips [expr {int(ceil(sqrt($groups)))}]
  set strip_size [expr {int(ceil($count / double($strips)))}]
  set clusters {}
  for {set start 0} {$start < $count} {incr start $strip_size} {
    set strip [lsort -integer -index 1 [lrange $placed $start [expr {$start + $strip_size - 1}]]]
    set size [expr {int(ceil([llength $strip] / ceil([llength $strip] / double($fanout_limit))))}]
    for {set first 0} {$first < [llength $strip]} {incr first $size} {
      lappend clusters [lrange $strip $first [expr {$first + $size - 1}]]
    }
  }

  foreach cluster $clusters {
    set buffer [odb::dbInst_create $block $group_buffer clock_fanout_$split]
    set branch [odb::dbNet_create $block clock_fanout_net_$split]
    $branch setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach entry $cluster {
      lassign $entry x y iterm
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    lappend group_buffers $buffer
    incr split
  }
  puts "clock fanout: [$net getName] $count loads in [llength $clusters] groups"
}
puts "clock fanout: $split buffers"
if {[llength $group_buffers]} {
  size_clock_buffers $group_buffers
}
