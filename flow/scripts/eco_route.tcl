# Repair stage, routing: the nets of new and resized cells, antennas, fill
set ::eco_input 5_4_repair_capture.odb
set start_time [clock seconds]
source $::env(NFE_FLOW_DIR)/scripts/eco_common.tcl
set ::nfe_repair_stage 1
source $::env(NFE_FLOW_DIR)/scripts/global_route_hooks.tcl

# Nets to reroute
# Incremental global routing reroutes the nets whose cells changed after it started. The
# changed cells are set down again where they stand, which marks their nets.
global_route -start_incremental -allow_congestion
set changed 0
set list_file [open $::env(RESULTS_DIR)/5_4_repair_changed.txt]
foreach name [lsort -unique [split [string trim [read $list_file]] \n]] {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} continue
  lassign [$inst getLocation] x y
  $inst setLocation $x $y
  incr changed
}
close $list_file
puts "Cells whose nets are rerouted: $changed"
global_route -end_incremental -allow_congestion

# Detailed routing, then antennas for up to two rounds
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 2} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_repair_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
# A failed check is reported and left to sign-off's placement check, which judges the layout.
if {[catch {check_placement -verbose} message]} {
  puts "check_placement: $message"
}

write_db $::env(RESULTS_DIR)/5_4_repair.odb
puts [format "Repair routing took %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]
