# Session setup shared by the repair stage's scripts
set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::eco_input
set ::block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# The flow's stages set the platform's unusable cells, and a session of our own must too.
# Without it, repair chose probec_p_8, whose met5 probe pad left the final report's supply
# check (PSM-0069) with an unconnected instance.
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics of both corners, as sign-off extracts them
# The files come from NFE_REPAIR_SPEF_SLOW and _FAST when those are set, else from the
# extraction that eco_report.tcl writes.
proc read_corner_parasitics {slow fast} {
  read_spef -corner slow $slow
  read_spef -corner fast $fast
}

proc extract_corners {stem} {
  foreach {corner rules} [list slow $::env(NFE_RCX_SLOW) fast $::env(NFE_RCX_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

# Worst slack and limit counts at both corners
proc limit_count {corner check} {
  set file $::env(REPORTS_DIR)/eco_limits.rpt
  report_check_types -scenes $corner $check -violators -max_count 100000 > $file
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

proc report_mode {title mode} {
  puts $title
  puts [format "%-8s %-5s %9s %9s %8s %7s %7s %7s" mode corner setup_ns hold_ns setup_ep slew cap fanout]
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    set failing [llength [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0]]
    puts [format "%-8s %-5s %9.3f %9.3f %8d %7d %7d %7d" $mode $corner $setup $hold $failing \
      [limit_count $corner -max_slew] [limit_count $corner -max_capacitance] [limit_count $corner -max_fanout]]
  }
}
