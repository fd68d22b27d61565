# Placed cells and SRAMs reach the grid, and each supply net is in one piece
# Repair adds buffers with floating supply pins, so they are connected first.
global_connect
source $::env(NFE_FLOW_DIR)/scripts/check_supplies.tcl
check_power_grid -net VDD -error_file $::env(REPORTS_DIR)/grid_vdd.rpt
check_power_grid -net VSS -error_file $::env(REPORTS_DIR)/grid_vss.rpt
