# Clock controllers at their domain centroids and buffered trunks down to tap nets

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Pin locations are read often while trunks are split, and sinks do not move meanwhile.
proc pin_location {pin} {
  global pin_locations
  if {![info exists pin_locations($pin)]} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set pin_locations($pin) [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $pin_locations($pin)
}

proc net_loads {net} {
  return [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
}

proc output_net {cell pin} {
  return [get_name [get_nets -of_objects [get_pins [get_name $cell]/$pin]]]
}

proc is_clock_gate {pin} {
  return [string match "*dlclkp*" [get_property [get_cells -of_objects $pin] ref_name]]
}

proc centroid {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# Half perimeter of the box around some pins, in microns
proc span {pins} {
  set xs [lsort -real [lmap pin $pins {lindex [pin_location $pin] 0}]]
  set ys [lsort -real [lmap pin $pins {lindex [pin_location $pin] 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# SRAM outlines in microns, read once
proc macro_boxes {} {
  global macro_outlines
  if {![info exists macro_outlines]} {
    set macro_outlines {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend macro_outlines [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $macro_outlines
}

# A point moved out of any SRAM, onto the nearest free side
proc free_point {x y} {
  foreach box [macro_boxes] {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set sides [list [list [expr {$x - $left}] [expr {$left - 5}] $y] \
      [list [expr {$right - $x}] [expr {$right + 5}] $y] \
      [list [expr {$y - $bottom}] $x [expr {$bottom - 5}]] \
      [list [expr {$top - $y}] $x [expr {$top + 5}]]]
    lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
  }
  return [list $x $y]
}

# Two halves of a pin list, cut at the median across the longer side
proc bisect {pins} {
  if {[llength $pins] < 2} {
    return [list {} $pins]
  }
  set points [lmap pin $pins {list {*}[pin_location $pin] $pin}]
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lmap point [lrange $sorted 0 $half-1] {lindex $point 2}] \
    [lmap point [lrange $sorted $half end] {lindex $point 2}]]
}

# Parts of at most size pins and reach microns
proc partition {pins size reach} {
  set parts [list $pins]
  set done {}
  while {[llength $parts]} {
    set part [lindex $parts 0]
    set parts [lrange $parts 1 end]
    if {[llength $part] <= $size && ([llength $part] < 2 || [span $part] <= $reach)} {
      lappend done $part
    } else {
      lappend parts {*}[bisect $part]
    }
  }
  return $done
}

# Where a net is driven from, a cell's output pin or a port
proc driver_location {net} {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {$driver ne ""} {
    return [pin_location $driver]
  }
  set port [get_ports -quiet -of_objects [get_nets $net]]
  set box [[[ord::get_db_block] findBTerm [get_name $port]] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A buffer driving the given loads of a net, placed at their centroid unless a location is given.
# A wire longer than repeat_distance gets repeaters along the straight line from its driver.
# At the slow corner a clkbuf_16 stage costs about 0.93 ns a millimetre at 350 um spacing and
# 0.48 ns at 1 mm, with 0.26 ns of slew, so the trunks take long stages.
set ::repeat_distance 900.0
proc tap_buffer {net pins cell name {location {}}} {
  if {$location eq {}} {
    set location [free_point {*}[centroid $pins]]
  }
  lassign [driver_location $net] from_x from_y
  set buffer [insert_buffer -net $net -load_pins $pins -buffer_cell $cell -location $location \
    -buffer_name $name -net_name $name]
  lassign $location to_x to_y
  set repeats [expr {int((abs($to_x - $from_x) + abs($to_y - $from_y)) / $::repeat_distance)}]
  set load [get_pins [get_name $buffer]/A]
  for {set step $repeats} {$step > 0} {incr step -1} {
    set fraction [expr {double($step) / ($repeats + 1)}]
    set point [free_point [expr {$from_x + $fraction * ($to_x - $from_x)}] [expr {$from_y + $fraction * ($to_y - $from_y)}]]
    set repeater [insert_buffer -net $net -load_pins $load -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
      -location $point -buffer_name ${name}_repeat$step -net_name ${name}_repeat$step]
    set load [get_pins [get_name $repeater]/A]
  }
  return [output_net $buffer X]
}

# Splits some loads of a net four ways until each part has at most leaf_size loads, and
# returns the leaf nets. Each quarter buffer sits at the centroid of its loads. From a root,
# a launch buffer beside the driver takes each quarter's long wire.
proc split_trunk {net pins trunk_cell leaf_cell name leaf_size {launch {}}} {
  set leaves {}
  set index 0
  foreach half [bisect $pins] {
    foreach quarter [bisect $half] {
      if {![llength $quarter]} continue
      set from $net
      if {$launch ne {}} {
        set from [tap_buffer $net $quarter $trunk_cell ${name}_${index}_launch $launch]
      }
      if {[llength $quarter] > $leaf_size} {
        set quarter_net [tap_buffer $from $quarter $trunk_cell ${name}_$index]
        lappend leaves {*}[split_trunk $quarter_net $quarter $trunk_cell $leaf_cell ${name}_$index $leaf_size]
      } else {
        lappend leaves [tap_buffer $from $quarter $leaf_cell ${name}_$index]
      }
      incr index
    }
  }
  return $leaves
}

# Copies of a load-enable gate, one for each part of its sinks
proc clone_gate {gate size reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set original [sta::sta_to_db_inst $gate]
  set parts [partition [net_loads [output_net $gate GCLK]] $size $reach]
  set index 0
  foreach part [lrange $parts 1 end] {
    set name [$original getName]_copy$index
    set copy [odb::dbInst_create $block [$original getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$original findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_clock]
    [$copy findITerm GCLK] connect $net
    foreach pin $part {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [free_point {*}[centroid $part]] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    incr index
  }
  lassign [free_point {*}[centroid [lindex $parts 0]]] x y
  $original setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  return [llength $parts]
}

# Controller cells of a clock port: its own flops, then each gate with the mux behind it
proc controller_cells {port} {
  set flops {}
  set pairs {}
  foreach pin [net_loads $port] {
    set cell [get_cells -of_objects $pin]
    if {[string match "*sdlclkp*" [get_property $cell ref_name]]} {
      lappend pairs $cell [get_cells -of_objects [net_loads [output_net $cell GCLK]]]
    } else {
      lappend flops $cell
    }
  }
  return [concat $flops $pairs]
}

# Moves the controller of a clock into the logic band, straight above its pin
# There it lies on a shortest path from the pin to every flop of the band, so that no sink
# pays for a detour through the domain's centroid. Skew is balanced at the taps.
proc place_controller {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set band_bottom [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < $middle} {
      set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
    }
  }
  set pin_box [[$block findBTerm $port] getBBox]
  set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [expr {[microns $band_bottom] + 10}]

  set cells [controller_cells $port]
  set offset 0.0
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [microns [[$inst getMaster] getWidth]]}]
  }
  puts [format "Controller of %s: %d cells at (%.1f, %.1f) um" $port [llength $cells] $x $y]
  return [list $x $y]
}

# Pads the early taps of a domain with buffers, up to the latest tap's arrival at the slow corner.
# The trunks fan out from the controller over very different lengths, and the tree builder
# balances only below each tap. Two rounds, since a padding buffer's delay depends on its load.
proc balance_taps {nets cell step} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  set added 0
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set inputs {}
    set latest 0.0
    foreach net $nets {
      set driver [get_pins -quiet -of_objects [get_nets -quiet $net] -filter "direction == output"]
      if {$driver eq ""} {
        utl::error FLW 902 "Tap net $net has no driver"
      }
      set input [get_pins [get_name [get_cells -of_objects $driver]]/A]
      if {$input eq ""} {
        utl::error FLW 903 "No input pin found for driver [get_full_name $driver] of $net"
      }
      set arrival [get_property $input arrival_max_rise]
      lappend inputs [list $input $arrival]
      set latest [expr {max($latest, $arrival)}]
    }
    foreach entry $inputs {
      lassign $entry input arrival
      set count [expr {int(($latest - $arrival) / $step)}]
      for {set index 0} {$index < $count} {incr index} {
        set name [string map {/ _ . _ [ _ ] _} [get_full_name $input]]_pad${round}_$index
        set buffer [insert_buffer -load_pins $input -buffer_cell $cell \
          -location [pin_location $input] -buffer_name $name -net_name $name]
        set input [get_pins [get_name $buffer]/A]
        incr added
      }
    }
    puts [format "Tap balance round %d: latest tap at %.3f ns, %d padding buffers so far" $round $latest $added]
  }
  unset_propagated_clock [all_clocks]
  return $added
}
