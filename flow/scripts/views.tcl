# Hand-off views of the routed block: abstract and parasitics, the constraints
# of one mode (VIEW_MODE), or the timing view of one corner (VIEW_CORNER), one
# corner a session because a session with several corners mixes their
# clock-to-output delays.
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/final.odb
set views $build_dir/views
file mkdir $views
set ::clock_tree_built 1

if {[info exists ::env(VIEW_MODE)]} {
  # Constraints of one mode as the timer reads them. Each mode takes its own
  # session, since a port delay with a reference pin cannot be replaced.
  read_spef $views/karajo_acq.spef
  read_constraints $::env(VIEW_MODE)
  write_sdc -no_timestamp $views/karajo_acq_$::env(VIEW_MODE).sdc
} elseif {![info exists ::env(VIEW_CORNER)]} {
  # abstract
  write_abstract_lef -bloat_occupied_layers $views/karajo_acq.lef

  # parasitics from the kit's extraction rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $views/karajo_acq.spef

} else {
  set corner $::env(VIEW_CORNER)
  read_spef $views/karajo_acq.spef
  read_constraints func

  # The top gives its own drivers, so the ports' driving cells are taken off,
  # or every arc would carry the clock port's driver.
  set_drive 0 [all_inputs]
  write_timing_model -library_name karajo_acq_$corner -cell_name karajo_acq $views/karajo_acq_$corner.lib
}
