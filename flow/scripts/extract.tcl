# Extraction of a routed database for the ECO rounds
# The kit's OpenRCX rules give the nominal figure; the slow and fast corners
# take 1.12 and 0.88 times its capacitance, as sign-off extracts them.
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb

set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/${stage}_nominal.spef
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $build_dir/${stage}_nominal.spef > $build_dir/${stage}_$corner.spef
  if {[catch {exec grep -q "^\\*C_UNIT $scale PF\$" $build_dir/${stage}_$corner.spef}]} {
    error "extract: no capacitance unit of 1 PF in the extracted SPEF"
  }
}
