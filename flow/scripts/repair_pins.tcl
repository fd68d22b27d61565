# Buffers at test inputs and SRAM pins, shared by the global route hook and the repair stage

# A buffer beside a pin, taking over the loads that are given
# New cells are collected in ::pin_buffers for the caller, which legalises them.
proc buffer_beside {pin loads cell name} {
  set location [pin_location $pin]
  set buffer [insert_buffer -load_pins $loads -buffer_cell $cell -location $location \
    -buffer_name $name -net_name ${name}_net]
  lappend ::pin_buffers [get_name $buffer]
  return $buffer
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

proc port_location {port} {
  set term [sta::sta_to_db_port $port]
  set box [$term getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# Test inputs
# The flow's SDC holds these ports by case analysis, so buffer_ports leaves them alone and each
# drove its whole net (scan_in[0] at 453 fF in shift against the port driver's 199 fF). Each
# gets a buffer at its pin unless it already drives a single buffer.
proc buffer_test_inputs {cell} {
  set added 0
  foreach port [get_ports {scan_in* scan_en test_mode}] {
    set name [get_name $port]
    set net_name [[[sta::sta_to_db_port $port] getNet] getName]
    set net [get_nets $net_name]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1} {
      set master [[[sta::sta_to_db_pin [lindex $loads 0]] getInst] getMaster]
      if {[string match *buf* [$master getName]]} continue
    }
    set buffer_name [string map {[ _ ] {}} port_${name}_buffer]
    set buffer [insert_buffer -net $net -buffer_cell $cell \
      -location [port_location $port] -buffer_name $buffer_name -net_name ${buffer_name}_net]
    lappend ::pin_buffers [get_name $buffer]
    incr added
  }
  puts "Test input buffers added: $added"
}

# Half perimeter of a net's pins in microns
proc net_span {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set box [$net getTermBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {([$box dx] + [$box dy]) / double($dbu)}]
}

# Pins over their capacitance limit at the slow corner
proc capacitance_violators {} {
  set file $::env(REPORTS_DIR)/repair_pins_capacitance.rpt
  report_check_types -scenes slow -max_capacitance -violators -max_count 100000 > $file
  set found {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match *VIOLATED* $line]} {
      lappend found [lindex $line 0]
    }
  }
  close $channel
  return $found
}

# SRAM read data
# Port 1 read data comes after the falling edge and is registered in the channel beside the
# pins. Where a dout1 net still loads the pin past the macro's 27.56 fF, a buffer next to the
# pin takes the loads.
# From the second round on, a read-data net whose pins span more than 60 um is mended too:
# sign-off's extraction of the first trim round's layout on the fifth pass read window 6's
# dout1[25] at 28.23 fF, which the flow's own extraction had under the limit, on a net that
# spanned about 90 um like the three before it.
proc buffer_sram_outputs {cell} {
  set added 0
  set violators [capacitance_violators]
  set wide_span $::nfe_routed_rules
  foreach pin [get_pins -hierarchical */u_sram/u_macro/dout1*] {
    if {[get_full_name $pin] ni $violators && !($wide_span && [net_span $pin] > 60.0)} continue
    if {$::nfe_routed_rules} {
      move_buffer_beside_pin $pin $cell
      incr added
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set name [string map {/ _ . _ [ _ ] {} \\ {}} [get_full_name $pin]]_buffer
    buffer_beside $pin $loads $cell $name
    incr added
  }
  puts "SRAM read data buffers added: $added"
}

# Whether a net's driver lies beyond the far edge of the macro from the pin
proc driven_across {pin macro} {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} {
    return 0
  }
  lassign [pin_location $pin] pin_x pin_y
  lassign [pin_location $driver] driver_x driver_y
  set box [$macro getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x_low [expr {[$box xMin] / double($dbu)}]
  set x_high [expr {[$box xMax] / double($dbu)}]
  set y_low [expr {[$box yMin] / double($dbu)}]
  set y_high [expr {[$box yMax] / double($dbu)}]
  expr {($pin_y < $y_low + 5.0 && $driver_y > $y_high) || ($pin_y > $y_high - 5.0 && $driver_y < $y_low)
    || ($pin_x < $x_low + 5.0 && $driver_x > $x_high) || ($pin_x > $x_high - 5.0 && $driver_x < $x_low)}
}

# SRAM inputs
# On alternate rows port 0 faces away from the logic band, so nets into the macro run over it on
# met4 and end on a gate that the macro's view declares at 0.06 um2. The flow's diodes did not
# bring those nets under the antenna ratio. A buffer next to each such pin, in the strip outside
# the macro, ends the long wire on a real gate that a diode can protect.
proc buffer_sram_inputs {cell pins} {
  set added 0
  foreach pin $pins {
    set name [string map {/ _ . _ [ _ ] {} \\ {}} [get_full_name $pin]]_buffer
    buffer_beside $pin [list $pin] $cell $name
    incr added
  }
  puts "SRAM input buffers added: $added"
}

# SRAM inputs whose driver lies beyond the macro, before routing
proc sram_inputs_driven_across {} {
  set found {}
  foreach pin [get_pins -hierarchical -filter "direction == input" */u_sram/u_macro/*] {
    if {![regexp {/(din|addr|wmask|csb|web)[01](\[|$)} [get_full_name $pin]]} continue
    if {[driven_across $pin [[sta::sta_to_db_pin $pin] getInst]]} {
      lappend found $pin
    }
  }
  return $found
}

# SRAM inputs that break the antenna rule on the routed database
proc sram_inputs_over_antenna_ratio {} {
  set file $::env(REPORTS_DIR)/repair_pins_antennas.rpt
  check_antennas -report_file $file
  set found {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+/u_sram/u_macro/\S+)} $line -> name]} {
      lappend found [get_pins [string map {\\ {}} $name]]
    }
  }
  close $channel
  return [lsort -unique $found]
}

# Registers on a clock port's own net
# Each clock controller's pulse generator and scan-enable synchroniser sit beside the pin, and
# sign-off's clocks check wants a tree cell above every register. The tree stage puts them
# behind a clkbuf_4 of their own and taps scan_clk and apb_clk at their pins, so a register
# found on a port net here means that the tree stage has changed, and the session stops.
proc check_port_net_registers {} {
  set found {}
  foreach port [get_ports {core_clk nand_clk apb_clk scan_clk}] {
    set net [get_nets [[[sta::sta_to_db_port $port] getNet] getName]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      if {[string match *df* [$master getName]]} {
        lappend found [get_full_name $pin]
      }
    }
  }
  if {[llength $found]} {
    error "[llength $found] registers on clock port nets, first [lindex $found 0]"
  }
  puts "Registers on clock port nets: 0"
}

# Registers at ports against their clock's mean arrival
# Sign-off holds every register on a port path within 0.5 ns of its clock's mean arrival at
# the slow corner. The tree stage delays the early ones (align_port_registers), and the repair
# stage only reports the spread. In the fifth full pass this step still put a clkbuf_2 in front
# of 89 core_clk port registers, up to 0.545 ns early after routing with the clock nets on met1
# and met2. Resets and test inputs are left out, since no port budget applies to them.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match *rst_n [get_name $port]] && ![string match scan_* [get_name $port]] &&
        [get_name $port] ne "test_mode"} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach path_end [find_timing_paths -from $inputs -path_delay max -scenes slow \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [$path_end pin]]
    regsub {/[^/]+$} $pin {} cell
    dict set registers $cell 1
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -scenes slow \
      -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set first [lindex [[$path_end path] pins] 0]
    dict set registers [get_full_name [get_cells -of_objects $first]] 1
  }
  return [dict keys $registers]
}

proc report_port_registers {clock_name margin} {
  set arrivals [dict create]
  foreach name [port_registers] {
    set cell_object [get_cells -quiet $name]
    if {$cell_object eq ""} continue
    set clock_pin [get_pins -quiet -of_objects $cell_object -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} continue
    set clocks [get_property $clock_pin clocks]
    if {[lsearch -exact [lmap clock $clocks {get_name $clock}] $clock_name] < 0} continue
    dict set arrivals [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]
  }
  set count [dict size $arrivals]
  if {$count == 0} {
    error "no port registers found on $clock_name"
  }
  set sum 0.0
  dict for {pin arrival} $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / $count}]
  set early {}
  set lowest $mean
  set highest $mean
  dict for {pin arrival} $arrivals {
    set lowest [expr {min($lowest, $arrival)}]
    set highest [expr {max($highest, $arrival)}]
    if {$arrival < $mean - $margin} {
      lappend early $pin
    }
  }
  puts [format "%s port registers: %d, mean arrival %.3f ns, from %.3f to %.3f; %d earlier than %.2f ns ahead" \
    $clock_name $count $mean [expr {$lowest - $mean}] [expr {$highest - $mean}] [llength $early] $margin]
}

# Slew left after repair_design
# The resizer leaves nets that tie cells hold constant (decoder grant_entry[63] at 2.88 ns) and
# the test ports' nets alone, but sign-off reads their slew all the same. Where such a net has
# slack to spare, its loads are split into clusters of at most the given reach, each behind a
# buffer of its own at the cluster's middle.
proc repair_leftover_slew {cell reach} {
  set file $::env(REPORTS_DIR)/repair_leftover_slew.rpt
  report_check_types -scenes slow -max_slew -violators -max_count 100000 > $file
  set nets [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} continue
    dict set nets [get_full_name $net] $net
  }
  close $channel

  set buffered 0
  set added 0
  dict for {name net} $nets {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set slack [get_property $driver slack_max]
    if {[string is double -strict $slack] && $slack < 2.0} continue
    set clusters {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [pin_location $load] x y
      set joined 0
      for {set index 0} {$index < [llength $clusters]} {incr index} {
        lassign [lindex $clusters $index] cluster_x cluster_y pins
        if {abs($x - $cluster_x) + abs($y - $cluster_y) <= $reach} {
          set count [llength $pins]
          set cluster_x [expr {($cluster_x * $count + $x) / ($count + 1)}]
          set cluster_y [expr {($cluster_y * $count + $y) / ($count + 1)}]
          lset clusters $index [list $cluster_x $cluster_y [concat $pins [list $load]]]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend clusters [list $x $y [list $load]]
      }
    }
    set driver_location [pin_location $driver]
    set number 0
    set splits {}
    foreach cluster $clusters {
      lassign $cluster x y pins
      set buffer_name [string map {/ _ . _ [ _ ] {} \\ {} $ _} $name]_split$number
      set buffer [insert_buffer -load_pins $pins -buffer_cell $cell -location [list $x $y] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net]
      lappend ::pin_buffers [get_name $buffer]
      lappend splits $buffer
      incr number
      incr added
    }

    # The driver itself then sees only the cluster buffers, but still across the whole span
    set buffer_name [string map {/ _ . _ [ _ ] {} \\ {} $ _} $name]_root
    set buffer [insert_buffer -net $net -buffer_cell $cell -location $driver_location \
      -buffer_name $buffer_name -net_name ${buffer_name}_net]
    lappend ::pin_buffers [get_name $buffer]
    incr added
    incr buffered
    # On the fifth pass's third round a root drove four such buffers over 730 um (0.95 ns at
    # ss after the reroute). Rounds after the first reach each cluster farther than the chain reach
    # from the root through a chain on its path.
    if {$::nfe_routed_rules} {
      foreach split $splits {
        set split_input [get_pins -of_objects $split -filter "direction == input"]
        incr added [chain_to $split_input $driver_location [pin_location $split_input] \
          $cell $::nfe_chain_reach [get_name $split]_chain]
      }
    }
  }
  puts "Nets over the slew limit after repair_design, with slack to spare: $buffered, $added buffers added"
}

# Stronger cells of the same function
# Used where a routed net's driver is too weak for its wire. Only sizes that the flow may use
# are taken.
proc stronger_cell {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+_)([0-9]+)$} $master_name -> family size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib_cell [get_lib_cells */${family}*] {
    set name [get_name $lib_cell]
    if {![regexp "^[string map {_ \\_} $family](\[0-9\]+)\$" $name -> candidate]} continue
    if {$candidate <= $size} continue
    set excluded 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} continue
    if {$best eq "" || $candidate < $best_size} {
      set best $name
      set best_size $candidate
    }
  }
  return $best
}

# Clock-pin slew
# Sign-off holds every clock pin to 150 ps at tt. The session holds only the slow and fast
# corners; on the fifth full pass the slow corner's clock-pin slew ran 1.60 to 1.65 times the
# typical one. The trees are the tree stage's, so pins over the given slow-corner slew are
# counted here with their leaf nets, and the worst is named.
proc report_clock_pin_slew {threshold} {
  set over 0
  set nets [dict create]
  set worst {0.0 -}
  foreach pin [get_pins -quiet -hierarchical -filter "is_register_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $threshold} continue
    incr over
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  puts [format "Clock pins over %.3f ns at the slow corner: %d on %d leaf nets, worst %.3f ns at %s" \
    $threshold $over [dict size $nets] {*}$worst]
}

# Slew stage (round 6): clock-tree nets over the slew limit
# The grid tree's two core_clk root nets run from their root buffers beside the clock pin on the
# south edge to the grid's centre, about 1,350 um, and on the twelfth pass's final layout their
# far pins read 0.69 and 0.68 ns at ss against the SDC's 0.5 ns (sign-off electrical, 9 of its
# 43 pins over). The tree stage sized them on placement parasitics (0.41 ns). Each clock-tree
# net with a pin over the limit at ss gets a chain of repeaters of the given cell on its path
# from the driver to the middle of its loads, one every reach, which drives all the net's loads
# but its diodes. Both core_clk roots get the same chain, so the free and gated branches keep
# their balance. The trees are released while the chain goes in and held again after it.
proc repeat_clock_nets {cell reach} {
  set tree [dict create]
  foreach db_net [clock_tree_nets] {
    dict set tree [$db_net getName] 1
  }
  set file $::env(REPORTS_DIR)/repeat_clock_nets.rpt
  report_check_types -scenes slow -max_slew -violators -max_count 100000 > $file
  set nets [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![dict exists $tree [get_full_name $net]]} continue
    dict set nets [get_full_name $net] $net
  }
  close $channel

  release_clock_trees
  set added 0
  dict for {name net} $nets {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[string match *diode* [get_property [get_cells -of_objects $load] ref_name]]} continue
      lappend loads $load
    }
    if {[llength $loads] == 0} continue
    set x 0.0
    set y 0.0
    foreach load $loads {
      lassign [pin_location $load] load_x load_y
      set x [expr {$x + $load_x / [llength $loads]}]
      set y [expr {$y + $load_y / [llength $loads]}]
    }
    set count [chain_to $loads [pin_location $driver] [list $x $y] $cell $reach \
      [string map {/ _ . _ [ _ ] {} \\ {} $ _} $name]_repeater]
    puts [format "Clock net %s: %d repeaters to its loads' middle (%.0f, %.0f)" $name $count $x $y]
    incr added $count
  }
  hold_clock_trees
  puts "Clock-tree nets over the slew limit at ss: [dict size $nets], $added repeaters"
}

# Slew stage (round 6): register clock pins near sign-off's clock-pin limit
# Sign-off holds every register clock pin to 150 ps at tt. On the twelfth pass's final layout
# nine pins on one window clock gate's net read 153 ps (0.264 ns at ss), and the next nets
# 144 ps (0.244 ns) and less; the slow corner ran 1.70 times the typical one there. Each leaf net
# with a register clock pin over the given slew at ss is mended without a new stage in its
# clock path: a clock gate is copied, the copy taking the half of the loads on the far side of
# the longer axis of their box, with the gate's clock, enable and test-enable nets; a buffer
# gets the next stronger cell. The trees are released meanwhile and held again after.
proc split_clock_leaves {threshold} {
  set nets [dict create]
  foreach pin [get_pins -quiet -hierarchical -filter "is_register_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $threshold} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  release_clock_trees
  set copied 0
  set resized 0
  set left 0
  dict for {name net} $nets {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      incr left
      continue
    }
    set instance [get_cells -of_objects $driver]
    set master [get_property $instance ref_name]
    if {[string match *dlclkp* $master]} {
      set loads {}
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[string match *diode* [get_property [get_cells -of_objects $load] ref_name]]} continue
        lappend loads [list $load {*}[pin_location $load]]
      }
      set xs [lmap entry $loads {lindex $entry 1}]
      set ys [lmap entry $loads {lindex $entry 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set loads [lsort -real -index $axis $loads]
      set far [lrange $loads [expr {[llength $loads] / 2}] end]
      set original [sta::sta_to_db_inst $instance]
      set copy_name [$original getName]_split
      set copy [odb::dbInst_create $::block [$original getMaster] $copy_name]
      foreach input {CLK GATE SCE} {
        [$copy findITerm $input] connect [[$original findITerm $input] getNet]
      }
      set copy_net [odb::dbNet_create $::block ${copy_name}_clock]
      [$copy findITerm GCLK] connect $copy_net
      set x 0.0
      set y 0.0
      foreach entry $far {
        set iterm [sta::sta_to_db_pin [lindex $entry 0]]
        $iterm disconnect
        $iterm connect $copy_net
        set x [expr {$x + [lindex $entry 1] / [llength $far]}]
        set y [expr {$y + [lindex $entry 2] / [llength $far]}]
      }
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $copy setPlacementStatus PLACED
      puts "Clock gate [$original getName] copied for [llength $far] of its [llength $loads] loads"
      incr copied
      continue
    }
    set stronger [stronger_cell $master]
    if {$stronger ne "" && [replace_cell $instance $stronger]} {
      puts "Clock buffer [get_full_name $instance] resized from $master to $stronger"
      incr resized
    } else {
      incr left
    }
  }
  hold_clock_trees
  puts [format "Leaf nets with register clock pins over %.3f ns at ss: %d; %d gates copied, %d buffers resized, %d left" \
    $threshold [dict size $nets] $copied $resized $left]
}

# Paths around the SRAMs
# A net whose straight line crosses a macro is routed around it, since the SRAMs block met1 to
# met4 and the vertical layers with them: on the second round of the fifth pass, chain buffers
# set on such lines were legalised outside the macro, and the segment between them routed about
# 1,000 um around it for a 430 um span (230 fF, 0.74 ns). The path of a chain therefore runs
# round the first macro in its way, by the nearer of its two sides, 5 um clear of it.
proc macro_boxes {} {
  set boxes {}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  return $boxes
}

proc inside_box {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

proc detour_path {from to boxes} {
  lassign $from fx fy
  lassign $to tx ty
  set margin 5.0
  foreach box $boxes {
    set crossed 0
    for {set step 1} {$step < 50} {incr step} {
      set x [expr {$fx + ($tx - $fx) * $step / 50.0}]
      set y [expr {$fy + ($ty - $fy) * $step / 50.0}]
      if {[inside_box $x $y $box]} {
        set crossed 1
        break
      }
    }
    if {!$crossed} continue
    lassign $box x0 y0 x1 y1
    if {abs($ty - $fy) >= abs($tx - $fx)} {
      set left [expr {$x0 - $margin}]
      set right [expr {$x1 + $margin}]
      set side [expr {abs($fx - $left) + abs($tx - $left) <= abs($fx - $right) + abs($tx - $right) ? $left : $right}]
      set enter [expr {$fy > $y1 ? $y1 + $margin : $y0 - $margin}]
      set leave [expr {$fy > $y1 ? $y0 - $margin : $y1 + $margin}]
      return [list $from [list $side $enter] [list $side $leave] $to]
    } else {
      set low [expr {$y0 - $margin}]
      set high [expr {$y1 + $margin}]
      set side [expr {abs($fy - $low) + abs($ty - $low) <= abs($fy - $high) + abs($ty - $high) ? $low : $high}]
      set enter [expr {$fx > $x1 ? $x1 + $margin : $x0 - $margin}]
      set leave [expr {$fx > $x1 ? $x0 - $margin : $x1 + $margin}]
      return [list $from [list $enter $side] [list $leave $side] $to]
    }
  }
  return [list $from $to]
}

# Manhattan length of a path, and the point at a given distance along it
proc path_length {path} {
  set length 0.0
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [lindex $path [expr {$index - 1}]] x0 y0
    lassign [lindex $path $index] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc point_along {path distance} {
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [lindex $path [expr {$index - 1}]] x0 y0
    lassign [lindex $path $index] x1 y1
    set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $piece || $index == [llength $path] - 1} {
      set fraction [expr {$piece > 0 ? min(1.0, $distance / $piece) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set distance [expr {$distance - $piece}]
  }
}

# Slew on routed nets
# The mode sessions size new nets from placement estimates, but their reroutes came back with
# detours, and on the fifth full pass 221 pins ended over the 0.5 ns limit at the slow corner.
# Most hung on nets of 300 to 1,900 um, where met1 and met2 resistance, not the driver, made the
# slew: a buf_8 at a window's SRAM pins drove 246 fF through one 844 um net to 0.89 ns. From the
# extraction of the rerouted database, each net with a pin over the limit is mended as follows.
# Loads are grouped by reach. A group farther than the reach from the driver gets a chain of
# buffers on the path to it (round the first SRAM in the way), one every reach, and a group of
# several loads a buffer of its own at its middle. A net whose loads all lie within the reach gets the next size of its
# driver. Antenna diodes stay on the driver's net. Nets with less than the given slack are left
# to timing repair.
proc repair_routed_slew {cell reach min_slack} {
  set file $::env(REPORTS_DIR)/repair_routed_slew.rpt
  report_check_types -scenes slow -max_slew -violators -max_count 100000 > $file
  set nets [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} continue
    dict set nets [get_full_name $net] $net
  }
  close $channel

  set chained 0
  set resized 0
  set added 0
  set skipped 0
  set boxes [macro_boxes]
  dict for {name net} $nets {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      incr skipped
      continue
    }
    set slack [get_property $driver slack_max]
    if {[string is double -strict $slack] && $slack < $min_slack} {
      incr skipped
      continue
    }
    lassign [pin_location $driver] driver_x driver_y
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set master [get_property [get_cells -of_objects $load] ref_name]
      if {[string match *diode* $master]} continue
      lappend loads $load
    }
    set far 0
    foreach load $loads {
      lassign [pin_location $load] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        set far 1
      }
    }
    # Diodes left where an earlier load was
    # A chain takes its loads' pins off the driver's net but leaves the diodes there, and on the
    # fifth pass's third round 28 chain segments of about 215 um ran on to a diode 430 um away
    # (0.52 to 0.72 ns at ss). Rounds after the first take off every diode farther than 30 um from the
    # pins that stay on the driver's net, and the antenna stage after it repairs what that
    # leaves over the ratio. A net that was slow only for such a diode is left there. Diodes come
    # off a net only after its buffers are in: the other order stopped the session with EST-0104
    # (a trial on the first trim round's result).
    # SRAM inputs
    # The first trim round's antenna stage on the fifth pass put 22 more diodes beside window 1's
    # addr0[6], 765 um from its driver, 55 in all with the earlier stages', and their load took
    # the pin to 0.61 ns at ss. In rounds after the first an SRAM input more than half the reach from
    # its driver gets a buffer of its own at a free place beside it (where the diodes that come
    # off stood), so that the long wire ends on that buffer's gate.
    set doomed {}
    if {$::nfe_routed_rules} {
      set staying [list $driver]
      set sram_pins {}
      foreach load $loads {
        lassign [pin_location $load] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {[[[[sta::sta_to_db_pin $load] getInst] getMaster] getType] eq "BLOCK" && $distance > $reach / 2.0} {
          lappend sram_pins $load
          continue
        }
        if {!$far || $distance <= $reach / 2.0} {
          lappend staying $load
        }
      }
      set doomed [far_diodes $net $staying 30.0]
      if {[llength $doomed] > 0 && !$far && [llength $sram_pins] == 0} {
        take_off_diodes $doomed
        incr skipped
        continue
      }
      set kept {}
      foreach load $loads {
        if {[lsearch -exact $sram_pins $load] >= 0} {
          set name [string map {/ _ . _ [ _ ] {} \\ {}} [get_full_name $load]]_near
          set buffer [buffer_at_free_place $load [list $load] sky130_fd_sc_hd__buf_4 $name $doomed]
          if {$buffer ne ""} {
            lappend kept [get_pins -of_objects $buffer -filter "direction == input"]
            incr ::nfe_sram_input_buffers
            continue
          }
        }
        lappend kept $load
      }
      set loads $kept
    }
    if {!$far} {
      set instance [get_cells -of_objects $driver]
      set master [get_property $instance ref_name]
      set stronger [stronger_cell $master]
      if {$stronger ne "" && ![string match *df* $master] && ![string match *dlclkp* $master] &&
          [replace_cell $instance $stronger]} {
        incr resized
      } else {
        incr skipped
      }
      take_off_diodes $doomed
      continue
    }

    # Groups of loads within half the reach of their middle
    set clusters {}
    foreach load $loads {
      lassign [pin_location $load] x y
      set joined 0
      for {set index 0} {$index < [llength $clusters]} {incr index} {
        lassign [lindex $clusters $index] cluster_x cluster_y pins
        if {abs($x - $cluster_x) + abs($y - $cluster_y) <= $reach / 2.0} {
          set count [llength $pins]
          set cluster_x [expr {($cluster_x * $count + $x) / ($count + 1)}]
          set cluster_y [expr {($cluster_y * $count + $y) / ($count + 1)}]
          lset clusters $index [list $cluster_x $cluster_y [concat $pins [list $load]]]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend clusters [list $x $y [list $load]]
      }
    }
    set stem [string map {/ _ . _ [ _ ] {} \\ {} $ _} $name]
    set number 0
    foreach cluster $clusters {
      lassign $cluster x y pins
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set upstream $pins
      if {[llength $pins] > 1 && $distance > $reach / 2.0} {
        set buffer_name ${stem}_group$number
        set buffer [insert_buffer -load_pins $upstream -buffer_cell $cell -location [list $x $y] \
          -buffer_name $buffer_name -net_name ${buffer_name}_net]
        lappend ::pin_buffers [get_name $buffer]
        set upstream [get_pins -of_objects $buffer -filter "direction == input"]
        incr added
      }
      set path [detour_path [list $driver_x $driver_y] [list $x $y] $boxes]
      set length [path_length $path]
      set stages [expr {int(ceil($length / double($reach))) - 1}]
      for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set location [point_along $path [expr {$length * $stage / ($stages + 1)}]]
        set buffer_name ${stem}_chain${number}_$stage
        set buffer [insert_buffer -load_pins $upstream -buffer_cell $cell -location $location \
          -buffer_name $buffer_name -net_name ${buffer_name}_net]
        lappend ::pin_buffers [get_name $buffer]
        set upstream [get_pins -of_objects $buffer -filter "direction == input"]
        incr added
      }
      incr number
    }
    take_off_diodes $doomed
    incr chained
  }
  puts "Nets over the slew limit on the routed database: [dict size $nets]; $chained given buffer chains ($added buffers), $resized drivers resized, $skipped left"
}

# Rules for routed databases
# Every round after the first, and the trim round on the antenna stage's database, mends what
# the wires show: chains that ran on to old diodes, roots that reached their clusters over one
# long net, test outputs driven from across the die, SRAM read-data buffers that legalisation
# had set far from their pin, and SRAM inputs at the end of long wires. On the fifth pass these
# rules came in with the trim rounds, after three rounds without them, and took the slew misses
# at ss from 123 to 0 in two rounds (runs/trim_round.rst), so the second round now has them.
set ::nfe_routed_rules [expr {[info exists ::env(NFE_REPAIR_ROUND)] && $::env(NFE_REPAIR_ROUND) >= 2}]
# Round 6 is the slew stage after the trim rounds (mk/flow.mk)
set ::nfe_slew_stage [expr {[info exists ::env(NFE_REPAIR_ROUND)] && $::env(NFE_REPAIR_ROUND) == 6}]
set ::nfe_chain_reach 250
set ::nfe_diodes_removed 0
set ::nfe_sram_input_buffers 0
set ::loose_diodes {}

proc remove_loose_diodes {} {
  foreach name $::loose_diodes {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      odb::dbInst_destroy $inst
    }
  }
  puts "Diodes taken off their nets and removed: [llength $::loose_diodes]"
}

# A chain of buffers from a point to the given load pins, one every reach along the path round
# the first SRAM in the way; the number of buffers is returned
proc chain_to {upstream from to cell reach stem} {
  if {![info exists ::nfe_macro_boxes]} {
    set ::nfe_macro_boxes [macro_boxes]
  }
  set path [detour_path $from $to $::nfe_macro_boxes]
  set length [path_length $path]
  set stages [expr {int(ceil($length / double($reach))) - 1}]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set location [point_along $path [expr {$length * $stage / ($stages + 1)}]]
    set buffer_name ${stem}$stage
    set buffer [insert_buffer -load_pins $upstream -buffer_cell $cell -location $location \
      -buffer_name $buffer_name -net_name ${buffer_name}_net]
    lappend ::pin_buffers [get_name $buffer]
    set upstream [get_pins -of_objects $buffer -filter "direction == input"]
  }
  return [expr {max($stages, 0)}]
}

# Diodes on a net farther than the given distance from every pin that is kept
proc far_diodes {net kept distance} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set instance [get_cells -of_objects $pin]
    if {![string match *diode* [get_property $instance ref_name]]} continue
    lassign [pin_location $pin] x y
    set nearest 1e9
    foreach other $kept {
      lassign [pin_location $other] other_x other_y
      set nearest [expr {min($nearest, abs($x - $other_x) + abs($y - $other_y))}]
    }
    if {$nearest > $distance} {
      lappend found [[sta::sta_to_db_inst $instance] getName]
    }
  }
  return $found
}

# Diodes taken off their nets now and removed at the end of the session (remove_loose_diodes),
# since the estimator stops with EST-0104 on a cell removed after its estimates
proc take_off_diodes {names} {
  foreach name $names {
    set db_inst [$::block findInst $name]
    foreach iterm [$db_inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        $iterm disconnect
      }
    }
    lappend ::loose_diodes $name
    incr ::nfe_diodes_removed
  }
  return [llength $names]
}

proc remove_far_diodes {net kept distance} {
  return [take_off_diodes [far_diodes $net $kept $distance]]
}

# The nearest free place in a row for a cell of the given width, near a point in microns
# Returns the lower left corner and orientation {x y orient} in database units, or {}.
# Every cell counts as taken, the session's new and not yet legalised ones too.
proc free_place_near {x y width {ignored {}}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set center_x [expr {round($x * $dbu)}]
  set center_y [expr {round($y * $dbu)}]
  set reach_x [expr {150 * $dbu}]
  set reach_y [expr {40 * $dbu}]
  set skip [dict create]
  foreach name [concat $ignored $::loose_diodes] {
    dict set skip $name 1
  }
  set taken {}
  foreach inst [$::block getInsts] {
    if {[dict exists $skip [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $center_x - $reach_x - $width || [$box xMin] > $center_x + $reach_x + $width} continue
    if {[$box yMax] < $center_y - $reach_y || [$box yMin] > $center_y + $reach_y} continue
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best {}
  set best_cost 1e18
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] < $center_y - $reach_y || [$row_box yMin] > $center_y + $reach_y} continue
    if {[$row_box xMax] < $center_x - $reach_x || [$row_box xMin] > $center_x + $reach_x} continue
    set site_width [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set intervals {}
    foreach box $taken {
      lassign $box x0 y0 x1 y1
      if {$y1 <= [$row_box yMin] || $y0 >= [$row_box yMax]} continue
      lappend intervals [list $x0 $x1]
    }
    lappend intervals [list -1000000000 [$row_box xMin]] [list [$row_box xMax] 1000000000000]
    set intervals [lsort -integer -index 0 $intervals]
    set edge -1000000000
    foreach interval $intervals {
      lassign $interval x0 x1
      if {$x0 > $edge} {
        # A gap from edge to x0
        set want [expr {$center_x - $width / 2}]
        set low [expr {$origin_x + int(ceil(double($edge - $origin_x) / $site_width)) * $site_width}]
        set high [expr {$x0 - $width}]
        if {$low <= $high} {
          set place [expr {max($low, min($want, $high))}]
          set place [expr {$origin_x + int(ceil(double($place - $origin_x) / $site_width)) * $site_width}]
          if {$place > $high} {
            set place [expr {$place - $site_width}]
          }
          if {$place >= $low} {
            set cost [expr {abs($place + $width / 2 - $center_x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $center_y)}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $place $origin_y [$row getOrient]]
            }
          }
        }
      }
      set edge [expr {max($edge, $x1)}]
    }
  }
  return $best
}

# SRAM read data whose load is over the pin's limit
# On the fifth pass's third round the three dout1 pins over 27.56 fF each drove a buf_4 that
# legalisation had set about 90 um along the row from the pin, since the rows at the pin were
# full. Rounds after the first put a new buffer for the pin's loads at the nearest free place in a row
# beside the pin, and take off diodes far from both. Moving the old buffer instead stopped the
# session with EST-0104 (a cell moved after the estimates).
proc move_buffer_beside_pin {pin cell} {
  set net [get_nets -of_objects $pin]
  set real {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {![string match *diode* [get_property [get_cells -of_objects $load] ref_name]]} {
      lappend real $load
    }
  }
  set name [string map {/ _ . _ [ _ ] {} \\ {}} [get_full_name $pin]]_near
  set buffer [buffer_at_free_place $pin $real $cell $name]
  if {$buffer eq ""} {
    return
  }
  set buffer_input [get_pins -of_objects $buffer -filter "direction == input"]
  set removed [remove_far_diodes [get_nets -of_objects $pin] [list $pin $buffer_input] 30.0]
  puts "[get_full_name $pin]: $removed far diodes taken off"
}

# A buffer for the given loads at the nearest free place in a row beside a pin; returns the
# buffer, or "" where no place is free within reach
proc buffer_at_free_place {pin loads cell name {ignored {}}} {
  lassign [pin_location $pin] x y
  set width [[[ord::get_db] findMaster $cell] getWidth]
  set place [free_place_near $x $y $width $ignored]
  if {$place eq ""} {
    puts "[get_full_name $pin]: no free place within reach"
    return ""
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $place place_x place_y orient
  set location [list [expr {$place_x / double($dbu)}] [expr {$place_y / double($dbu)}]]
  set buffer [insert_buffer -load_pins $loads -buffer_cell $cell -location $location \
    -buffer_name $name -net_name ${name}_net]
  lappend ::pin_buffers [get_name $buffer]
  puts [format "%s: %s at (%.2f, %.2f)" [get_full_name $pin] [get_full_name $buffer] {*}$location]
  return $buffer
}

# Output ports over the slew limit
# scan_out[6] was driven by a buf_16 1,540 um from its pin (0.71 ns at ss). Each output port
# over the limit gets a chain on the path from its driver, one buffer every reach, the last
# beside the pin.
proc repair_port_slew {cell reach} {
  set file $::env(REPORTS_DIR)/repair_port_slew.rpt
  report_check_types -scenes slow -max_slew -violators -max_count 100000 > $file
  set ports {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![string match *VIOLATED* $line]} continue
    set port [get_ports -quiet [lindex $line 0]]
    if {$port eq "" || [get_property $port direction] ne "output"} continue
    lappend ports $port
  }
  close $channel
  if {![info exists ::nfe_macro_boxes]} {
    set ::nfe_macro_boxes [macro_boxes]
  }
  set added 0
  foreach port [lsort -unique $ports] {
    set db_net [[sta::sta_to_db_port $port] getNet]
    set net [get_nets [$db_net getName]]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set path [detour_path [pin_location $driver] [port_location $port] $::nfe_macro_boxes]
    set length [path_length $path]
    set stages [expr {max(1, int(ceil($length / double($reach))))}]
    set stem [string map {[ _ ] {}} [get_name $port]]_chain
    # Each buffer goes in right after the driver, so the chain is built from the pin's end,
    # whose buffer stands at the pin.
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
      set location [point_along $path [expr {$length * $stage / double($stages)}]]
      set buffer [insert_buffer -net [get_nets -of_objects $driver] -buffer_cell $cell -location $location \
        -buffer_name ${stem}$stage -net_name ${stem}${stage}_net]
      lappend ::pin_buffers [get_name $buffer]
      incr added
    }
    puts [format "%s: driver %.0f um away, %d buffers" [get_name $port] $length $stages]
  }
  puts "Output ports over the slew limit: [llength [lsort -unique $ports]], $added buffers added"
}
