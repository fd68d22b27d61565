# Repair stage, one mode: design rules, setup and hold on the routed database
set mode $::env(NFE_REPAIR_MODE)
set ::eco_input $::env(NFE_REPAIR_INPUT)
set start_time [clock seconds]
source $::env(NFE_FLOW_DIR)/scripts/eco_common.tcl
source $::env(NFE_FLOW_DIR)/scripts/repair_pins.tcl
source $::env(NFE_FLOW_DIR)/scripts/clock_nets.tcl
# Fill cells out
# The routing session puts them back at the end of each round. They must go before the
# estimates, which stop with EST-0104 on cells removed after them.
if {$mode eq "func"} {
  remove_fillers
}

# Placement estimates first, so that the nets that repair creates are sized from their pins'
# distance. Without them the resizer falls back to wire-load models (EST-0027), which gave
# clkbuf_1 cells for 0.26 pF nets. The extraction then replaces the estimate of every net it has.
# At ss the estimate's wire capacitance is scaled by 1.35. On the eleventh pass's second round the
# slow extraction of the 1,194 nets that the round rerouted held 1.34 times their placement
# estimate on the platform's met1 figure (5,656 sampled routed nets: 1.29), and two of them
# on the worst path held 1.8 times it, which took 0.56 ns from its slack after the reroute
# (runs/twelfth_full_pass.rst). The fast corner keeps the platform's figure, so hold is not
# judged on longer wires than the estimate gives.
set_wire_rc -signal -corner slow -resistance 8.929e-04 -capacitance [expr {1.35 * 1.72375e-04}]
estimate_parasitics -placement
read_corner_parasitics $::env(NFE_REPAIR_SPEF_SLOW) $::env(NFE_REPAIR_SPEF_FAST)

# Nets without wires
# An earlier session of the round destroyed the wires of the nets that it changed, but the
# round's SPEF still holds their old extraction under the same names, and the shift session of
# the fifth pass's second round counted 168 slew misses from it and resized 68 cells. Such nets
# take their placement estimate again.
set estimated 0
foreach db_net [$::block getNets] {
  if {[$db_net isSpecial] || [$db_net getWire] ne "NULL"} continue
  set type [$db_net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  if {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] < 2} continue
  set net [get_nets -quiet [$db_net getName]]
  if {$net eq ""} {
    error "net [$db_net getName] without wires not found by the timer"
  }
  est::estimate_parasitic_net $net
  incr estimated
}
puts "Nets without wires given their placement estimate: $estimated"
set ::clock_tree_built 1
read_sdc $::env(NFE_CONSTRAINTS_DIR)/sapote_nfe_$mode.sdc
report_mode "Before repair in $mode" $mode

# Clock trees held
# The tree stage builds and balances the trees and routing keeps them on their own layers, so
# this stage sizes and buffers only data and enable nets. Every clock-tree net is dont_touch
# until the database is written, and a step that would still buffer one stops.
puts "Clock-tree nets held: [hold_clock_trees]"

# Cells and nets as they were
# A net's pins can change while every cell on it keeps its master: repair swaps input pins,
# clones gates and removes buffers. Such a net keeps wires that no longer reach its pins, and
# detailed routing stopped on one with DRT-0206 in the fourth full pass, so each net's pins are
# compared after the repair.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set original_master [dict create]
foreach inst [$::block getInsts] {
  dict set original_master [$inst getName] [[$inst getMaster] getName]
}
set original_pins [dict create]
foreach net [$::block getNets] {
  if {[$net isSpecial]} continue
  dict set original_pins [$net getName] [net_pins $net]
}

# Pins first
# The functional session of the first round also buffers the test inputs, the SRAM read data and
# the far SRAM write pins, which every mode shares.
if {$mode eq "func"} {
  set ::pin_buffers {}
  if {$::env(NFE_REPAIR_ROUND) == 1} {
    buffer_test_inputs sky130_fd_sc_hd__buf_8
    buffer_sram_outputs sky130_fd_sc_hd__buf_4
    buffer_sram_inputs sky130_fd_sc_hd__buf_4 [sram_inputs_over_antenna_ratio]
  }
  # Later rounds start from the extraction of a rerouted database and mend what its wires
  # show: SRAM read-data pins over their load limit, routed nets and test outputs over the
  # slew limit (repair_pins.tcl, rules for routed databases). The trim round (4) does the same
  # on the antenna stage's database, whose diodes are already in. Clock pins over 0.21 ns at ss
  # (about 130 ps at tt, against sign-off's 150 ps) are only counted.
  # The slew stage (round 6) also mends the clock-tree nets over the slew limit and the leaf
  # nets near sign-off's clock-pin limit, and chains every routed net over the slew limit
  # whatever its driver's slack (the other rounds only those with 1 ns to spare): on the twelfth
  # pass's final layout six signal nets held 34 of the 43 pins over 0.5 ns at ss, the two
  # core_clk root nets the other 9.
  if {$::nfe_routed_rules} {
    buffer_sram_outputs sky130_fd_sc_hd__buf_4
    report_clock_pin_slew 0.21
    if {$::nfe_slew_stage} {
      repeat_clock_nets sky130_fd_sc_hd__buf_16 700
      split_clock_leaves 0.24
    }
    repair_routed_slew sky130_fd_sc_hd__buf_8 250 [expr {$::nfe_slew_stage ? 0.0 : 1.0}]
    repair_port_slew sky130_fd_sc_hd__buf_8 250
    puts "Diodes removed far from the pins they no longer serve: $::nfe_diodes_removed"
    puts "SRAM inputs given a buffer beside them: $::nfe_sram_input_buffers"
  }
  check_port_net_registers
  foreach clock {core_clk nand_clk apb_clk} {
    report_port_registers $clock 0.35
  }
}

# Design rules, setup and hold
repair_design -slew_margin 10 -cap_margin 10
if {$mode eq "func"} {
  repair_leftover_slew sky130_fd_sc_hd__buf_8 150
}

# A net that a session changes is sized from its placement estimate, but its reroute through
# the middle of the logic band came back 1.4 to 3.4 times its pins' span. Routed setup read
# 0.28 and 0.43 ns below the session's figure after the second and third rounds of the fourth
# pass, and a round at 0.45 ns then ended +0.19 ns after its reroute, so the first round
# repairs to 0.45 ns. Later rounds start from a database that meets setup by more than their
# margin (NFE_SETUP_MARGIN), so that they only mend what their own design-rule repairs cost
# and reroute few nets.
repair_timing -setup -setup_margin $::env(NFE_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -allow_setup_violations

# Legalise only new and resized cells
# Every cell that kept its master is locked through the placement and released after it.
set locked {}
set changed {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {[dict exists $original_master $name] && [dict get $original_master $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
source $::env(NFE_FLOW_DIR)/scripts/cell_padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# A failed check is reported and left to sign-off's placement check, which judges the layout.
if {[catch {check_placement -verbose} message]} {
  puts "check_placement: $message"
}

# Wires of the changed nets
# They no longer match their pins. The routing session routes every net left without wires.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set rewired 0
foreach net [$::block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $touched $name]} continue
  if {![dict exists $original_pins $name] || [dict get $original_pins $name] ne [net_pins $net]} {
    dict set touched $name $net
    incr rewired
  }
}
puts "Nets whose pins changed on unchanged cells: $rewired"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set list_file [open $::env(RESULTS_DIR)/$::env(NFE_REPAIR_CHANGED) a]
foreach inst $changed {
  puts $list_file [$inst getName]
}
close $list_file
puts "Repair in $mode: [llength $changed] new or resized cells, [dict size $touched] nets to reroute"

report_mode "After repair in $mode, before the reroute" $mode
release_clock_trees
remove_loose_diodes
write_db $::env(RESULTS_DIR)/$::env(NFE_REPAIR_OUTPUT)
puts [format "Repair in %s took %.1f minutes" $mode [expr {([clock seconds] - $start_time) / 60.0}]]
