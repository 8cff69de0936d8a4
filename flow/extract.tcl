# parasitics of a routed database, extracted in a session of its own
#
# Extraction drops the detailed router's patches from the database in
# memory (flow/eco.tcl), so a stage that goes on to edit or route the
# database reads the SPEF that this session writes instead of extracting in
# its own session. SOURCE names the database, SPEF the file to write;
# REPORT_STAGE, when set, also writes that stage's report and worst paths on
# the extracted parasitics.
source flow/common.tcl
set clock_tree_built 1
load_stage $::env(SOURCE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::env(SPEF)

if {[info exists ::env(REPORT_STAGE)] && $::env(REPORT_STAGE) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
  report_stage $::env(REPORT_STAGE)
  set stage_name $::env(REPORT_STAGE)
  source flow/paths.tcl
}
