# Clock tree trial on the placed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(NFE_FLOW_DIR)/scripts/clock_trunk.tcl

set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set tap_buffer sky130_fd_sc_hd__buf_16
set fast_clocks {core_clk nand_clk}

# Clock wires on met4 and met5
set_wire_rc -clock -layers {met4 met5}

# Controllers at the centroids
set controllers {}
set controller_names {}
foreach clock $fast_clocks {
  dict set controllers $clock [place_controller $clock]
  dict set controller_names $clock [lmap cell [controller_cells $clock] {get_name $cell}]
}

# Port buffers
# The outside driver is a buf_2, too weak for the wire from the south edge up to the
# controller, so a strong buffer takes the port net over just inside the core.
set port_nets {}
set core_bottom [microns [[[ord::get_db_block] getCoreArea] yMin]]
foreach clock $fast_clocks {
  set pin_x [lindex [dict get $controllers $clock] 0]
  dict set port_nets $clock [tap_buffer $clock [net_loads $clock] $trunk_buffer ${clock}_port \
    [list $pin_x [expr {$core_bottom + 5}]]]
}

# Load-enable gates split by region
# A gate that clocks flops across half the block would need a deep tree of its own, so
# each gate gets copies until every copy has a small and compact group of sinks, and
# every gate moves to the middle of its group.
set gate_size 24
set gate_reach 150
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp*"] {
  if {[string match "*_occ.*" [get_name $gate]]} continue
  clone_gate $gate $gate_size $gate_reach
}

# Trunks below the controller muxes
# Each branch gets two trunks from launch buffers beside its mux. Flops go down to taps of
# at most flop_leaf sinks, where the stock tree builder takes over. Gates drive their small
# groups of flops directly, so the gate takes the place of the tree levels below a tap.
# The tree builder skips a net that a clock buffer drives, so flop taps are plain buffers.
set flop_leaf 100
set gate_leaf 16
set tap_nets {}
foreach clock $fast_clocks {
  foreach gate [get_cells -of_objects [net_loads [dict get $port_nets $clock]]] {
    if {![string match "*sdlclkp*" [get_property $gate ref_name]]} continue
    set mux [get_cells -of_objects [net_loads [output_net $gate GCLK]]]
    set branch [output_net $mux X]
    lassign [pin_location [get_pins [get_name $mux]/X]] x y
    set launch [list [expr {$x + 10}] $y]
    set gates {}
    set flops {}
    foreach pin [net_loads $branch] {
      if {[is_clock_gate $pin]} {
        lappend gates $pin
      } else {
        lappend flops $pin
      }
    }
    set leaves [split_trunk $branch $flops $trunk_buffer $tap_buffer ${branch}_flops $flop_leaf $launch]
    if {[llength $gates]} {
      split_trunk $branch $gates $trunk_buffer $trunk_buffer ${branch}_gates $gate_leaf $launch
    }
    puts "$branch: [llength $flops] flops and SRAM pins in [llength $leaves] taps, [llength $gates] gates"
    lappend tap_nets {*}$leaves
  }
}

# Nets behind the load-enable gates that still need a tree
set gate_nets {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp*"] {
  if {[string match "*_occ.*" [get_name $gate]]} continue
  set net [output_net $gate GCLK]
  if {[llength [net_loads $net]] > $gate_size} {
    lappend gate_nets $net
  }
}
puts "[llength $tap_nets] tap nets, [llength $gate_nets] nets behind load-enable gates"

# Local trees
# The tree builder looks the nets up by their database names, which escape what STA does not.
set tree_nets [lmap net [concat $tap_nets $gate_nets] {[sta::sta_to_db_net [get_nets $net]] getName}]
clock_tree_synthesis -clk_nets [join $tree_nets] \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable

source $::env(NFE_FLOW_DIR)/scripts/cell_padding.tcl
detailed_placement
unset -nocomplain pin_locations
set_propagated_clock [all_clocks]
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_cts_trial.odb

# Insertion and skew, port to flop, at the slow corner
proc clock_figures {clock controller} {
  set earliest ""
  set latest ""
  set worst_slew 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_name [get_cells -of_objects $pin]] in $controller} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $pin]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $pin]
    }
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
    incr count
  }
  puts [format "%s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns, worst sink slew %.3f ns" $clock $count \
    [lindex $earliest 0] [lindex $latest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}] $worst_slew]
  puts "  earliest [get_full_name [lindex $earliest 1]]"
  puts "  latest   [get_full_name [lindex $latest 1]]"
  trace_clock_path [lindex $earliest 1]
  trace_clock_path [lindex $latest 1]
}

# Each stage from a clock sink back to the port: arrival, slew, fanout and distance to the driver
proc trace_clock_path {sink} {
  set pin $sink
  set stages {}
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} break
    lassign [pin_location $pin] x y
    lassign [pin_location $driver] driver_x driver_y
    set cell [get_cells -of_objects $driver]
    set fanout [llength [net_loads $net]]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend stages [format "    %7.3f ns  slew %.3f  %-28s %-40s fanout %4d  %6.0f um" \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] \
      [get_property $cell ref_name] [get_full_name $driver] $fanout $distance]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set pin ""
    foreach input $inputs {
      if {[get_property $input lib_pin_name] in {A A0 CLK}} {
        set pin $input
      }
    }
    if {$pin eq ""} break
  }
  puts "  [get_full_name $sink]"
  foreach stage [lreverse $stages] {
    puts $stage
  }
}

foreach clock $fast_clocks {
  clock_figures $clock [dict get $controller_names $clock]
}
report_clock_latency -clocks $fast_clocks -scenes slow -include_internal_latency -digits 3
