# Setup and hold slack per clock after placement, and a DEF for the picture
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Worst and total negative slack of the paths that a clock captures
proc clock_slack {clock delay corner} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $delay -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

puts "clock       check  corner  WNS_ns   TNS_ns   failing_endpoints"
foreach clock [lsort [lmap clock [get_clocks *] {get_name $clock}]] {
  foreach {delay corner check} {max slow setup min fast hold} {
    lassign [clock_slack $clock $delay $corner] worst total failing
    if {$worst eq ""} continue
    puts [format "%-10s  %-5s  %-6s  %7.3f  %8.3f  %d" $clock $check $corner $worst $total $failing]
  }
}

report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 3 \
  > $::env(REPORTS_DIR)/place_setup_slow.rpt
report_design_area
write_def $::env(RESULTS_DIR)/3_place.def
