# Layer adjustments for global routing only
# Set here rather than in the platform's routing script, which the placer reads too and which
# would make it inflate cells on this flat block.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.10
source $::env(NFE_FLOW_DIR)/scripts/cell_padding.tcl

# Clock nets on met3 to met5, under the default rule
# Every net of the trees is marked a clock net. From the eighth to the ninth pass they also
# had a wide rule (twice the width and spacing on met3 and met4), which the incremental routes
# of the repair, antenna and trim stages could not carry: on the ninth pass the first repair
# round's reroute wrote 437 of those nets open without a word, the second round's reroute
# started from about 3,500 met3 spacing violations that its first three iterations left as
# they were, ripped clock nets up in its fourth, left six more open and stopped with DRT-0206;
# a retry that rerouted the open nets stopped with DRT-1231 on a clock gate's clock pin; the
# global router took the rule off one rerouted clock net per 30 extra iterations (9 minutes a
# session); and on the sixth pass the antenna repair's reroutes stopped with GRT-0183 on a
# clock net under it (runs/ninth_full_pass.rst). The fifth pass, without the rule, went through
# the same stages with no open net. So the rule is gone, and the trees keep their layers only.
# The router keeps the clock layers only for clock nets that reach no register or clock-gate
# clock pin in the timing graph, so the nets into flops and gates (4,762 of 6,106 on the fifth
# pass) route on met1 to met5 like signals. Their pins below met3 are reached by via stacks in
# the pin's own gcell.
source $::env(NFE_FLOW_DIR)/scripts/clock_nets.tcl
set block [ord::get_db_block]
set clock_nets [clock_tree_nets]
foreach net $clock_nets {
  $net setSigType CLOCK
}
set_routing_layers -clock met3-met5
puts "Clock nets: [llength $clock_nets]"

# Overflow allowed in every call
# The stage's own incremental reroutes call global_route without -allow_congestion and would
# stop on any overflow left (GRT-0116), so each call gets the flag and the checks report it.
if {[info commands stock_global_route] eq ""} {
  rename global_route stock_global_route
  proc global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    stock_global_route {*}$args
  }
}

# Antenna repair with a ratio margin
# The stage calls repair_antennas with only an iteration count. Without a margin, nets that
# end just under the ratio after repair fail once the detailed route is longer than the guide.
# The command cannot leave nets out, and it stops on a dont_touch net (ODB-0373), so the clock
# trees are released for it and the diodes that still land on clock nets are counted.
if {[info commands stock_repair_antennas] eq ""} {
  rename repair_antennas stock_repair_antennas
  proc repair_antennas {args} {
    if {"-ratio_margin" ni $args} {
      lappend args -ratio_margin 30
    }
    release_clock_trees
    lassign [clock_net_diodes [clock_tree_nets]] before
    set result [stock_repair_antennas {*}$args]
    lassign [clock_net_diodes [clock_tree_nets]] after diode_nets
    puts "Antenna diodes on clock nets: $after on $diode_nets nets, [expr {$after - $before}] added by this repair"
    return $result
  }
}

# Repair leaves the clock trees alone
foreach command {repair_design repair_timing} {
  if {[info commands stock_$command] eq ""} {
    rename $command stock_$command
    proc $command {args} [format {
      hold_clock_trees
      try {
        stock_%s {*}$args
      } finally {
        release_clock_trees
      }
    } $command]
  }
}

# Parasitics after antenna repair
# The stage estimates parasitics from the global route once more after its antenna repair. On
# the sixth and seventh passes that estimate stopped with EST-0005 (no global route to estimate
# from): the repair's last round inserts diodes and routes nothing after them. The database
# then holds a guide for every net, but grt::have_routes stays 0 once it is read back, and the
# detailed-route stage stops on that ("Global routing failed"), as it did on the seventh pass.
# An incremental global route with nothing else to do (4 s on that database) restores it,
# keeps the antenna repair (6 nets over the ratio before and after) and lets the estimate and
# the detailed route go on. A whole new global route, as this hook ran on the sixth pass, cost
# 10 minutes and undid the antenna repair: 954 nets over the ratio after detailed routing.
# Only if the incremental route does not serve is the design routed again, and its antennas
# then repaired again on the new route.
if {[info commands stock_estimate_parasitics] eq ""} {
  rename estimate_parasitics stock_estimate_parasitics
  proc estimate_parasitics {args} {
    if {![catch {stock_estimate_parasitics {*}$args} message]} {
      return
    }
    if {"-global_routing" ni $args} {
      error $message
    }
    puts "estimate_parasitics failed ($message); routes kept: [grt::have_routes]; incremental global route"
    global_route -start_incremental
    global_route -end_incremental
    puts "Routes kept after the incremental global route: [grt::have_routes]"
    if {![catch {stock_estimate_parasitics {*}$args} message]} {
      return
    }
    puts "estimate_parasitics failed again ($message); routing the design again, then repairing its antennas on the new route"
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
      repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
      global_route -start_incremental
      global_route -end_incremental
    }
    stock_estimate_parasitics {*}$args
  }
}

# Buffers at test inputs and SRAM pins
# The repair stage sources this file on the routed database and places its own buffers there.
if {![info exists ::nfe_repair_stage]} {
  source $::env(NFE_FLOW_DIR)/scripts/repair_pins.tcl
  set ::pin_buffers {}
  estimate_parasitics -placement
  buffer_test_inputs sky130_fd_sc_hd__buf_8
  buffer_sram_outputs sky130_fd_sc_hd__buf_4
  buffer_sram_inputs sky130_fd_sc_hd__buf_4 [sram_inputs_driven_across]
  if {[llength $::pin_buffers]} {
    detailed_placement
  }
}

# Routing keep-out along the die edge on met4 and met5
# The detailed router may end a met5 wire on a via whose centre lies less than half the wire's
# width (0.8 um) inside the die edge: in the third full pass a wire of axi_araddr[5] ended
# 0.735 um from the east edge and its end reached 0.065 um past the outline. Obstructions in
# a 0.5 um strip along each edge keep met4 and met5 signal wires a spacing clear of it. Signal
# pins are on met2 and met3, and the supply pins at the met5 strap ends are special wires, which
# the obstructions do not touch. Made once, at the first global route.
if {![info exists ::nfe_repair_stage]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set strip [expr {int(0.5 * [$block getDbUnitsPerMicron])}]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set x1 [$die xMax]
  set y1 [$die yMax]
  foreach name {met4 met5} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer $x0 $y0 [expr {$x0 + $strip}] $y1
    odb::dbObstruction_create $block $layer [expr {$x1 - $strip}] $y0 $x1 $y1
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 [expr {$y0 + $strip}]
    odb::dbObstruction_create $block $layer $x0 [expr {$y1 - $strip}] $x1 $y1
  }
  puts "Routing obstructions on met4 and met5 within 0.5 um of the die edge"
}
