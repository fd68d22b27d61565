# Layer adjustments for global routing only
# Set here rather than in the platform's routing script, which the placer reads too and which
# would make it inflate cells on this flat block.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.10
source $::env(NFE_FLOW_DIR)/scripts/cell_padding.tcl

# Clock nets route without the tree's non-default rules
# With overflow left, global routing takes the rules off one clock net a round, ten iterations
# each, and did not end on the first floorplan. The clock nets keep their own layers.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Non-default rules taken off $ndr_nets nets"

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
if {[info commands stock_repair_antennas] eq ""} {
  rename repair_antennas stock_repair_antennas
  proc repair_antennas {args} {
    if {"-ratio_margin" ni $args} {
      lappend args -ratio_margin 30
    }
    stock_repair_antennas {*}$args
  }
}

# Parasitics after antenna repair
# In one run the stage stopped after its last round of antenna repair with EST-0005 (no global
# route to estimate from), while the same settings passed on an equal design the run before. If
# that happens, the whole design is routed again, diodes included, and the estimate repeated.
if {[info commands stock_estimate_parasitics] eq ""} {
  rename estimate_parasitics stock_estimate_parasitics
  proc estimate_parasitics {args} {
    if {[catch {stock_estimate_parasitics {*}$args} message]} {
      if {"-global_routing" ni $args} {
        error $message
      }
      puts "estimate_parasitics failed ($message); routing the design again"
      global_route {*}$::env(GLOBAL_ROUTE_ARGS)
      stock_estimate_parasitics {*}$args
    }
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
