# Power of the netlist with the activity of one bench run

set run $::env(POWER_RUN)
set work $::env(POWER_WORK)

# Typical corner, cells and SRAM
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(POWER_SRAM_LIBERTY)
read_verilog $::env(POWER_NETLIST)
link_design sapote_nfe

# Functional mode, with the tree's own clock latency once the netlist has a tree
set clock_tree_built $::env(POWER_CLOCK_TREE)
read_sdc constraints/sapote_nfe_func.sdc

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

# Activity of the run
read_saif -scope sapote_nfe_tb/dut $::env(POWER_SAIF)
report_activity_annotation > $work/$run.annotation.rpt
report_power > $work/$run.power.rpt

# Power by branch and cell class
# Each cell's dynamic power goes to its class, and the leakage of every standard cell to one
# line of its own. The SRAMs keep all of theirs, which rests on the typical-only model.
proc names {cells} {
  set found [dict create]
  foreach cell $cells {
    dict set found [get_full_name $cell] 1
  }
  return $found
}

proc clock_fanout {pins} {
  return [get_fanout -from $pins -flat -only_cells]
}

set registers [names [all_registers -cells]]
set macros [names [get_cells -filter "ref_name =~ sky130_sram_*" *]]

# Branches behind each controller: the root gate with the idle enable, and the free output.
# Clock gates on load enables sit on the free branch below the root.
set root_gates [get_pins {u_core_occ.u_gated_gate.u_cell/GCLK u_nand_occ.u_gated_gate.u_cell/GCLK}]
set free_gates [get_pins {u_core_occ.u_free_gate.u_cell/GCLK u_nand_occ.u_free_gate.u_cell/GCLK}]
set gated [names [clock_fanout $root_gates]]
set fast [names [clock_fanout [get_ports {core_clk nand_clk}]]]
set apb [names [clock_fanout [get_ports apb_clk]]]
set load_gates {}
foreach cell [get_cells -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp*" *] {
  set name [get_full_name $cell]
  if {[string match "u_*_occ.*" $name]} continue
  if {[dict exists $gated $name]} continue
  lappend load_gates [get_pins $name/GCLK]
}
set behind_load_gate [names [clock_fanout $load_gates]]

set classes {clock_tree_free clock_tree_load_gates clock_tree_gated clock_tree_apb gated_registers free_registers_gated free_registers_every_edge apb_registers other_registers other_logic leakage sram}
foreach class $classes {
  dict set power $class 0.0
  dict set count $class 0
}
array set default_scene {}
set scene [sta::parse_scene default_scene]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  set dynamic [expr {$internal + $switching}]
  if {[dict exists $macros $name]} {
    set class sram
    set dynamic $total
    set leakage 0.0
  } elseif {[dict exists $registers $name]} {
    if {[dict exists $gated $name]} {
      set class gated_registers
    } elseif {[dict exists $apb $name]} {
      set class apb_registers
    } elseif {[dict exists $fast $name] && [dict exists $behind_load_gate $name]} {
      set class free_registers_gated
    } elseif {[dict exists $fast $name]} {
      set class free_registers_every_edge
    } else {
      set class other_registers
    }
  } elseif {[dict exists $gated $name]} {
    set class clock_tree_gated
  } elseif {[dict exists $behind_load_gate $name]} {
    set class clock_tree_load_gates
  } elseif {[dict exists $fast $name]} {
    set class clock_tree_free
  } elseif {[dict exists $apb $name]} {
    set class clock_tree_apb
  } else {
    set class other_logic
  }
  dict set power $class [expr {[dict get $power $class] + $dynamic}]
  dict incr count $class
  if {$class ne "sram"} {
    dict set power leakage [expr {[dict get $power leakage] + $leakage}]
    dict incr count leakage
  }
}
set report [open $work/$run.classes.rpt w]
foreach class $classes {
  puts $report [format "%-26s %8d %.6e" $class [dict get $count $class] [dict get $power $class]]
}
close $report
