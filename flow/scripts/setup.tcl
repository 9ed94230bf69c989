# Libraries, corners and constraints shared by the physical stages

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir [file normalize $::env(FLOW_BUILD)]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach macro $sram_macros {
  lappend lef_files $sram_dir/lef/$macro.lef
}

# corners
# A session can load a single corner (FLOW_CORNERS=slow), as the clock report
# and the timing views need.
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
set corner_suffix {
  slow {1p08V_125C 1p08V_125C}
  typ {1p20V_25C 1p20V_25C}
  fast {1p32V_m40C 1p32V_m55C}
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_suffix $corner] cell_suffix sram_suffix
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_${corner}_$cell_suffix.lib
  foreach macro $sram_macros {
    read_liberty -corner $corner $sram_dir/lib/${macro}_${corner}_$sram_suffix.lib
  }
}

# Signals stay on Metal2 to Metal5, so TopMetal1 is left to the grid. Clock
# nets take Metal4 and Metal5, which are the least crowded, so that the
# trunks run straight.
set signal_layers {Metal2 Metal5}
set clock_layers {Metal4 Metal5}

# strict constraints
# OpenSTA only warns when a query in the SDC matches nothing. While the SDC is
# read every such query stops the stage, so a stale name never drops a
# constraint silently.
set strict_queries 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  if {[info commands ::loose_$command] eq ""} {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::loose_COMMAND {*}$args]
      if {$::strict_queries && ![llength $found] && "-quiet" ni $args} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
}

proc read_constraints {mode} {
  global project_dir
  set here [pwd]
  cd $project_dir
  set ::strict_queries 1
  read_sdc constraints/karajo_acq_$mode.sdc
  set ::strict_queries 0
  cd $here
  source [file join $::project_dir flow scripts wire_rc.tcl]
}

# Port nets are kept from timing repair (place stage), and repair_antennas
# stops with ODB-0373 when it would put a diode on one, as on scan_en in
# run 41. A diode there is harmless, so the nets are freed around the repair.
proc repair_antennas_all {args} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept $net
      $net setDoNotTouch 0
    }
  }
  repair_antennas {*}$args
  foreach net $kept {
    $net setDoNotTouch 1
  }
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

# die outline in um: width, height and the notch corner
proc outline {} {
  set block [ord::get_db_block]
  set points [[$block getDieAreaPolygon] getPoints]
  set xs {}
  set ys {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend xs [ord::dbu_to_microns [$point getX]]
    lappend ys [ord::dbu_to_microns [$point getY]]
  }
  set width [tcl::mathfunc::max {*}$xs]
  set height [tcl::mathfunc::max {*}$ys]
  set notch_x $width
  set notch_y $height
  foreach x $xs y $ys {
    if {$x > 0 && $x < $width} { set notch_x $x }
    if {$y > 0 && $y < $height} { set notch_y $y }
  }
  return [dict create width $width height $height notch_x $notch_x notch_y $notch_y]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}

proc snap {value step {origin 0.0} {mode round}} {
  return [expr {$origin + $step * [tcl::mathfunc::$mode [expr {($value - $origin) / $step}]]}]
}

proc inst_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set macro_halo 40.0
