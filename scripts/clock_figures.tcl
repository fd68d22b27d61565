# Clock insertion, skew and tree slew of one corner and mode, port to register

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set work $::env(CLOCK_WORK)

# Targets of both fast domains, in ns
set max_insertion 3.5
set max_skew 0.6

# Design and corner
read_db $::env(CLOCK_DATABASE)
foreach liberty $::env(CLOCK_LIBERTY) {
  read_liberty $liberty
}

# A test case changes the design here, before any timing
if {$::env(CLOCK_CASE) ne ""} {
  source $::env(CLOCK_CASE)
}

# Mode
# The mode files propagate their clocks once the tree is built.
set clock_tree_built 1
read_sdc constraints/sapote_nfe_$mode.sdc

# Parasitics
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  # The trunks are built on met4 and met5, so clock wires are estimated there.
  set_wire_rc -clock -layers {met4 met5}
  estimate_parasitics -placement
  set parasitics "estimated from placement (no SPEF)"
}

# Slew limit that the SDC sets, design-wide and for clock paths
write_sdc $work/$corner.$mode.sdc
set design_slew_limit ""
set clock_path_limits {}
set written [open $work/$corner.$mode.sdc]
foreach line [split [read $written] "\n"] {
  if {[regexp {^set_max_transition\s+([0-9.eE+-]+)\s+\[current_design\]} $line -> value]} {
    set design_slew_limit $value
  }
  if {[regexp {^set_max_transition\s+-clock_path\s+([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value names]} {
    foreach name $names {
      dict set clock_path_limits $name $value
    }
  }
}
close $written

proc slew_limit {clock} {
  set limit $::design_slew_limit
  if {[dict exists $::clock_path_limits $clock]} {
    set limit [expr {$limit eq "" ? [dict get $::clock_path_limits $clock] : min($limit, [dict get $::clock_path_limits $clock])}]
  }
  return $limit
}

# Cells that carry a clock on, and the inputs that they carry it from
proc carries_clock {pin} {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  set input [get_property $pin lib_pin_name]
  if {[regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf\w*|clkdlyinv\w*|dlygate\w*|dlymetal\w*)_\d+$} $reference]} {
    return [expr {$input eq "A"}]
  }
  if {[regexp {__s?dlclkp} $reference]} {
    return [expr {$input eq "CLK"}]
  }
  if {[regexp {__mux2i?_} $reference]} {
    return [expr {$input in {A0 A1}}]
  }
  return 0
}

proc inverts {pin} {
  return [regexp {inv|mux2i} [get_property [get_cells -of_objects $pin] ref_name]]
}

# Structural walk from the net of a clock port: every pin of the tree, the register clock pins at its
# ends with the number of inversions on the way (odd or even), and any other load
proc trace_tree {port} {
  set tree {}
  set sinks {}
  set others {}
  set seen {}
  set queue [list [list [get_nets $port] 0]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net inverted
    lappend tree {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend tree $pin
      if {[get_property $pin is_register_clock]} {
        lappend sinks [list $pin $inverted]
        continue
      }
      if {![carries_clock $pin]} {
        lappend others $pin
        continue
      }
      set next_inverted [expr {$inverted ^ [inverts $pin]}]
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next in {"" NULL} || [dict exists $seen [get_full_name $next]]} continue
        dict set seen [get_full_name $next] 1
        lappend queue [list $next $next_inverted]
      }
    }
  }
  return [list $tree $sinks $others]
}

# The clock controllers' own flops sit on the root before the gate and are no sinks of the tree.
proc controller_register {pin} {
  return [regexp {(^|/)u_[a-z]+_occ[./]} [get_full_name [get_cells -of_objects $pin]]]
}

# Latency of the active edge of a clock at a register clock pin, from the clock port
proc latency {pin inverted period} {
  set falling [string match *_N [get_property $pin lib_pin_name]]
  set arrival [get_property $pin [expr {$falling ? "arrival_max_fall" : "arrival_max_rise"}]]
  if {$falling ^ $inverted} {
    set arrival [expr {$arrival - $period / 2.0}]
  }
  return $arrival
}

# Worst slew over the tree pins that a clock reaches in this mode
proc worst_slew {clock pins} {
  set worst 0.0
  set where ""
  foreach pin $pins {
    if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

proc register_name {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

# Trees of every clock of the mode, and the domains of the fast ones
set traces {}
foreach clock [all_clocks] {
  dict set traces [get_name $clock] [trace_tree [get_name $clock]]
}

set domain_sinks {}
foreach port {core_clk nand_clk} {
  lassign [dict get $traces $port] tree sinks others
  set kept {}
  foreach sink $sinks {
    if {![controller_register [lindex $sink 0]]} {
      lappend kept $sink
    }
  }
  dict set domain_sinks $port $kept
}

puts "FIGURES $corner $mode: parasitics $parasitics, clock-tree slew limit [expr {$design_slew_limit eq "" ? "none" : [format "%.3f ns" $design_slew_limit]}] from the SDC"

# One line for a clock into one domain
proc report_domain {clock label sinks judged slew slew_pin} {
  global corner mode max_insertion max_skew
  set period [get_property [get_clocks $clock] period]
  set earliest ""
  set latest ""
  set missed 0
  foreach sink $sinks {
    lassign $sink pin inverted
    if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      incr missed
      continue
    }
    set arrival [latency $pin $inverted $period]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $pin]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $pin]
    }
  }
  set limit [slew_limit $clock]
  set failures {}
  set notes {}
  if {$latest eq ""} {
    set figures [format "%6s %9s %6s" 0 - -]
    lappend notes "reaches no register outside its controller"
  } else {
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    set figures [format "%6d %9.3f %6.3f" [expr {[llength $sinks] - $missed}] $insertion $skew]
    lappend notes "latest [register_name [lindex $latest 1]]" "earliest [register_name [lindex $earliest 1]]"
    if {$judged && $insertion > $max_insertion} {
      lappend failures "insertion"
    }
    if {$judged && $skew > $max_skew} {
      lappend failures "skew"
    }
    if {!$judged} {
      lappend notes "insertion and skew not judged in shift"
    }
  }
  if {$limit ne "" && $slew > $limit} {
    lappend failures "slew at $slew_pin"
  }
  if {$missed > 0 && $judged} {
    lappend failures "$missed registers of the domain not reached"
  } elseif {$missed > 0} {
    lappend notes "$missed registers of the domain not reached"
  }
  if {[llength $failures]} {
    set result FAIL
    lappend notes "failed: [join $failures {, }]"
  } else {
    set result PASS
  }
  puts [format "CLOCKLINE %-5s %-8s %-21s %s %6.3f  %s  %s" $corner $mode $label $figures $slew $result [join $notes "  "]]
}

# One line for a clock whose slew alone is judged
proc report_slew {clock slew slew_pin note} {
  global corner mode
  set limit [slew_limit $clock]
  set result [expr {$limit ne "" && $slew > $limit ? "FAIL" : "PASS"}]
  puts [format "CLOCKLINE %-5s %-8s %-21s %6s %9s %6s %6.3f  %s  %s  worst slew at %s" $corner $mode $clock - - - $slew $result $note $slew_pin]
}

# Every clock of the mode
foreach clock [lsort [dict keys $traces]] {
  lassign [dict get $traces $clock] tree sinks others
  lassign [worst_slew $clock $tree] slew slew_pin
  if {[llength $others]} {
    puts "NOTE $clock also reaches [llength $others] pins that are neither registers nor clock cells, first [get_full_name [lindex $others 0]]"
  }
  if {$clock in {core_clk nand_clk} && $mode eq "shift"} {
    report_slew $clock $slew $slew_pin "runs only its controller in shift"
  } elseif {$clock in {core_clk nand_clk}} {
    report_domain $clock $clock [dict get $domain_sinks $clock] 1 $slew $slew_pin
  } elseif {$clock eq "scan_clk" && $mode eq "shift"} {
    foreach domain {core_clk nand_clk} {
      report_domain $clock "scan_clk to $domain" [dict get $domain_sinks $domain] 0 $slew $slew_pin
    }
    report_slew $clock $slew $slew_pin "whole scan tree"
  } else {
    report_slew $clock $slew $slew_pin "slew only"
  }
}
