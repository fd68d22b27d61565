# Clock path of the latest and earliest register of each fast domain, hop by hop, at one corner
# Run with CLOCK_CORNER, CLOCK_DATABASE, CLOCK_LIBERTY and CLOCK_SPEF set as for clock_figures.tcl
# (an empty CLOCK_SPEF estimates from placement). Each hop prints its pin, cell, arrival and slew,
# so a run with the SPEF and a run without it show where routing adds delay. CLOCK_SINKS may name
# more register clock pins, whose paths are printed as well.

read_db $::env(CLOCK_DATABASE)
foreach liberty $::env(CLOCK_LIBERTY) {
  read_liberty $liberty
}
set clock_tree_built 1
read_sdc constraints/sapote_nfe_func.sdc
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics [file tail $::env(CLOCK_SPEF)]
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  set_wire_rc -clock -layers {met4 met5}
  estimate_parasitics -placement
  set parasitics placement
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Clock input of a tree cell: the one of its inputs with the latest arrival
proc clock_input {cell} {
  set best ""
  set best_arrival -1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {A CLK A0 A1}} continue
    set value [arrival $pin]
    if {$value ne "" && $value > $best_arrival} {
      set best $pin
      set best_arrival $value
    }
  }
  return $best
}

# Hops from the port to a sink pin, as {pin arrival slew fanout}
proc hops {sink} {
  set path {}
  set pin $sink
  while {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set path [linsert $path 0 [list [get_full_name $pin] [get_property [get_cells -quiet -of_objects $pin] ref_name] \
      [arrival $pin] [get_property $pin slew_max_rise] $fanout]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} break
    set path [linsert $path 0 [list [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] \
      [arrival $driver] [get_property $driver slew_max_rise] $fanout]]
    set pin [clock_input [get_cells -of_objects $driver]]
  }
  return $path
}

foreach clock {core_clk nand_clk} {
  set latest ""
  set earliest ""
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[regexp {(^|/)u_[a-z]+_occ[./]} [get_full_name $pin]]} continue
    set value [arrival $pin]
    if {$value eq ""} continue
    if {$latest eq "" || $value > [lindex $latest 0]} {
      set latest [list $value $pin]
    }
    if {$earliest eq "" || $value < [lindex $earliest 0]} {
      set earliest [list $value $pin]
    }
  }
  set entries [list latest $latest earliest $earliest]
  if {[info exists ::env(CLOCK_SINKS)]} {
    foreach name $::env(CLOCK_SINKS) {
      set pin [get_pins $name]
      if {$clock in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
        lappend entries named [list [arrival $pin] $pin]
      }
    }
  }
  foreach {label entry} $entries {
    puts "PATH $clock $label ($parasitics): [format %.3f [lindex $entry 0]] ns at [get_full_name [lindex $entry 1]]"
    set previous 0.0
    foreach hop [hops [lindex $entry 1]] {
      lassign $hop name cell value slew fanout
      puts [format "HOP %-8s %-8s %8.3f %8.3f %6.3f %5d  %-32s %s" $clock $label $value [expr {$value - $previous}] $slew $fanout $cell $name]
      set previous $value
    }
  }
}
