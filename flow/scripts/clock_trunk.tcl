# Clock tree procedures: locations, sink groups, gate copies and the balanced distribution

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Pin locations are read often while trunks are split, and sinks do not move meanwhile.
proc pin_location {pin} {
  global pin_locations
  if {![info exists pin_locations($pin)]} {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
    }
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
# A wire longer than distance gets repeaters of the given cell along the straight line from its
# driver. At the slow corner a clkbuf_16 stage costs about 0.93 ns a millimetre at 350 um
# spacing and 0.48 ns at 1 mm, with 0.26 ns of slew, so clock wires take long stages.
proc tap_buffer {net pins cell name {location {}} {repeater_cell sky130_fd_sc_hd__clkbuf_16} {distance 900.0}} {
  if {$location eq {}} {
    set location [free_point {*}[centroid $pins]]
  }
  lassign [driver_location $net] from_x from_y
  set buffer [insert_buffer -net $net -load_pins $pins -buffer_cell $cell -location $location \
    -buffer_name $name -net_name $name]
  lassign $location to_x to_y
  set repeats [expr {int((abs($to_x - $from_x) + abs($to_y - $from_y)) / $distance)}]
  set load [get_pins [get_name $buffer]/A]
  for {set step $repeats} {$step > 0} {incr step -1} {
    set fraction [expr {double($step) / ($repeats + 1)}]
    set point [free_point [expr {$from_x + $fraction * ($to_x - $from_x)}] [expr {$from_y + $fraction * ($to_y - $from_y)}]]
    set repeater [insert_buffer -net $net -load_pins $load -buffer_cell $repeater_cell \
      -location $point -buffer_name ${name}_repeat$step -net_name ${name}_repeat$step]
    set load [get_pins [get_name $repeater]/A]
  }
  return [output_net $buffer X]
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

# Loads of a branch net that are leaf drivers already, and the flop and SRAM pins that need one
proc branch_loads {net} {
  set gates {}
  set direct {}
  foreach pin [net_loads $net] {
    if {[is_clock_gate $pin]} {
      lappend gates $pin
    } else {
      lappend direct $pin
    }
  }
  return [list $gates $direct]
}

# A leaf buffer for each compact group of flops on a branch, so that every flop of the domain
# sits one cell below the distribution, as the flops behind a load-enable gate do
proc leaf_buffers {net pins cell size reach name} {
  set inputs {}
  set index 0
  foreach group [partition $pins $size $reach] {
    if {![llength $group]} continue
    set location [free_point {*}[centroid $group]]
    set buffer [insert_buffer -net $net -load_pins $group -buffer_cell $cell -location $location \
      -buffer_name ${name}_leaf$index -net_name ${name}_leaf$index]
    lappend inputs [get_pins [get_name $buffer]/A]
    incr index
  }
  return $inputs
}

# Up to four parts of a pin list, by two cuts at the median
proc quarters {pins} {
  set parts {}
  foreach half [bisect $pins] {
    foreach quarter [bisect $half] {
      if {[llength $quarter]} {
        lappend parts $quarter
      }
    }
  }
  return $parts
}

# Levels of four-way splits that bring every part down to at most size pins
proc tree_depth {count size} {
  set depth 0
  while {$count > $size} {
    set count [expr {($count + 3) / 4}]
    incr depth
  }
  return $depth
}

# Cells from a clock input down to the flops, the cell itself included
proc height {pin} {
  set cell [get_cells -of_objects $pin]
  set reference [get_property $cell ref_name]
  if {[string match "*dlclkp*" $reference]} {
    set output GCLK
  } elseif {[string match "*buf*" $reference]} {
    set output X
  } else {
    return 0
  }
  set tallest 0
  foreach load [net_loads [output_net $cell $output]] {
    set tallest [expr {max($tallest, [height $load])}]
  }
  return [expr {$tallest + 1}]
}

# Wire and pin load of a buffer that drives some leaf drivers from a point, in pF
# The wire is the way out to the pins' centroid plus a rough Steiner length over them, and
# each leaf driver counts 5 fF.
proc part_load {pins from} {
  lassign $from x y
  lassign [centroid $pins] to_x to_y
  set wire [expr {abs($to_x - $x) + abs($to_y - $y) + [span $pins] * max(1.0, sqrt([llength $pins]) / 2)}]
  return [expr {$wire * 0.15e-3 + [llength $pins] * 0.005}]
}

# Parts of a node's pins, four at the median. At the bottom a part is halved again while the
# estimated load of its buffer exceeds load_limit and the node has fewer than most parts, which
# keeps the load on the node's own buffer bounded.
proc split_node {pins from bottom load_limit {most 8}} {
  if {!$bottom} {
    return [quarters $pins]
  }
  set parts {}
  set pending [quarters $pins]
  while {[llength $pending]} {
    set part [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $part] < 2 || [llength $parts] + [llength $pending] + 1 >= $most \
      || [part_load $part $from] <= $load_limit} {
      lappend parts $part
    } else {
      lappend pending {*}[bisect $part]
    }
  }
  return $parts
}

# The distribution of one branch: a root buffer beside the controller mux drives the trunk up
# to the domain's trunk point, then levels of four-way splits run down to the leaf drivers. A
# leaf driver with levels of its own below it (extra) gets a tree with that many levels fewer,
# from the same root, so that every flop lies depth plus two cells below the mux.
# A node's buffers sit halfway between the node's centroid and their own part's centroid, the
# first level all at the trunk point. The first level takes first_cell, whose small input keeps
# the root's load down. A bottom part whose buffer would drive more than node_load pF is split
# among up to eight buffers.
proc build_branch {net pins extra depth cell first_cell name trunk_point node_load} {
  set mux_pin [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set root [insert_buffer -net $net -load_pins $pins -buffer_cell $cell \
    -location [pin_location $mux_pin] -buffer_name ${name}_root -net_name ${name}_root]
  set buffers [list [list 0 [get_name $root]]]
  set classes {}
  foreach pin $pins {
    dict lappend classes [expr {[dict exists $extra $pin] ? [dict get $extra $pin] : 0}] $pin
  }
  foreach class [lsort -integer [dict keys $classes]] {
    set class_depth [expr {$depth - $class}]
    set class_name [expr {$class ? "${name}_raised$class" : $name}]
    set nodes [list [list [output_net $root X] [dict get $classes $class] $class_name $trunk_point]]
    for {set level 1} {$level <= $class_depth} {incr level} {
      set next {}
      foreach node $nodes {
        lassign $node node_net node_pins node_name anchor
        set index 0
        foreach part [split_node $node_pins $anchor [expr {$level == $class_depth}] $node_load] {
          set part_name ${node_name}_$index
          set centre [centroid $part]
          set location $anchor
          if {$level > 1} {
            set location [free_point {*}[lmap a $anchor b $centre {expr {($a + $b) / 2}}]]
          }
          set buffer_cell [expr {$level == 1 ? $first_cell : $cell}]
          set buffer [insert_buffer -net $node_net -load_pins $part -buffer_cell $buffer_cell \
            -location $location -buffer_name $part_name -net_name $part_name]
          lappend next [list [output_net $buffer X] $part $part_name $centre]
          lappend buffers [list [expr {$level == $class_depth ? "bottom" : $level}] [get_name $buffer]]
          incr index
        }
      }
      set nodes $next
    }
  }
  return $buffers
}

# Arrival of the latest register or SRAM clock pin below a pin of the tree
proc latest_below {pin} {
  set cell [get_cells -of_objects $pin]
  set reference [get_property $cell ref_name]
  if {[string match "*dlclkp*" $reference]} {
    set output GCLK
  } elseif {[string match "*buf*" $reference]} {
    set output X
  } else {
    return [get_property $pin arrival_max_rise]
  }
  set latest 0.0
  foreach load [net_loads [output_net $cell $output]] {
    set latest [expr {max($latest, [latest_below $load])}]
  }
  return $latest
}

# Worst slew at the loads of a net, rise or fall, in ns
proc load_slew {net} {
  set worst 0.0
  foreach pin [net_loads $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# A clkbuf_16 beside every load-enable gate whose loads see more than limit ns, so that the
# gate drives only the buffer. The gate has the drive of a clkbuf_4, and at the slow corner
# 16 leaf buffers over 250 um gave 0.6 ns of slew on its own output.
proc gate_buffers {limit} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set buffers {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp*"] {
    if {[string match "*_occ.*" [get_name $gate]]} continue
    set net [output_net $gate GCLK]
    if {[load_slew $net] <= $limit} continue
    set name [string map {/ _ . _ [ _ ] _} [get_name $gate]]_drive
    set buffer [insert_buffer -net $net -load_pins [net_loads $net] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
      -location [free_point {*}[pin_location [get_pins [get_name $gate]/GCLK]]] -buffer_name $name -net_name $name]
    lappend buffers [get_name $buffer]
  }
  unset_propagated_clock [all_clocks]
  return $buffers
}

# Stages whose loads see more than limit ns get one more stage, a round at a time. Loads that
# spread beyond reach um, or that sit within half of it from the driver, are halved first. A
# group's clkbuf_16 goes on the way from the driver to the group's centroid, half of reach short
# of the centroid or halfway if that is nearer, so that a long trunk gets repeaters and the
# group keeps a short star. A single load gets its repeater halfway.
proc split_stages {buffers limit reach rounds} {
  set_propagated_clock [all_clocks]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set heavy 0
    set next {}
    foreach buffer $buffers {
      set net [output_net [get_cells $buffer] X]
      if {[load_slew $net] <= $limit} continue
      incr heavy
      set loads [net_loads $net]
      lassign [pin_location [get_pins $buffer/X]] from_x from_y
      lassign [centroid $loads] to_x to_y
      set groups [list $loads]
      if {[llength $loads] > 1 && ([span $loads] > $reach || abs($to_x - $from_x) + abs($to_y - $from_y) < $reach / 2)} {
        set groups [bisect $loads]
      }
      set index 0
      foreach group $groups {
        lassign [centroid $group] to_x to_y
        set arm [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
        set back 0.5
        if {[llength $group] > 1 && $arm > $reach} {
          set back [expr {$reach / 2.0 / $arm}]
        }
        set location [free_point [expr {$to_x + $back * ($from_x - $to_x)}] [expr {$to_y + $back * ($from_y - $to_y)}]]
        set name [regsub {_stage.*$} [lindex [split $buffer /] end] ""]_stage$index
        set stage [insert_buffer -net $net -load_pins $group -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
          -location $location -buffer_name $name -net_name $name]
        lappend next [get_name $stage]
        incr added
        incr index
      }
    }
    puts [format "Stage split round %d: %d stages over %.2f ns, %d buffers added so far" $round $heavy $limit $added]
    if {!$heavy} break
    set buffers [concat $buffers $next]
  }
  unset_propagated_clock [all_clocks]
  return $added
}

# Bottom buffers of a domain whose sinks come early step down a size ladder, one size a round,
# which slows them without adding a cell. A step that would raise the slew at the buffer's
# loads over slew_limit is taken back.
proc trim_nodes {buffers ladder rounds threshold slew_limit} {
  set_propagated_clock [all_clocks]
  set steps 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set latest {}
    foreach buffer $buffers {
      dict set latest $buffer [latest_below [get_pins $buffer/A]]
    }
    set target [tcl::mathfunc::max {*}[dict values $latest]]
    foreach buffer $buffers {
      if {$target - [dict get $latest $buffer] < $threshold} continue
      set cell [get_cells $buffer]
      set now [lsearch -exact $ladder [get_property $cell ref_name]]
      if {$now < 0 || $now == [llength $ladder] - 1} continue
      replace_cell $cell [lindex $ladder [expr {$now + 1}]]
      if {[load_slew [output_net $cell X]] > $slew_limit} {
        replace_cell $cell [lindex $ladder $now]
      } else {
        incr steps
      }
    }
    puts [format "Trim round %d: latest sink at %.3f ns, %d steps so far" $round $target $steps]
  }
  unset_propagated_clock [all_clocks]
  return $steps
}

# Register clock pins of a domain on paths to and from the ports of one interface
proc port_register_pins {clock ports} {
  set registers [all_registers -clock [get_clocks $clock] -cells]
  set facing [concat \
    [get_fanout -from [get_ports -filter "direction == input" $ports] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output" $ports] -startpoints_only -only_cells]]
  set pins {}
  foreach cell [lsort -unique $facing] {
    if {$cell in $registers} {
      lappend pins [get_pins -of_objects $cell -filter "is_register_clock"]
    }
  }
  return $pins
}

# Late arrival at the flop clock pins of a domain, SRAMs left out, averaged
proc mean_flop_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Port registers that arrive more than margin ns before the domain's mean get a delay cell on
# their leaf, one for each group of up to four within 60 um, which keeps their clock-pin slew
# under 150 ps at tt even with the slowest cell. A cell whose registers are still early
# steps up the ladder in the next round, or down where they have become late. A step that would
# raise the cell's output slew over slew_limit is taken back.
proc align_port_registers {clock ports ladder margin slew_limit rounds} {
  set_propagated_clock [all_clocks]
  set pins [port_register_pins $clock $ports]
  set added 0
  set steps 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set mean [mean_flop_arrival $clock]
    set early {}
    set late {}
    foreach pin $pins {
      set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
      set net [get_full_name [get_nets -of_objects $pin]]
      if {$offset < -$margin} {
        dict lappend early $net $pin
      } elseif {$offset > $margin} {
        dict lappend late $net $pin
      }
    }
    set changes 0
    dict for {net group} $early {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
      set now [lsearch -exact $ladder [get_property $driver ref_name]]
      if {[string match "*${clock}_port_delay*" [get_full_name $driver]] && $now >= 0 && $now < [llength $ladder] - 1} {
        replace_cell $driver [lindex $ladder [expr {$now + 1}]]
        if {[get_property [get_pins -of_objects $driver -filter "direction == output"] slew_max_rise] > $slew_limit} {
          replace_cell $driver [lindex $ladder $now]
          continue
        }
        incr steps
        incr changes
        continue
      }
      foreach part [partition $group 4 60] {
        insert_buffer -net $net -load_pins $part -buffer_cell [lindex $ladder 0] \
          -location [free_point {*}[centroid $part]] -buffer_name ${clock}_port_delay -net_name ${clock}_port_delay
        incr added
        incr changes
      }
    }
    dict for {net group} $late {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
      set now [lsearch -exact $ladder [get_property $driver ref_name]]
      if {[string match "*${clock}_port_delay*" [get_full_name $driver]] && $now > 0} {
        replace_cell $driver [lindex $ladder [expr {$now - 1}]]
        incr steps
        incr changes
      }
    }
    puts [format "Port registers of %s, round %d: mean %.3f ns, %d early and %d late groups, %d delay cells, %d steps" \
      $clock $round $mean [dict size $early] [dict size $late] $added $steps]
    if {!$changes} break
  }
  unset_propagated_clock [all_clocks]
  return $added
}
