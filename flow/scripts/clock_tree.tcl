# Balanced clock trees of our own below each controller mux
source $::env(NFE_FLOW_DIR)/scripts/clock_trunk.tcl

set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set fast_clocks {core_clk nand_clk}
set core_bottom [microns [[[ord::get_db_block] getCoreArea] yMin]]

# Clock wires on met4 and met5
set_wire_rc -clock -layers {met4 met5}

# Controller inputs
# Placement moves each controller beside its pin by name, so synthesised logic that feeds it
# (the next state of pulse_first, for one) can stay in the band over a millimetre away, where
# a nor2_1 took 6.7 ns of slew at ss and repair_design left it. Every data input of a
# controller cell and of the APB mux whose driver lies more than 200 um away gets a buf_4
# beside it and buf_4 repeaters every 150 um.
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
# The pulse generator's five flops would otherwise sit on the port net beside the two gates,
# with no tree cell above them, so they get a clkbuf_4 of their own. The gates stay on the port
# net, and the pulse enable now leaves about 0.25 ns later at ss. That adds to the gates' hold
# margin and costs little of the 12 ns for setup.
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
# The controllers stay beside their pins, where placement left them. scan_clk runs from its
# pin to the muxes of both controllers and the APB mux, and apb_clk to the APB mux. Each
# group of muxes gets its own buffer.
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

# Load-enable gates split by region
# Gates are copied only where their flops spread far, and a gate whose flops exceed a leaf
# group in number or reach, or with a gate behind it, drives leaf buffers of its own. Such a gate gets a tree one
# level shorter from the same root, so that its flops still sit as deep as every other flop.
set gate_size 128
set gate_reach 300
set copies 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp*"] {
  if {[string match "*_occ.*" [get_name $gate]]} continue
  incr copies [expr {[clone_gate $gate $gate_size $gate_reach] - 1}]
}
unset -nocomplain ::pin_locations
puts "Load-enable gates: $copies copies added"

# Leaf drivers
# A leaf group is at most leaf_size flops within leaf_reach um, which keeps the clock-pin slew
# under 150 ps at tt, and a clkbuf_4 at that load is about as fast as a gate. Each SRAM clock
# pin gets a clkbuf_8 of its own at the pin.
set leaf_buffer sky130_fd_sc_hd__clkbuf_4
set leaf_size 10
set leaf_reach 100
set buffered 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp*"] {
  if {[string match "*_occ.*" [get_name $gate]]} continue
  set net [output_net $gate GCLK]
  lassign [branch_loads $net] gates direct
  if {[llength $gates] || [llength $direct] > $leaf_size || ([llength $direct] > 1 && [span $direct] > $leaf_reach)} {
    leaf_buffers $net $direct $leaf_buffer $leaf_size $leaf_reach [string map {/ _ . _ [ _ ] _} [get_name $gate]]
    incr buffered
  }
}
puts "Load-enable gates with leaf buffers behind them: $buffered"

set branches {}
foreach clock $fast_clocks {
  foreach gate [get_cells -of_objects [net_loads $clock]] {
    if {![string match "*sdlclkp*" [get_property $gate ref_name]]} continue
    set mux [get_cells -of_objects [net_loads [output_net $gate GCLK]]]
    set branch [output_net $mux X]
    lassign [branch_loads $branch] gates direct
    set flops {}
    set srams {}
    foreach pin $direct {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend srams $pin
      } else {
        lappend flops $pin
      }
    }
    set leaves [leaf_buffers $branch $flops $leaf_buffer $leaf_size $leaf_reach $branch]
    foreach pin $srams {
      set name ${branch}_sram[llength $leaves]
      set buffer [insert_buffer -net $branch -load_pins $pin -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
        -location [free_point {*}[pin_location $pin]] -buffer_name $name -net_name $name]
      lappend leaves [get_pins [get_name $buffer]/A]
    }
    dict set branches $branch [list $clock [concat $gates $leaves]]
    puts "$branch: [llength $gates] gates, [llength $leaves] leaf buffers for [llength $flops] flops and [llength $srams] SRAM pins"
  }
}

# Distribution
# Both branches of a domain get the same number of levels, so that every flop of the domain is
# reached through the same number of cells. Their trunks end at one trunk point on the way
# from the controller to the centroid of the domain's leaf drivers, at most trunk_reach um
# from the controller. Stages that come out too long or too wide are split further below.
set node_buffer sky130_fd_sc_hd__buf_16
set first_buffer sky130_fd_sc_hd__clkbuf_16
set node_size 20
set trunk_reach 1000
set node_load 0.18
set extra {}
set depths {}
set domain_inputs {}
dict for {branch entry} $branches {
  lassign $entry clock inputs
  set deep 0
  set highest 0
  foreach pin $inputs {
    set levels [expr {[height $pin] - 1}]
    if {$levels > 0} {
      dict set extra $pin $levels
      set highest [expr {max($highest, $levels)}]
      incr deep
    }
  }
  set depth [expr {max(2, $highest + 1, [tree_depth [expr {[llength $inputs] - $deep}] $node_size])}]
  if {![dict exists $depths $clock] || [dict get $depths $clock] < $depth} {
    dict set depths $clock $depth
  }
  dict lappend domain_inputs $clock {*}$inputs
  puts "$branch: $deep leaf drivers with levels of their own below them"
}
set bottom {}
set distribution {}
dict for {branch entry} $branches {
  lassign $entry clock inputs
  set depth [dict get $depths $clock]
  lassign [pin_location [get_pins -of_objects [get_nets $branch] -filter "direction == output"]] mux_x mux_y
  lassign [centroid [dict get $domain_inputs $clock]] centre_x centre_y
  set length [expr {abs($centre_x - $mux_x) + abs($centre_y - $mux_y)}]
  set fraction [expr {min(1.0, $trunk_reach / $length)}]
  set trunk_point [free_point [expr {$mux_x + $fraction * ($centre_x - $mux_x)}] [expr {$mux_y + $fraction * ($centre_y - $mux_y)}]]
  set buffers [build_branch $branch $inputs $extra $depth $node_buffer $first_buffer $branch $trunk_point $node_load]
  foreach buffer $buffers {
    lassign $buffer level name
    lappend distribution $name
    if {$level eq "bottom"} {
      dict lappend bottom $clock $name
    }
  }
  puts [format "%s: %d levels below the root, %d buffers, trunk point (%.0f, %.0f) um" \
    $branch $depth [llength $buffers] {*}$trunk_point]
}

# Slew at the slow corner
# Every clock net is held to 0.3 ns here with placement parasitics. In the fourth full pass, routing
# raised the slew of the tree's nets by 1.2 times the estimate at the median and by up to 1.5
# times, against the SDC's limit of 0.5 ns.
set slew_target 0.3
set gate_drivers [gate_buffers $slew_target]
puts "Load-enable gates with a clkbuf_16 behind them: [llength $gate_drivers]"
set stage_reach 400
split_stages [concat $distribution $gate_drivers] $slew_target $stage_reach 4

# Early bottom buffers trimmed by size
set ladder {sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_6 \
  sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_2}
foreach clock $fast_clocks {
  trim_nodes [dict get $bottom $clock] $ladder 5 0.1 $slew_target
}

# Port registers near the mean
# Port budgets count from the domain's mean arrival, and the specification allows the port
# registers 0.5 ns from it at ss. Routing spread them by about another 0.1 ns, so any that come
# more than 0.25 ns early here are delayed on their leaf.
set delay_ladder {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1}
foreach {clock ports} {core_clk axi_* nand_clk phy_*} {
  align_port_registers $clock $ports $delay_ladder 0.25 $slew_target 4
}

# APB domain
# Its mux passes apb_clk or, in test, scan_clk, and the tree builder takes only the net behind it.
set apb_net [output_net [get_cells u_apb_clock_mux.u_cell] X]
set ::env(CTS_ARGS) [list -clk_nets [[sta::sta_to_db_net [get_nets $apb_net]] getName] \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -repair_clock_nets]

source $::env(NFE_FLOW_DIR)/scripts/cell_padding.tcl
