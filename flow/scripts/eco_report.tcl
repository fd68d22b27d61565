# Repair stage figures: extraction of a database, or one mode at both corners
set ::eco_input $::env(NFE_REPORT_INPUT)
set stem [file rootname $::eco_input]
source $::env(NFE_FLOW_DIR)/scripts/eco_common.tcl

if {$::env(NFE_REPORT_MODE) eq "extract"} {
  set start_time [clock seconds]
  extract_corners $stem
  puts [format "Extraction of %s took %.1f minutes" $stem [expr {([clock seconds] - $start_time) / 60.0}]]
} else {
  read_corner_parasitics $::env(RESULTS_DIR)/${stem}_slow.spef $::env(RESULTS_DIR)/${stem}_fast.spef
  set ::clock_tree_built 1
  read_sdc $::env(NFE_CONSTRAINTS_DIR)/sapote_nfe_$::env(NFE_REPORT_MODE).sdc
  report_mode "Figures of $stem" $::env(NFE_REPORT_MODE)
}
