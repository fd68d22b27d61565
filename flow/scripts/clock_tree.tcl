# Clock trunks of our own ahead of the tree builder, which then builds only the local trees
source $::env(NFE_FLOW_DIR)/scripts/clock_trunk.tcl

set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set tap_buffer sky130_fd_sc_hd__buf_16
set fast_clocks {core_clk nand_clk}

# Clock wires on met4 and met5
set_wire_rc -clock -layers {met4 met5}

# Controllers at the centroids
set controllers {}
set controller_names {}
foreach clock $fast_clocks {
  dict set controllers $clock [place_controller $clock]
  dict set controller_names $clock [lmap cell [controller_cells $clock] {get_name $cell}]
}

# Port buffers
# The outside driver is a buf_2, too weak for the wire from the south edge up to the
# controller, so a strong buffer takes the port net over just inside the core.
set port_nets {}
set core_bottom [microns [[[ord::get_db_block] getCoreArea] yMin]]
foreach clock $fast_clocks {
  set pin_box [[[ord::get_db_block] findBTerm $clock] getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  dict set port_nets $clock [tap_buffer $clock [net_loads $clock] $trunk_buffer ${clock}_port \
    [list $pin_x [expr {$core_bottom + 5}]]]
}

# Controller muxes at the strongest drive
# Each mux drives the launch buffers of its branch, and a mux2_4 took 0.55 ns there at the
# slow corner.
foreach clock $fast_clocks {
  foreach gate [get_cells -of_objects [net_loads [dict get $port_nets $clock]]] {
    if {![string match "*sdlclkp*" [get_property $gate ref_name]]} continue
    foreach mux [get_cells -of_objects [net_loads [output_net $gate GCLK]]] {
      replace_cell $mux sky130_fd_sc_hd__mux2_8
    }
  }
}

# Test clock and APB clock
# scan_clk runs from its south pin to the muxes of both controllers and the APB mux, and
# apb_clk to the APB mux. Each group of muxes gets its own buffer, with repeaters on the way.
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
# A gate that clocks flops across half the block would need a deep tree of its own, so
# each gate gets copies until every copy has a small and compact group of sinks, and
# every gate moves to the middle of its group.
# Every copy hangs on the free branch, which runs in idle too, so copies are kept few and
# larger groups get a local tree behind their gate instead.
set gate_size 64
set gate_reach 300
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp*"] {
  if {[string match "*_occ.*" [get_name $gate]]} continue
  clone_gate $gate $gate_size $gate_reach
}

# Trunks below the controller muxes
# Each branch gets two trunks from launch buffers beside its mux. Flops go down to taps of
# at most flop_leaf sinks, where the stock tree builder takes over. Gates drive their small
# groups of flops directly, so the gate takes the place of the tree levels below a tap.
# The tree builder skips a net that a clock buffer drives, so flop taps are plain buffers.
set flop_leaf 100
set gate_leaf 16
set tap_nets {}
set domain_taps {}
foreach clock $fast_clocks {
  foreach gate [get_cells -of_objects [net_loads [dict get $port_nets $clock]]] {
    if {![string match "*sdlclkp*" [get_property $gate ref_name]]} continue
    set mux [get_cells -of_objects [net_loads [output_net $gate GCLK]]]
    set branch [output_net $mux X]
    lassign [pin_location [get_pins [get_name $mux]/X]] x y
    set launch [list [expr {$x + 10}] $y]
    set gates {}
    set flops {}
    foreach pin [net_loads $branch] {
      if {[is_clock_gate $pin]} {
        lappend gates $pin
      } else {
        lappend flops $pin
      }
    }
    set leaves [split_trunk $branch $flops $trunk_buffer $tap_buffer ${branch}_flops $flop_leaf $launch]
    set gate_taps {}
    if {[llength $gates]} {
      set gate_taps [split_trunk $branch $gates $trunk_buffer $trunk_buffer ${branch}_gates $gate_leaf $launch]
    }
    puts "$branch: [llength $flops] flops and SRAM pins in [llength $leaves] taps, [llength $gates] gates"
    lappend tap_nets {*}$leaves
    dict lappend domain_taps $clock {*}$leaves {*}$gate_taps
  }
}

# Taps balanced within each domain
foreach clock $fast_clocks {
  balance_taps [dict get $domain_taps $clock] sky130_fd_sc_hd__clkbuf_8 0.2
}

# Nets behind the load-enable gates that need a tree of their own
# A gate drives up to 16 flops directly, and a larger group gets a local tree.
set gate_drive 16
set gate_nets {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp*"] {
  if {[string match "*_occ.*" [get_name $gate]]} continue
  set net [output_net $gate GCLK]
  if {[llength [net_loads $net]] > $gate_drive} {
    lappend gate_nets $net
  }
}
puts "[llength $tap_nets] tap nets, [llength $gate_nets] nets behind load-enable gates"

# APB domain
# Its mux passes apb_clk or, in test, scan_clk, and the tree builder takes the net behind it.
lappend tap_nets [output_net [get_cells u_apb_clock_mux.u_cell] X]

# Local trees
# The tree builder looks the nets up by their database names, which escape what STA does not.
set tree_nets [lmap net [concat $tap_nets $gate_nets] {[sta::sta_to_db_net [get_nets $net]] getName}]
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets] \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -repair_clock_nets]

source $::env(NFE_FLOW_DIR)/scripts/cell_padding.tcl
