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
