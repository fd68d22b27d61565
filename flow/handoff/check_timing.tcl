# Read-back of the timing views in OpenSTA at one corner: a model in a wrapper, or an SDC on the netlist
set out $::env(HANDOFF_OUT)
set check $::env(HANDOFF_CHECK)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set errors 0

proc fail {message} {
  global errors check
  incr errors
  puts "ERROR $check: $message"
}

# Clocks of each mode, and those that reach registers through the model. In shift the fast
# clocks run only their controllers.
set mode_clocks {func {apb_clk core_clk nand_clk} shift {core_clk nand_clk scan_clk} capture {core_clk nand_clk scan_clk}}
set mode_inserted {func {apb_clk core_clk nand_clk} shift {scan_clk} capture {core_clk nand_clk scan_clk}}
set periods {core_clk 12.5 nand_clk 12.0 apb_clk 40.0 scan_clk 50.0}
set clocks [dict get $mode_clocks $mode]

set ports {}
set port_file [open $out/logs/ports.txt]
foreach {name direction} [read $port_file] {
  lappend ports $name
}
close $port_file

if {$check eq "lib"} {
  # The model as one cell in a wrapper
  read_liberty $out/sapote_nfe_${mode}_$corner.lib
  read_verilog $out/logs/wrapper.v
  link_design sapote_nfe_wrapper
  puts "READ DONE"

  # Every port a pin of the model; the model adds only the supplies
  set pins [lmap pin [get_pins u_block/*] { get_property $pin lib_pin_name }]
  foreach port $ports {
    if {$port ni $pins} {
      fail "no pin $port in the model"
    }
  }
  foreach pin $pins {
    if {$pin ni $ports && $pin ni {VDD VSS}} {
      fail "pin $pin of the model is no port of the netlist"
    }
  }

  # Clock insertion from the model's clock tree arcs
  foreach clock $clocks {
    create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set text [sta::redirect_string_begin; report_clock_latency -include_internal_latency -digits 3; sta::redirect_string_end]
  set file [open $out/logs/clock_insertion_${mode}_$corner.txt w]
  foreach clock $clocks {
    set start [string first "Clock $clock\n" $text]
    set end [string first "\nClock " $text [expr {$start + 1}]]
    set section [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    if {$start < 0 || ![regexp {(\S+) +(\S+) internal clock latency} $section -> early late] || $late <= 0} {
      if {$clock in [dict get $mode_inserted $mode]} {
        fail "no insertion for $clock"
      }
      continue
    }
    puts $file "$mode $corner $clock $early $late"
    puts "insertion of $clock at $corner: $early to $late ns"
  }
  close $file
  if {$errors} {
    puts "CHECK FAIL lib $mode $corner, $errors errors"
    exit 1
  }
  puts "CHECK PASS lib $mode $corner"
  exit 0
}

# SDC and SPEF on the netlist
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(HANDOFF_SRAM_LIBERTY)
read_verilog $out/sapote_nfe.v
link_design sapote_nfe
puts "READ DONE"

# Every driver with a load must be annotated. Outputs left open have no wire, so no parasitics.
read_spef $out/sapote_nfe_$corner.spef
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
set open_drivers 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name not found in the netlist"
    continue
  }
  set loads 0
  if {[llength $net] && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads} {
    fail "$name drives $loads pins without parasitics"
  } else {
    incr open_drivers
  }
}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  fail "the SPEF leaves nets partly unannotated"
}
puts "parasitics of $corner: [regexp -all -line {^ \S+$} $annotation] drivers without them, $open_drivers of them with no load"

read_sdc $out/sapote_nfe_$mode.sdc
set names [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$names ne [lsort $clocks]} {
  fail "clocks $names, expected $clocks"
}
puts "clocks: $names"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {$errors} {
  puts "CHECK FAIL sdc $mode, $errors errors"
  exit 1
}
puts "CHECK PASS sdc $mode"
