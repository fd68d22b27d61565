# Signal nets without wires
# A signal net with two or more pins and no wire is unrouted. Detailed routing reports no
# violation for a net that it never saw, so the repair stage and the finished layout count them
# here and fail on any.

proc unrouted_signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Writes the names to a file and returns the count
proc report_unrouted_nets {block file} {
  set nets [unrouted_signal_nets $block]
  set channel [open $file w]
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
      }
    }
    puts $channel "[$net getName] driver $driver"
  }
  close $channel
  return [llength $nets]
}
