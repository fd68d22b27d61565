# Repair stage, routing: the nets of new and resized cells, antennas, fill
set ::eco_input 5_4_repair_capture.odb
set start_time [clock seconds]
source $::env(NFE_FLOW_DIR)/scripts/eco_common.tcl
set ::nfe_repair_stage 1
source $::env(NFE_FLOW_DIR)/scripts/global_route_hooks.tcl

source $::env(NFE_FLOW_DIR)/scripts/routed_nets.tcl

# Nets to route
# Every signal net with two or more pins and no wire: the nets whose wires the mode sessions
# destroyed and the nets that they created. Incremental global routing reroutes only the nets
# whose pins differ at its end from those it read at its start, and a net created in an earlier
# session has no guide at all, so setting cells down where they stand routed nothing new (323
# nets were left without wires in the third full pass). One pin of each such net is therefore
# taken off before the start and put back after it.
set unrouted [unrouted_signal_nets $::block]
set held {}
foreach net $unrouted {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} {
    error "net [$net getName] has no wire and no cell pin to reconnect"
  }
  $iterm disconnect
  lappend held $iterm $net
}
global_route -start_incremental -allow_congestion
foreach {iterm net} $held {
  $iterm connect $net
}
puts "Nets to route: [llength $unrouted]"
global_route -end_incremental -allow_congestion
set unguided 0
foreach net $unrouted {
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "$unguided of [llength $unrouted] nets to route have no global route"
}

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

# Every net must have its wires now
set unrouted_file $::env(REPORTS_DIR)/5_4_repair_unrouted.txt
set left [report_unrouted_nets $::block $unrouted_file]
if {$left > 0} {
  error "$left signal nets have no wire after the reroute, listed in $unrouted_file"
}
puts "Signal nets without wires after the reroute: 0"

write_db $::env(RESULTS_DIR)/5_4_repair.odb
puts [format "Repair routing took %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]
