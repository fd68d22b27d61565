# Each clock pin moves below the middle of its flops as near as the south gaps allow, and its controller sits above the pin
source $::env(NFE_FLOW_DIR)/scripts/sram_array.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]

# South pins other than the clock itself, as x centres in microns
proc south_pins {skip} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bottom [[$block getDieArea] yMin]
  set centres {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $skip} continue
    set box [$bterm getBBox]
    if {[$box yMin] == $bottom} {
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  return $centres
}

# The x nearest the target in a gap of the south SRAM row that keeps 2 um from every other south pin
proc free_south_x {clock target} {
  set array [sram_array [llength [sram_instances]]]
  set block [ord::get_db_block]
  set left [to_microns [[$block getCoreArea] xMin]]
  set right [to_microns [[$block getCoreArea] xMax]]
  set width [dict get $array width]
  set taken [south_pins $clock]
  set best {}
  foreach column_left [concat [dict get $array column_x] $right] {
    for {set x [expr {$left + 5}]} {$x <= $column_left - 5} {set x [expr {$x + 0.5}]} {
      set clear 1
      foreach centre $taken {
        if {abs($centre - $x) < 2.0} {
          set clear 0
          break
        }
      }
      if {$clear && ($best eq {} || abs($x - $target) < abs($best - $target))} {
        set best $x
      }
    }
    set left [expr {$column_left + $width}]
  }
  return $best
}

# Each pin aims at the middle of its sinks' x range, which gives the shortest way to the
# farthest sink. SRAMs count by their west edge, as the floorplan check reads them.
# scan_clk is no clock under the functional constraints, but in shift it reaches every flop.
foreach name {core_clk nand_clk apb_clk scan_clk} {
  if {$name eq "scan_clk"} {
    set flops [all_registers -cells]
  } else {
    set flops [all_registers -clock [get_clocks $name] -cells]
  }
  if {![llength $flops]} continue
  set xs {}
  foreach flop $flops {
    set box [[sta::sta_to_db_inst $flop] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  if {$name in {core_clk scan_clk}} {
    foreach sram [sram_instances] {
      lappend xs [expr {[[$sram getBBox] xMin] / double($dbu)}]
    }
  }
  set xs [lsort -real $xs]
  set low [lindex $xs 0]
  set high [lindex $xs end]
  set middle [expr {($low + $high) / 2}]
  set x [free_south_x $name $middle]
  place_pin -pin_name $name -layer met2 -location [list $x 0] \
    -pin_size {0.28 2.0} -force_to_die_boundary
  puts "Clock pin $name at x = [format %.1f $x] um, [llength $flops] flops from [format %.1f $low] to [format %.1f $high] um"
}

# Controllers beside their pins
# The tree builder moves each controller mux to the root of the tree it drives, but the gates
# and the pulse generator stay where the placer left them, often far from the pin on a long and
# weakly driven port wire. Every cell of a controller moves just inside the core above its pin.
set core_bottom [[$block getCoreArea] yMin]
foreach name {core_clk nand_clk apb_clk} {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set prefixes {}
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match "*__sdlclkp*" [$master getName]] || [string match "*__mux2*" [$master getName]]} {
      lappend prefixes [lindex [split [[$iterm getInst] getName] "./"] 0]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set prefix [lindex [split [$inst getName] "./"] 0]
    if {$prefix in $prefixes && ![$inst isFixed]} {
      $inst setLocation $x [expr {$core_bottom + 20 * $dbu}]
      incr moved
    }
  }
  puts "Controller of $name: $moved cells of [lsort -unique $prefixes] moved above the pin"
}
