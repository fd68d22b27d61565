# Tree stage with the fast trees balanced by their geometry
# The trees, their clock-net marks, the APB tree builder's arguments and the cell padding all
# come from the one script that the clock tree trials also run.
source $::env(NFE_FLOW_DIR)/scripts/clock_geometry.tcl
