# Hand-off views of the routed block, one kind a session (VIEW): layout, sdc
# (with VIEW_MODE) or lib (with VIEW_CORNER and FLOW_CORNERS set alike)
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/final.odb
set views $build_dir/views
file mkdir $views
set ::clock_tree_built 1

switch $::env(VIEW) {
  layout {
    # netlist, written as the route stage writes final.v
    write_verilog $views/karajo_acq.v

    # parasitics by corner
    # The kit's extraction rules give the nominal figure. The slow and fast
    # corners take 1.12 and 0.88 times its capacitance, as sign-off extracts
    # them, by the unit line of a copy.
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $views/karajo_acq_nominal.spef
    foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
      exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $views/karajo_acq_nominal.spef > $views/karajo_acq_$corner.spef
      if {[catch {exec grep -q "^\\*C_UNIT $scale PF\$" $views/karajo_acq_$corner.spef}]} {
        error "views: no capacitance unit of 1 PF in the extracted SPEF"
      }
    }
    file delete $views/karajo_acq_nominal.spef

    # abstract
    # write_abstract_lef obstructs the whole bounding box on every layer up to
    # TopMetal2, which would close the notch to the L5 front end and the block
    # to the chip grid. Its pins are kept, and the obstructions are written
    # again over the L only, on the routing layers up to TopMetal1.
    write_abstract_lef -bloat_occupied_layers $views/karajo_acq_box.lef
    set box_file [open $views/karajo_acq_box.lef]
    set box_lef [read $box_file]
    close $box_file
    set obs_start [string first "\n  OBS\n" $box_lef]
    if {$obs_start < 0} {
      error "views: no OBS section in the abstract that write_abstract_lef wrote"
    }

    set shape [outline]
    set width [dict get $shape width]
    set height [dict get $shape height]
    set notch_x [dict get $shape notch_x]
    set notch_y [dict get $shape notch_y]
    set leg_boxes [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]

    set obstructed {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      lappend obstructed [$layer getName]
      if {[$layer getName] eq "TopMetal1"} break
    }

    set lef [string range $box_lef 0 $obs_start]
    append lef "  OBS\n"
    append lef "    LAYER OVERLAP ;\n"
    append lef "      POLYGON 0 0 0 $height $notch_x $height $notch_x $notch_y $width $notch_y $width 0 ;\n"
    foreach layer $obstructed {
      append lef "    LAYER $layer ;\n"
      foreach box $leg_boxes {
        append lef "      RECT [join $box] ;\n"
      }
    }
    append lef "  END\nEND karajo_acq\n\nEND LIBRARY\n"
    set lef_file [open $views/karajo_acq.lef w]
    puts -nonewline $lef_file $lef
    close $lef_file
    file delete $views/karajo_acq_box.lef
  }

  sdc {
    # Constraints of one mode as the timer reads them, free of the port budget
    # procedures. The reference registers of the port budgets are picked on
    # the extracted parasitics at all three corners.
    set mode $::env(VIEW_MODE)
    foreach corner $corners {
      read_spef -corner $corner $views/karajo_acq_$corner.spef
    }
    read_constraints $mode
    write_sdc -no_timestamp -digits 4 $views/karajo_acq_${mode}_raw.sdc

    # write_sdc names each library cell once for every corner's library, so
    # the library is replaced by a wildcard and the copies are dropped.
    set raw_file [open $views/karajo_acq_${mode}_raw.sdc]
    set sdc_file [open $views/karajo_acq_$mode.sdc w]
    set seen {}
    foreach line [split [string trimright [read $raw_file] \n] \n] {
      regsub -all {get_lib_cells \{[^/]+/} $line "get_lib_cells \{*/" line
      if {[string match *get_lib_cells* $line]} {
        if {[dict exists $seen $line]} continue
        dict set seen $line 1
      }
      puts $sdc_file $line
    }
    close $raw_file
    close $sdc_file
    file delete $views/karajo_acq_${mode}_raw.sdc
  }

  lib {
    # Timing model of one corner in func. The top gives its own drivers, so
    # the ports' driving cell is left out while the constraints are read, or
    # write_timing_model counts it into every arc.
    set corner $::env(VIEW_CORNER)
    read_spef $views/karajo_acq_$corner.spef
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} {}
    read_constraints func
    write_timing_model -library_name karajo_acq_$corner -cell_name karajo_acq $views/karajo_acq_$corner.lib
  }

  default {
    error "views: VIEW is layout, sdc or lib, not $::env(VIEW)"
  }
}
