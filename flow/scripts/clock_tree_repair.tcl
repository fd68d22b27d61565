# Port budgets follow the built tree
# The SDC is read again with the tree in place, so that port delays count from the clock's mean
# arrival at its registers, and timing is repaired against those budgets.
set ::clock_tree_built 1
source $::env(NFE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
