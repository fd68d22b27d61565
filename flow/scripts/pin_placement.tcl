# Pins by interface: NAND PHY west, AXI east, APB, clocks, resets and test south
source $::env(NFE_FLOW_DIR)/scripts/sram_array.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set middle [expr {$die_height / 2}]

# Edge length for a group of pins, one slot each
# A slot is three met2 tracks (1.38 um) with the placer's 1 um minimum distance.
proc span {pins} {
  return [expr {1.4 * [llength $pins] + 4}]
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# South pins go into the gaps of the south SRAM row, and nand_clk into the west end gap.
# These are first guesses. After global placement each clock pin moves as near the centroid of
# its flops as the gaps allow.
set array [sram_array [llength [sram_instances]]]
lassign [dict get $array middle_gap] gap_left gap_right
set gap_centre [expr {($gap_left + $gap_right) / 2}]
set clock_guess [dict create \
  apb_clk [expr {$gap_left + 4}] \
  core_clk [expr {$gap_right - 8}] \
  scan_clk [expr {$gap_right - 4}] \
  nand_clk [expr {$core_left + [dict get $array gap] / 2}]]
dict for {clock x} $clock_guess {
  place_pin -pin_name $clock -layer met2 -location [list $x 0] \
    -pin_size {0.28 2.0} -force_to_die_boundary
}

# NAND PHY, west edge at mid height
set phy_pins [port_names phy_*]
set phy_span [span $phy_pins]
set_io_pin_constraint -region left:[expr {$middle - $phy_span / 2}]-[expr {$middle + $phy_span / 2}] \
  -pin_names $phy_pins
set_io_pin_constraint -group -order -pin_names $phy_pins

# AXI4 master, east edge at mid height
set axi_pins [port_names axi_*]
set axi_span [span $axi_pins]
set_io_pin_constraint -region right:[expr {$middle - $axi_span / 2}]-[expr {$middle + $axi_span / 2}] \
  -pin_names $axi_pins
set_io_pin_constraint -group -order -pin_names $axi_pins

# APB in the middle gap, then resets, test controls and scan in the next gap east
set apb_pins [concat [port_names apb_p*] apb_irq]
set apb_start [expr {$gap_centre - [span $apb_pins] / 2}]
set_io_pin_constraint -region bottom:$apb_start-[expr {$apb_start + [span $apb_pins]}] -pin_names $apb_pins
set_io_pin_constraint -group -order -pin_names $apb_pins

set test_pins [concat [port_names *_rst_n] test_mode scan_en [port_names scan_in*] [port_names scan_out*]]
set east_gap_centre [expr {$gap_right + [dict get $array width] + [dict get $array gap] / 2}]
set test_start [expr {$east_gap_centre - [span $test_pins] / 2}]
set_io_pin_constraint -region bottom:$test_start-[expr {$test_start + [span $test_pins]}] -pin_names $test_pins
set_io_pin_constraint -group -order -pin_names $test_pins

place_pins -hor_layers met3 -ver_layers met2 -min_distance 1 \
  -corner_avoidance 20
