# One mode's constraints on the placed design: names that match, endpoints that are timed
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

puts "reading constraints/sapote_nfe_$::env(CHECK_MODE).sdc"
read_sdc constraints/sapote_nfe_$::env(CHECK_MODE).sdc
puts "constraints read"

# Scan pins of unstitched chains
# Until the chains are stitched, scan data and enable pins float and show as unconstrained
# endpoints. Those are set aside and counted, every other finding fails the mode.
proc unstitched_scan_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq "" || [lsearch -exact {SCD SCE} [get_property $pin lib_pin_name]] < 0} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net eq "" || $net eq "NULL"}]
}

with_output_to_variable report {
  check_setup -verbose
}
set problems 0
set unstitched 0
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
    continue
  }
  set item [string trim $line]
  if {$item eq ""} continue
  if {[string match "unconstrained endpoint*" $section] && [unstitched_scan_pin $item]} {
    incr unstitched
    continue
  }
  puts "$section: $item"
  incr problems
}

puts "mode $::env(CHECK_MODE): $problems findings, $unstitched unstitched scan pins set aside"
if {$problems} {
  exit 1
}
