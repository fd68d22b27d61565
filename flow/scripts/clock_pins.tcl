# Each clock pin moves under the centroid of its flops, as placed, and its controller sits at the pin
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

# The first x at or east of the target that keeps 2 um from every other south pin
proc free_south_x {clock target} {
  set taken [lsort -real [south_pins $clock]]
  set x $target
  foreach centre $taken {
    if {abs($centre - $x) < 2.0} {
      set x [expr {$centre + 2.0}]
    }
  }
  return $x
}

# scan_clk is no clock under the functional constraints, but in shift it reaches every flop.
foreach name {core_clk nand_clk apb_clk scan_clk} {
  if {$name eq "scan_clk"} {
    set flops [all_registers -cells]
  } else {
    set flops [all_registers -clock [get_clocks $name] -cells]
  }
  if {![llength $flops]} continue
  set sum 0.0
  foreach flop $flops {
    set inst [sta::sta_to_db_inst $flop]
    set box [$inst getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  set centroid [expr {$sum / [llength $flops]}]
  set x [free_south_x $name [expr {min(max($centroid, 20.0), $die_width - 20.0)}]]
  place_pin -pin_name $name -layer met2 -location [list $x 0] \
    -pin_size {0.28 2.0} -force_to_die_boundary
  puts "Clock pin $name at x = [format %.1f $x] um, centroid of [llength $flops] flops at [format %.1f $centroid] um"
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
