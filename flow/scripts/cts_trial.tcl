# Clock tree trial on the placed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(NFE_FLOW_DIR)/scripts/clock_trunk.tcl
set fast_clocks {core_clk nand_clk}
set controller_names {}
foreach clock $fast_clocks {
  dict set controller_names $clock [lmap cell [controller_cells $clock] {get_name $cell}]
}

# Trial selection
# The present trial is the tree stage as the flow runs it.
set trial present
if {[info exists ::env(NFE_CTS_TRIAL)] && $::env(NFE_CTS_TRIAL) ne ""} {
  set trial $::env(NFE_CTS_TRIAL)
}
set trial_scripts {present clock_tree.tcl geometry clock_geometry.tcl}
if {![dict exists $trial_scripts $trial]} {
  error "Clock tree trial $trial is not one of [dict keys $trial_scripts]"
}
set database_name $trial
if {[info exists ::env(NFE_CTS_TRIAL_NAME)] && $::env(NFE_CTS_TRIAL_NAME) ne ""} {
  set database_name $::env(NFE_CTS_TRIAL_NAME)
}
puts "Clock tree trial $trial: [dict get $trial_scripts $trial], database 4_cts_trial_$database_name.odb"
set placed_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed_cells [$inst getName] 1
}

# Insertion and skew, port to flop, at the slow corner
proc clock_figures {clock controller {trace 1}} {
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
  if {$trace} {
    trace_clock_path [lindex $earliest 1]
    trace_clock_path [lindex $latest 1]
  }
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

# The tree builder leaves its dummy loads with no output net, so such outputs end the trace.
proc tree_output {cell pin} {
  set net [[sta::sta_to_db_pin [get_pins [get_name $cell]/$pin]] getNet]
  return [expr {$net eq "NULL" ? "" : [get_name [get_nets [$net getName]]]}]
}

proc tree_nets {port {through_muxes 1}} {
  set found [dict create]
  set pending [list $port]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "" || [dict exists $found $net]} continue
    dict set found $net 1
    foreach pin [net_loads $net] {
      set cell [get_cells -of_objects $pin]
      set reference [get_property $cell ref_name]
      set input [get_property $pin lib_pin_name]
      if {[string match "*dlclkp*" $reference] && $input eq "CLK"} {
        lappend pending [tree_output $cell GCLK]
      } elseif {$through_muxes && [string match "*mux2*" $reference] && $input in {A0 A1}} {
        lappend pending [tree_output $cell X]
      } elseif {[regexp {__(clk)?(buf|dlybuf|clkdlybuf4s[0-9]+)_} $reference] && $input eq "A"} {
        lappend pending [tree_output $cell X]
      }
    }
  }
  return [dict keys $found]
}

# controller: the port net and the controller cells' outputs
# gate: the output of a load-enable gate, or of a buffer that a gate drives other than a leaf buffer
# leaf: the leaf cells (clkbuf_4, the SRAM clkbuf_8 and the port registers' delay cells)
# distribution: every other buffer
proc net_kind {net driver} {
  if {$driver eq ""} {
    return controller
  }
  set cell [get_cells -of_objects $driver]
  if {[string match "*_occ.*" [get_name $cell]] || [get_name $cell] eq "u_apb_clock_mux.u_cell"} {
    return controller
  }
  if {[is_clock_gate $driver]} {
    return gate
  }
  set reference [get_property $cell ref_name]
  set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  set feeder [get_pins -quiet -of_objects $input_net -filter "direction == output"]
  if {$feeder ne "" && [is_clock_gate $feeder] && ![string match "*_occ.*" [get_full_name $feeder]] \
    && $reference ne "sky130_fd_sc_hd__clkbuf_4"} {
    return gate
  }
  if {[regexp {__(clkbuf_[248]|clkdlybuf4s[0-9]+_[0-9])$} $reference]} {
    return leaf
  }
  return distribution
}

# Tree
set start_time [clock seconds]
source $::env(NFE_FLOW_DIR)/scripts/[dict get $trial_scripts $trial]
clock_tree_synthesis {*}$::env(CTS_ARGS)

detailed_placement
unset -nocomplain ::pin_locations
puts [format "Clock tree trial %s built in %.1f minutes" $trial [expr {([clock seconds] - $start_time) / 60.0}]]

# Figures with the tree nets as signal nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "With the signal wire RC:"
foreach clock $fast_clocks {
  clock_figures $clock [dict get $controller_names $clock] 0
}

# Tree nets marked as clock nets
# insert_buffer and dbNet_create make signal nets, and estimate_parasitics gives a signal net
# the signal wire RC (met1) whatever set_wire_rc -clock says. Marked as clock nets, the trees'
# nets get the met4 and met5 RC that the tree stage sets, and every figure below uses it.
set marked 0
set already 0
foreach port $fast_clocks {
  foreach net [tree_nets $port] {
    set db_net [sta::sta_to_db_net [get_nets $net]]
    if {[$db_net getSigType] eq "CLOCK"} {
      incr already
    }
    $db_net setSigType CLOCK
    incr marked
  }
}
puts "Tree nets marked as clock nets: $marked, of which the tree script had marked $already"
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_cts_trial_$database_name.odb

# Insertion, skew and the paths that set them
foreach clock $fast_clocks {
  clock_figures $clock [dict get $controller_names $clock]
}
report_clock_latency -clocks $fast_clocks -scenes slow -include_internal_latency -digits 3

# Controller flops and the cell that clocks them
foreach clock $fast_clocks {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_name [get_cells -of_objects $pin]] ni [dict get $controller_names $clock]} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set source [expr {$driver eq "" ? "port [get_name [get_ports -of_objects $net]]" : [get_property [get_cells -of_objects $driver] ref_name]}]
    puts [format "Controller flop %-55s %7.3f ns  clocked by %s" [get_full_name $pin] [get_property $pin arrival_max_rise] $source]
  }
}

# Port registers against the mean arrival at the slow corner
# Both are late arrivals with the 5% derate, so offsets read about 5% wider than between the
# early and late midpoints.
foreach {clock pattern} {core_clk axi_* nand_clk phy_*} {
  set mean [mean_flop_arrival $clock]
  set offsets {}
  foreach pin [port_register_pins $clock $pattern] {
    lappend offsets [list [expr {[get_property $pin arrival_max_rise] - $mean}] [get_full_name $pin]]
  }
  set offsets [lsort -real -index 0 $offsets]
  set over 0
  foreach offset $offsets {
    if {abs([lindex $offset 0]) > 0.35} {
      incr over
    }
  }
  puts [format "%s port registers: %d, mean arrival %.3f ns, offsets %+.3f to %+.3f ns, %d beyond 0.35 ns" $clock \
    [llength $offsets] $mean [lindex $offsets 0 0] [lindex $offsets end 0] $over]
  foreach offset [concat [lrange $offsets 0 4] [lrange $offsets end-2 end]] {
    puts [format "  %+.3f ns  %s" {*}$offset]
  }
}

# Clock-net slew at the slow corner by kind
# Nets are found by tracing each clock port through buffers, gate clock inputs and mux data
# inputs. scan_clk stops at the controller muxes, whose trees are counted with the functional
# clocks. Routing raised the slew of the release tree's clock nets by a median of 1.2 times this
# estimate and up to 1.5 times, so the tree is built to 0.3 ns here.
set kinds {controller distribution gate leaf}
foreach port {core_clk nand_clk apb_clk scan_clk} {
  set worst [dict create]
  set slews {}
  foreach net [tree_nets $port [expr {$port ne "scan_clk"}]] {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    set kind [net_kind $net $driver]
    set slew 0.0
    foreach pin [net_loads $net] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    lappend slews [list $slew $kind $net $driver]
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew $net $driver]
    }
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set counts {0 0 0}
  foreach entry $slews {
    foreach limit {0.3 0.4 0.5} index {0 1 2} {
      if {[lindex $entry 0] > $limit} {
        lset counts $index [expr {[lindex $counts $index] + 1}]
      }
    }
  }
  puts [format "Clock nets of %s: %d, over 0.3 / 0.4 / 0.5 ns: %d / %d / %d" $port [llength $slews] {*}$counts]
  foreach kind $kinds {
    if {![dict exists $worst $kind]} continue
    lassign [dict get $worst $kind] slew net driver
    set reference [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
    puts [format "  worst %-12s %.3f ns  %-26s fanout %3d  %s" $kind $slew $reference [llength [net_loads $net]] $net]
  }
  foreach entry [lrange $slews 0 9] {
    lassign $entry slew kind net driver
    if {$slew <= 0.3} break
    set reference [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
    set reach 0
    if {$driver ne ""} {
      lassign [pin_location $driver] driver_x driver_y
      foreach pin [net_loads $net] {
        lassign [pin_location $pin] x y
        set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
      }
    }
    puts [format "    %.3f ns  %-12s %-26s fanout %3d  %5.0f um  %s" $slew $kind $reference [llength [net_loads $net]] $reach $net]
  }
}

# Cells added to each tree
foreach port $fast_clocks {
  set buffers 0
  set copies 0
  foreach net [tree_nets $port] {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    if {[dict exists $placed_cells [[sta::sta_to_db_inst $cell] getName]]} continue
    if {[is_clock_gate $driver]} {
      incr copies
    } else {
      incr buffers
    }
  }
  puts [format "Cells added to the %s tree: %d buffers, %d gate copies" $port $buffers $copies]
}

# Post-tree repair as the flow runs it
# With NFE_CTS_TRIAL_REPAIR=1 the trial goes on with the tree stage's own repair, which reads the
# flow's constraints, and with a file name it sources that repair script instead. The repair
# runs before the functional constraints are read, because those hold scan_en at 0 and a later
# read of the flow's constraints would not free it again.
set repair_script ""
if {[info exists ::env(NFE_CTS_TRIAL_REPAIR)] && $::env(NFE_CTS_TRIAL_REPAIR) ni {"" 0}} {
  set repair_script $::env(NFE_FLOW_DIR)/scripts/clock_tree_repair.tcl
  if {$::env(NFE_CTS_TRIAL_REPAIR) ne "1"} {
    set repair_script $::env(NFE_CTS_TRIAL_REPAIR)
  }
  if {![file readable $repair_script]} {
    error "Repair script $repair_script not found"
  }
}
set repaired [expr {$repair_script ne ""}]
if {$repaired} {
  puts "Post-tree repair: $repair_script"
  set_dont_use $::env(DONT_USE_CELLS)
  set tree_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set tree_cells [$inst getName] 1
  }
  set start_time [clock seconds]
  source $repair_script
  puts [format "Post-tree repair ran in %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]
  set added [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $tree_cells [$inst getName]]} continue
    dict incr added [[$inst getMaster] getName]
  }
  set total 0
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $added] {
    puts [format "  added by repair: %5d %s" $count $master]
    incr total $count
  }
  puts "Cells added by the post-tree repair: $total"
  orfs_write_db $::env(RESULTS_DIR)/4_cts_trial_${database_name}_repaired.odb
  unset -nocomplain ::flow_scan_enable_free
}

# Functional slack after the tree
set ::clock_tree_built 1
source $::env(NFE_CONSTRAINTS_DIR)/sapote_nfe_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set stage [expr {$repaired ? "after" : "before"}]
foreach corner {slow fast} {
  puts [format "Func %s %s repair: worst setup slack %.3f ns, worst hold slack %.3f ns, setup TNS %.3f ns, hold TNS %.3f ns" \
    $corner $stage [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner] \
    [sta::total_negative_slack -max -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
if {$repaired} {
  foreach clock $fast_clocks {
    clock_figures $clock [dict get $controller_names $clock] 0
  }
  report_checks -path_delay max -scenes slow -format end -group_path_count 10 -digits 3
  report_checks -path_delay min -scenes fast -format end -group_path_count 10 -digits 3
}
