# Clock trees balanced by their geometry below each controller mux
source $::env(NFE_FLOW_DIR)/scripts/clock_trunk.tcl

set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set fast_clocks {core_clk nand_clk}
set core_bottom [microns [[[ord::get_db_block] getCoreArea] yMin]]

# Clock wires on met4 and met5
set_wire_rc -clock -layers {met4 met5}

# Controller inputs
# Data inputs of the controllers and the APB mux whose driver lies more than 200 um away get a
# buf_4 beside them and repeaters every 150 um, as in the present tree stage.
set controller_inputs 0
foreach cell [concat [controller_cells core_clk] [controller_cells nand_clk] [get_cells u_apb_clock_mux.u_cell]] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {CLK A0 A1}} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_ports -quiet -of_objects $net] ne ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    lassign [pin_location $driver] from_x from_y
    lassign [pin_location $pin] to_x to_y
    if {abs($to_x - $from_x) + abs($to_y - $from_y) < 200} continue
    set name [string map {/ _ . _ [ _ ] _ $ _} [get_full_name $pin]]_near
    tap_buffer [get_name $net] $pin sky130_fd_sc_hd__buf_4 $name [free_point $to_x $to_y] sky130_fd_sc_hd__buf_4 150.0
    incr controller_inputs
  }
}
puts "Controller inputs buffered: $controller_inputs"

# Controller flops
foreach clock $fast_clocks {
  set flops {}
  foreach pin [net_loads $clock] {
    if {![is_clock_gate $pin]} {
      lappend flops $pin
    }
  }
  insert_buffer -net $clock -load_pins $flops -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
    -location [free_point {*}[centroid $flops]] -buffer_name ${clock}_controller -net_name ${clock}_controller
  puts "Controller flops of $clock: [llength $flops] behind a clkbuf_4"
}

# Test clock and APB clock
foreach port {scan_clk apb_clk} {
  set pin_box [[[ord::get_db_block] findBTerm $port] getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set port_net [tap_buffer $port [net_loads $port] $trunk_buffer ${port}_port [list $pin_x [expr {$core_bottom + 5}]]]
  set groups [dict create]
  foreach pin [net_loads $port_net] {
    dict lappend groups [lindex [split [get_name [get_cells -of_objects $pin]] .] 0] $pin
  }
  dict for {group pins} $groups {
    tap_buffer $port_net $pins $trunk_buffer ${port}_${group}
  }
}

# Box around the sinks with the outer fraction at each side left out, in microns
proc sink_region {pins fraction} {
  set xs [lsort -real [lmap pin $pins {lindex [pin_location $pin] 0}]]
  set ys [lsort -real [lmap pin $pins {lindex [pin_location $pin] 1}]]
  set low [expr {int($fraction * [llength $pins])}]
  set high [expr {[llength $pins] - 1 - $low}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# Four-way levels until a tap cell's half perimeter is at most reach um
proc grid_levels {region reach} {
  lassign $region left bottom right top
  set levels 0
  while {($right - $left + $top - $bottom) / double(2 ** $levels) > $reach} {
    incr levels
  }
  return $levels
}

# Grid cell of a point at a level, as {level column row}. Points outside the region fall in the
# nearest cell.
proc grid_cell {region level x y} {
  lassign $region left bottom right top
  set count [expr {2 ** $level}]
  set column [expr {min($count - 1, max(0, int(floor(($x - $left) / ($right - $left) * $count))))}]
  set row [expr {min($count - 1, max(0, int(floor(($y - $bottom) / ($top - $bottom) * $count))))}]
  return [list $level $column $row]
}

proc grid_point {region cell} {
  lassign $region left bottom right top
  lassign $cell level column row
  set count [expr {2 ** $level}]
  return [free_point [expr {$left + ($column + 0.5) * ($right - $left) / $count}] \
    [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $count}]]
}

proc grid_parent {cell} {
  lassign $cell level column row
  return [list [expr {$level - 1}] [expr {$column / 2}] [expr {$row / 2}]]
}

# Groups of at most size pins within reach um, each inside one tap cell
proc leaf_groups {pins region levels size reach} {
  set cells [dict create]
  foreach pin $pins {
    dict lappend cells [grid_cell $region $levels {*}[pin_location $pin]] $pin
  }
  set groups {}
  dict for {cell members} $cells {
    foreach group [partition $members $size $reach] {
      if {[llength $group]} {
        lappend groups $group
      }
    }
  }
  return $groups
}

# A clock gate copied once for each group of its loads, the original keeping the first group.
# Every copy takes the original's clock, enable and test-enable nets.
proc copy_gate {gate groups} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set original [sta::sta_to_db_inst $gate]
  set index 0
  foreach group $groups {
    set inst $original
    if {$index > 0} {
      set name [$original getName]_copy$index
      set inst [odb::dbInst_create $block [$original getMaster] $name]
      foreach pin {CLK GATE SCE} {
        [$inst findITerm $pin] connect [[$original findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clock]
      [$inst findITerm GCLK] connect $net
      foreach pin $group {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [free_point {*}[centroid $group]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr index
  }
  return [expr {max(0, $index - 1)}]
}

# A clkbuf_4 for each leaf group of flops on a net
proc leaf_drivers {net pins region levels size reach name} {
  set count 0
  foreach group [leaf_groups $pins $region $levels $size $reach] {
    insert_buffer -net $net -load_pins $group -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
      -location [free_point {*}[centroid $group]] -buffer_name ${name}_leaf -net_name ${name}_leaf
    incr count
  }
  return $count
}

proc safe_name {name} {
  return [string map {/ _ . _ [ _ ] _ \\ {}} $name]
}

# Input capacitance of the tree's cells at ss, in pF, for load estimates
set ::input_capacitance {
  sky130_fd_sc_hd__buf_16 0.0133 sky130_fd_sc_hd__clkbuf_16 0.0075 sky130_fd_sc_hd__clkbuf_8 0.0039
  sky130_fd_sc_hd__clkbuf_4 0.0021 sky130_fd_sc_hd__sdlclkp_4 0.0040
}

proc pin_capacitance {pins} {
  set capacitance 0.0
  foreach pin $pins {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    set capacitance [expr {$capacitance + ([dict exists $::input_capacitance $reference] ? \
      [dict get $::input_capacitance $reference] : 0.005)}]
  }
  return $capacitance
}

# Estimated load on a buffer at a point that drives some pins, in pF: the way to the pins'
# centroid and a rough Steiner length over them, on met4 and met5
proc star_load {from pins} {
  lassign $from x y
  lassign [centroid $pins] to_x to_y
  set wire [expr {abs($to_x - $x) + abs($to_y - $y) + [span $pins] * max(1.0, sqrt([llength $pins]) / 2)}]
  return [expr {$wire * 0.151e-3 + [pin_capacitance $pins]}]
}

# Loads of a tap cell split until the buffer for each part, at the part's centroid, drives at
# most limit pF
proc load_parts {pins limit} {
  set parts [list $pins]
  set done {}
  while {[llength $parts]} {
    set part [lindex $parts 0]
    set parts [lrange $parts 1 end]
    if {[llength $part] < 2 || [star_load [centroid $part] $part] <= $limit} {
      lappend done $part
    } else {
      lappend parts {*}[bisect $part]
    }
  }
  return $done
}

# Loads at one grid point split until each part's own pins come to at most limit pF. The wire of
# an arm is the same for every part, so only the pins are counted.
proc pin_parts {pins limit} {
  set parts [list $pins]
  set done {}
  while {[llength $parts]} {
    set part [lindex $parts 0]
    set parts [lrange $parts 1 end]
    if {[llength $part] < 2 || [pin_capacitance $part] <= $limit} {
      lappend done $part
    } else {
      lappend parts {*}[bisect $part]
    }
  }
  return $done
}

# Leaf drivers of one branch
# Every load-enable gate is copied for each group of at most leaf_size flops within leaf_reach um
# inside one tap cell, so that the copy is the flops' leaf driver. Flops straight on the branch
# get a clkbuf_4 for each such group. A bank gate, whose loads are load-enable gates, is copied
# for each group of at most bank_size leaf drivers within bank_reach um. Its copies then stand at
# the tap level, in the place of a tap buffer, and its own flops get clkbuf_4 leaves below it.
# Each SRAM clock pin gets a clkbuf_8 at the pin.
# On a free branch every copy's clock pin switches in each idle cycle, so a load-enable gate
# there is treated like a bank gate. Its flops get clkbuf_4 leaves, and the gate is copied only
# for each group of bank_size leaves, at the tap level.
proc branch_leaves {branch region levels free} {
  set leaf_size 10
  set leaf_reach 100
  set bank_size 4
  set bank_reach 80
  set copies 0
  set banks 0
  set leaves 0
  set srams {}
  lassign [branch_loads $branch] gates direct
  foreach gate_pin $gates {
    set gate [get_cells -of_objects $gate_pin]
    set inner [output_net $gate GCLK]
    lassign [branch_loads $inner] inner_gates inner_direct
    if {![llength $inner_gates] && $free} {
      incr leaves [leaf_drivers $inner $inner_direct $region $levels $leaf_size $leaf_reach [safe_name [get_name $gate]]]
      unset -nocomplain ::pin_locations
      incr copies [copy_gate $gate [leaf_groups [net_loads $inner] $region $levels $bank_size $bank_reach]]
      continue
    }
    if {![llength $inner_gates]} {
      incr copies [copy_gate $gate [leaf_groups $inner_direct $region $levels $leaf_size $leaf_reach]]
      continue
    }
    foreach inner_pin $inner_gates {
      set inner_gate [get_cells -of_objects $inner_pin]
      lassign [branch_loads [output_net $inner_gate GCLK]] deeper flops
      if {[llength $deeper]} {
        error "Clock gate [get_full_name $inner_gate] has gates of its own below a bank gate"
      }
      incr copies [copy_gate $inner_gate [leaf_groups $flops $region $levels $leaf_size $leaf_reach]]
    }
    incr leaves [leaf_drivers $inner $inner_direct $region $levels $leaf_size $leaf_reach [safe_name [get_name $gate]]]
    unset -nocomplain ::pin_locations
    incr banks [copy_gate $gate [leaf_groups [net_loads $inner] $region $levels $bank_size $bank_reach]]
  }
  unset -nocomplain ::pin_locations

  set flops {}
  foreach pin $direct {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set name ${branch}_sram[llength $srams]
      set buffer [insert_buffer -net $branch -load_pins $pin -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
        -location [free_point {*}[pin_location $pin]] -buffer_name $name -net_name $name]
      lappend srams [get_name $buffer]
    } else {
      lappend flops $pin
    }
  }
  incr leaves [leaf_drivers $branch $flops $region $levels $leaf_size $leaf_reach $branch]
  puts [format "%s: %d gate copies, %d bank gate copies, %d clkbuf_4 leaves, %d SRAM pins" \
    $branch $copies $banks $leaves [llength $srams]]
  return $srams
}

# Distribution of one branch
# Tap buffers (buf_16) take the leaf drivers of each tap cell in parts of at most tap_load pF.
# Each SRAM leaf gets a tap buffer of its own at the centre of its nearest tap cell. From the tap
# level up, each node of the grid drives the level below it from its centre, with one buffer
# for the node while its estimated load stays under node_load pF, or else one buffer for each
# non-empty quarter. A quarter whose own pins come to more than pin_load pF gets several
# buffers. The root buffer beside the mux drives the trunk to the region's centre.
# Every flop and SRAM pin thus lies below the same number of cells.
proc branch_distribution {branch region levels srams} {
  set tap_load 0.12
  set node_load 0.15
  set pin_load 0.08
  set buffer_cell sky130_fd_sc_hd__buf_16
  set tap_pins [dict create]
  set node_pins [dict create]
  set buffers {}
  foreach pin [net_loads $branch] {
    set cell [get_cells -of_objects $pin]
    set tap [grid_cell $region $levels {*}[pin_location $pin]]
    if {[get_name $cell] in $srams} {
      set name ${branch}_sram_tap
      set buffer [insert_buffer -net $branch -load_pins $pin -buffer_cell $buffer_cell \
        -location [grid_point $region $tap] -buffer_name $name -net_name $name]
      dict lappend node_pins $tap [get_pins [get_name $buffer]/A]
      lappend buffers [get_name $buffer]
    } elseif {[is_clock_gate $pin] && [height $pin] > 1} {
      dict lappend node_pins $tap $pin
    } else {
      dict lappend tap_pins $tap $pin
    }
  }
  set taps 0
  dict for {tap pins} $tap_pins {
    foreach part [load_parts $pins $tap_load] {
      set name ${branch}_tap
      set buffer [insert_buffer -net $branch -load_pins $part -buffer_cell $buffer_cell \
        -location [free_point {*}[centroid $part]] -buffer_name $name -net_name $name]
      dict lappend node_pins $tap [get_pins [get_name $buffer]/A]
      lappend buffers [get_name $buffer]
      incr taps
    }
  }
  set counts [list $taps]

  for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
    set parents [dict create]
    dict for {cell pins} $node_pins {
      dict set parents [grid_parent $cell] $cell $pins
    }
    set node_pins [dict create]
    set count 0
    dict for {parent children} $parents {
      set point [grid_point $region $parent]
      set all [concat {*}[dict values $children]]
      set groups [list $all]
      if {[star_load $point $all] > $node_load} {
        set groups {}
        foreach pins [dict values $children] {
          lappend groups {*}[pin_parts $pins $pin_load]
        }
      }
      foreach group $groups {
        set name ${branch}_level$level
        set buffer [insert_buffer -net $branch -load_pins $group -buffer_cell $buffer_cell \
          -location $point -buffer_name $name -net_name $name]
        dict lappend node_pins $parent [get_pins [get_name $buffer]/A]
        lappend buffers [get_name $buffer]
        incr count
      }
    }
    set counts [linsert $counts 0 $count]
  }

  set mux_pin [get_pins -of_objects [get_nets $branch] -filter "direction == output"]
  insert_buffer -net $branch -load_pins [net_loads $branch] -buffer_cell $buffer_cell \
    -location [pin_location $mux_pin] -buffer_name ${branch}_root -net_name ${branch}_root
  puts [format "%s: root, then %s buffers from the centre down to the taps" $branch [join $counts " / "]]
  return $buffers
}

# Grid of each domain
# The grid covers the domain's flops with half a percent left out at each side, and it has as
# many four-way levels as bring a tap cell's half perimeter to 450 um or less.
set branches {}
foreach clock $fast_clocks {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [string match "*_occ.*" [$inst getName]]} continue
    lappend sinks $pin
  }
  set region [sink_region $sinks 0.005]
  set levels [grid_levels $region 450]
  lassign $region left bottom right top
  puts [format "%s grid: (%.0f, %.0f) to (%.0f, %.0f) um, %d levels, centre (%.0f, %.0f) um" $clock \
    $left $bottom $right $top $levels [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
  foreach gate [get_cells -of_objects [net_loads $clock]] {
    if {![string match "*sdlclkp*" [get_property $gate ref_name]]} continue
    set mux [get_cells -of_objects [net_loads [output_net $gate GCLK]]]
    lappend branches [list [output_net $mux X] $region $levels [string match "*u_free_gate*" [get_name $gate]] $clock]
  }
}

# Leaves first, so that every gate is copied before the distribution reads its loads
set sram_leaves {}
foreach entry $branches {
  lassign $entry branch region levels free
  dict set sram_leaves $branch [branch_leaves $branch $region $levels $free]
}
unset -nocomplain ::pin_locations
set free_nodes [dict create]
set grid_nodes [dict create]
foreach entry $branches {
  lassign $entry branch region levels free clock
  set buffers [branch_distribution $branch $region $levels [dict get $sram_leaves $branch]]
  dict lappend grid_nodes $clock {*}$buffers
  if {$free} {
    dict set free_nodes $clock $buffers
  }
}
unset -nocomplain ::pin_locations

# Tree nets marked as clock nets
# insert_buffer and dbNet_create make signal nets, and estimate_parasitics gives a signal net the
# signal wire RC whatever set_wire_rc -clock says. Marked, the nets get the met4 and met5 RC in
# the trim below and in every later estimate.
source $::env(NFE_FLOW_DIR)/scripts/clock_nets.tcl
set marked 0
foreach net [clock_tree_nets $fast_clocks] {
  $net setSigType CLOCK
  incr marked
}
puts "Fast tree nets marked as clock nets: $marked"

# Enable nets of the fast-domain gates
# Copies, and originals moved to their first group, can lie far from the buffers that drove their
# GATE and SCE pins at placement. The post-tree repair holds every clock gate, and the resizer
# stops (RSZ-3006) when it must buffer in front of a held pin, so each group of at most eight
# such pins within 150 um that lies over 100 um from its driver gets a buf_4 beside it.
set enable_pins [dict create]
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"] {
  if {[string match "*_occ.*" [get_name $gate]]} continue
  foreach pin_name {GATE SCE} {
    set pin [get_pins [get_name $gate]/$pin_name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict lappend enable_pins [get_name $net] $pin
    }
  }
}
set enable_buffers 0
dict for {net pins} $enable_pins {
  lassign [driver_location $net] driver_x driver_y
  foreach group [partition $pins 8 150] {
    lassign [centroid $group] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 100} continue
    set name [safe_name $net]_enable
    insert_buffer -net $net -load_pins $group -buffer_cell sky130_fd_sc_hd__buf_4 \
      -location [free_point $x $y] -buffer_name $name -net_name $name
    incr enable_buffers
  }
}
unset -nocomplain ::pin_locations
puts "Enable buffers at the fast-domain gates: $enable_buffers on [dict size $enable_pins] nets"

# APB domain gates as in the present tree stage
set apb_net [output_net [get_cells u_apb_clock_mux.u_cell] X]
set apb_copies 0
lassign [branch_loads $apb_net] apb_gates
foreach pin $apb_gates {
  incr apb_copies [expr {[clone_gate [get_cells -of_objects $pin] 128 300] - 1}]
}
unset -nocomplain ::pin_locations
set apb_buffered 0
foreach gate [get_cells -of_objects [net_loads $apb_net]] {
  if {![string match "*dlclkp*" [get_property $gate ref_name]]} continue
  set net [output_net $gate GCLK]
  lassign [branch_loads $net] gates direct
  if {[llength $gates] || [llength $direct] > 10 || ([llength $direct] > 1 && [span $direct] > 100)} {
    leaf_buffers $net $direct sky130_fd_sc_hd__clkbuf_4 10 100 [safe_name [get_name $gate]]
    incr apb_buffered
  }
}
puts "APB gates: $apb_copies copies added, $apb_buffered with leaf buffers behind them"

# Early free-branch nodes trimmed by size
# Each buf_16 of a free grid draws about 18 uW at idle, and the light nodes reach their sinks
# well ahead of the domain's latest one, which hangs on the free branch in both domains. The
# lowest grid buffer on each path is sized down as the present stage trims its early bottom
# buffers. Trimming a node and its parent in the same round delays the sinks below twice, so the
# upper levels are left alone. The trim estimates parasitics, so it comes after every edit made
# through odb (the copies and clones), which would leave the estimate inconsistent (EST-0104).
set ladder {sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_6 \
  sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_2}
dict for {clock buffers} $free_nodes {
  set bottom {}
  foreach buffer $buffers {
    set loads [get_cells -of_objects [net_loads [output_net [get_cells $buffer] X]]]
    if {![llength [lmap cell $loads {expr {[get_name $cell] in $buffers ? 1 : [continue]}}]]} {
      lappend bottom $buffer
    }
  }
  puts "Trim of the $clock free grid: [trim_nodes $bottom $ladder 5 0.1 0.3] steps on [llength $bottom] of [llength $buffers] nodes"
}

# Early grid nodes trimmed against the domain's latest sink
# Where a grid is sparse a node drives one child, and the sinks below it led the domain's latest
# sink, which hangs below loaded gate copies, by up to 0.71 ns. Every node of both grids of a
# domain takes part, so the trim's target is the domain's latest sink, and only nodes that lead
# it by more than 0.4 ns step down. A node and its parent may step in the same round, since one
# step is small against that lead.
dict for {clock buffers} $grid_nodes {
  puts "Trim of the $clock grids against the latest sink: [trim_nodes $buffers $ladder 5 0.4 0.3] steps on [llength $buffers] nodes"
}

# Early leaves below the smallest taps
# A few clkbuf_4 leaves still lead the domain's latest sink by more than 0.5 ns. Each sits below
# a buf_2 tap with one load, whose parent also drives bank gate copies and cannot step. No size
# of that tap or leaf slowed the earliest nand_clk sink by more than 0.1 ns, and smaller leaves
# made it earlier, so such a leaf becomes a clkdlybuf4s15_2. The grid nodes join the trim only to
# set its target, since the delay ladder holds no buf cell. A delay cell whose flops would see
# more than 0.22 ns of slew here is taken back, which keeps them under 0.145 ns at tt, the worst
# clock pin of the tree without these cells, against sign-off's 150 ps.
set delay_ladder {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s15_2}
dict for {clock buffers} $grid_nodes {
  set leaves {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match "*_occ.*" [get_full_name $pin]]} continue
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {[get_property $driver ref_name] eq "sky130_fd_sc_hd__clkbuf_4"} {
      lappend leaves [get_full_name $driver]
    }
  }
  set leaves [lsort -unique $leaves]
  puts "Early $clock leaves slowed: [trim_nodes [concat $buffers $leaves] $delay_ladder 1 0.5 0.22] of [llength $leaves]"
}

# APB domain
# Its mux passes apb_clk or, in test, scan_clk, and the tree builder takes only the net behind it.
set ::env(CTS_ARGS) [list -clk_nets [[sta::sta_to_db_net [get_nets $apb_net]] getName] \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -repair_clock_nets]

source $::env(NFE_FLOW_DIR)/scripts/cell_padding.tcl
