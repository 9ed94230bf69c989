# Placed design: constraints, macro legality and supply connections
source [file join [file dirname [info script]] setup.tcl]

set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
read_db $placed
set block [ord::get_db_block]
set failures {}

# constraints in both modes; a query that matches nothing stops here
foreach mode {func shift} {
  if {$mode eq "shift"} {
    sta::clear_sta
  }
  read_constraints $mode
  estimate_parasitics -placement
  sta::redirect_string_begin
  check_setup -verbose
  set report [string trim [sta::redirect_string_end]]
  if {$report ne ""} {
    puts $report
    lappend failures "check_setup is not clean in mode $mode"
  }
}

# macros: placed, on the manufacturing grid, inside the L and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set shape [outline]
set notch_x [ord::microns_to_dbu [dict get $shape notch_x]]
set notch_y [ord::microns_to_dbu [dict get $shape notch_y]]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend failures "$name is not placed"
  }
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid} {
      lappend failures "$name is off the manufacturing grid"
      break
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    lappend failures "$name reaches into the notch"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[$first getName] overlaps [$second getName]"
    }
  }
}

# standard cells legal
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# supplies: every supply pin on a net, and each net a connected grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build_dir/power_grid_$net.rpt} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] placed-design checks failed"
}
puts "checks: constraints, macros, placement and supplies clean"
