# Port budgets follow the built tree
# The SDC is read again with the tree in place, so that port delays count from the clock's mean
# arrival at its registers, and timing is repaired against those budgets.
source $::env(NFE_FLOW_DIR)/scripts/clock_trunk.tcl
set ::clock_tree_built 1
source $::env(NFE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# APB mux inputs
# The tree builder moves the APB mux to the root of the tree it builds, away from the buffers
# that drive its two inputs at the pins, so those buffers follow it.
set apb_mux [sta::sta_to_db_inst [get_cells u_apb_clock_mux.u_cell]]
foreach input {A0 A1} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins u_apb_clock_mux.u_cell/$input]] -filter "direction == output"]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  $inst setLocation {*}[$apb_mux getLocation]
}
unset -nocomplain ::pin_locations
estimate_parasitics -placement

# Shift-mode arrivals aligned with core_clk's
# In shift scan_clk reaches every flop through the controller muxes, and the port budgets and
# the port registers' spread count from one mean arrival over all of them. The NAND and APB
# trees are shorter than the core's, so their muxes' scan_clk inputs get delay cells up to the
# core's mean. The functional clocks do not pass these cells.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc domain_muxes {clock} {
  if {$clock eq "apb_clk"} {
    return [get_cells u_apb_clock_mux.u_cell]
  }
  set controller [string map {_clk _occ} u_$clock]
  return [get_cells -filter "ref_name =~ sky130_fd_sc_hd__mux2*" $controller.*]
}

# The flow sources this script inside a procedure, so the tables that shift_mean reads are global.
set ::flop_mean {}
set ::functional_input {}
set ::muxes {}
foreach clock {core_clk nand_clk apb_clk} {
  set flops [all_registers -clock [get_clocks $clock] -cells]
  dict set ::flop_mean $clock [mean_arrival [get_pins -of_objects $flops -filter "lib_pin_name == CLK"]]
  dict set ::muxes $clock [domain_muxes $clock]
  dict set ::functional_input $clock [mean_arrival [get_pins -of_objects [dict get $::muxes $clock] -filter "lib_pin_name == A0"]]
}

unset_case_analysis [get_ports scan_clk]
create_clock -name shift_probe -period 50 [get_ports scan_clk]
set_propagated_clock [get_clocks shift_probe]
proc shift_mean {clock} {
  set scan_input [mean_arrival [get_pins -of_objects [dict get $::muxes $clock] -filter "lib_pin_name == A1"]]
  return [expr {[dict get $::flop_mean $clock] - [dict get $::functional_input $clock] + $scan_input}]
}

set target [shift_mean core_clk]
foreach clock {nand_clk apb_clk} {
  set added 0
  set loads [get_pins -of_objects [dict get $::muxes $clock] -filter "lib_pin_name == A1"]
  # A clkbuf_2 adds about 0.2 ns at the slow corner. The delay cells (clkdlybuf4s50) would
  # take fewer steps, but their output edge took 1.5 ns at ss, over the clock slew limits.
  while {[expr {$target - [shift_mean $clock]}] > 0.1 && $added < 40} {
    set buffer [insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
      -location [pin_location [lindex $loads 0]] -buffer_name ${clock}_shift_delay$added \
      -net_name ${clock}_shift_delay$added]
    set loads [get_pins [get_name $buffer]/A]
    estimate_parasitics -placement
    incr added
  }
  puts [format "Shift alignment of %s: %d delay cells, mean arrival %.3f ns against %.3f ns for core_clk" \
    $clock $added [shift_mean $clock] $target]
}
delete_clock [get_clocks shift_probe]
set_case_analysis 0 [get_ports scan_clk]

# Slew and load repair
# The tree stage copies load-enable gates and moves them to their flops, which stretches the
# enable nets, so the design is repaired before timing. The trees are held meanwhile, so that
# the repair sizes and buffers only enable and data nets. The flow's constraints hold scan_clk
# at 0 and define no clock on it, so without the hold its nets to the muxes count as data.
source $::env(NFE_FLOW_DIR)/scripts/clock_nets.tcl
puts "Clock-tree nets held for repair: [hold_clock_trees]"
repair_design_helper
repair_timing_helper
release_clock_trees
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
