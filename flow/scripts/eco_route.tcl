# Repair stage, routing: the nets of new and resized cells, antennas, fill
set ::eco_input $::env(NFE_ROUTE_INPUT)
set output [file rootname $::env(NFE_ROUTE_OUTPUT)]
set start_time [clock seconds]
source $::env(NFE_FLOW_DIR)/scripts/eco_common.tcl
set ::nfe_repair_stage 1
source $::env(NFE_FLOW_DIR)/scripts/global_route_hooks.tcl

source $::env(NFE_FLOW_DIR)/scripts/routed_nets.tcl

# Nets to route
# Every signal net with two or more pins and no wire: the nets whose wires the mode sessions
# destroyed and the nets that they created. Global routing routes them alone, since it leaves
# nets with wires as they are, and detailed routing then routes them around the others.
# Incremental global routing did not serve. It reroutes only nets whose pins changed since its
# start, so setting the changed cells down in place rerouted nothing and left the 323 new nets
# of the third full pass without guides.
# The layer adjustments are taken off for this route. They stand for the share of each layer
# that the global router's model misses, and these nets need 3.6% of the resources. With the
# flow's adjustments the third pass's nets ended with 461 overflows in six spots, and detailed
# routing then stopped on congested guides (DRT-0352) after the first antenna round.
set_global_routing_layer_adjustment met1-met5 0
set unrouted [unrouted_signal_nets $::block]
puts "Nets to route: [llength $unrouted]"
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set unguided 0
foreach net $unrouted {
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "$unguided of [llength $unrouted] nets to route have no global route"
}

# Guides marked congested
# Should the antenna round's global route still leave congested guides, detailed routing stops
# on them (DRT-0352). The guides are then written again without the mark and the route is
# repeated once, so that detailed routing resolves the spots and reports what it cannot.
proc clear_congested_guides {} {
  set count 0
  foreach net [$::block getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        set layer [$guide getLayer]
        set via_layer [$guide getViaLayer]
        set box [$guide getBox]
        odb::dbGuide_destroy $guide
        odb::dbGuide_create $net $layer $via_layer $box 0
        incr count
      }
    }
  }
  return $count
}

# A pin without an access point
# The first round of the fifth pass stopped 20 minutes into the antenna round's detailed route
# with DRT-1231 on a clock gate's CLK pin that no session had touched, once diodes stood beside
# it. The wire of that pin's net is destroyed and the route repeated, up to five times. The
# error carries only its code, so the pin's name is read from the route's own output.
proc release_pin_net {route_log} {
  set name ""
  set channel [open $route_log]
  while {[gets $channel line] >= 0} {
    regexp {Pin (\S+) does not have access point} $line -> name
  }
  close $channel
  set split [string last / $name]
  if {$split < 0} {
    return 0
  }
  set inst [$::block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return 0
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "detailed_route stopped on $name without an access point; wire of [$net getName] destroyed"
  return 1
}

proc route_details {route_args} {
  set route_log $::env(REPORTS_DIR)/route_details.log
  set attempts 0
  while 1 {
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route {*}$route_args} message]
    utl::teeFileEnd
    if {!$failed} break
    incr attempts
    if {$attempts > 5} {
      error $message
    }
    if {[string match "*DRT-0352*" $message] || [string match "*guides are congested*" $message]} {
      puts "detailed_route stopped on congested guides; [clear_congested_guides] guides written again unmarked"
    } elseif {![string match "*DRT-1231*" $message] || ![release_pin_net $route_log]} {
      error $message
    }
  }
}

# Detailed routing, then antennas for up to two rounds
# The margin is the global-route hook's. Without one, the fourth pass kept a net at a ratio of
# 419 against 400 after both rounds.
set route_args [list -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -verbose 1]
route_details $route_args

set round 0
while {[check_antennas] && $round < 2} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  route_details $route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
# A failed check is reported and left to sign-off's placement check, which judges the layout.
if {[catch {check_placement -verbose} message]} {
  puts "check_placement: $message"
}

# Every net must have its wires now
set unrouted_file $::env(REPORTS_DIR)/${output}_unrouted.txt
set left [report_unrouted_nets $::block $unrouted_file]
if {$left > 0} {
  error "$left signal nets have no wire after the reroute, listed in $unrouted_file"
}
puts "Signal nets without wires after the reroute: 0"

write_db $::env(RESULTS_DIR)/$::env(NFE_ROUTE_OUTPUT)
puts [format "Repair routing took %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]
