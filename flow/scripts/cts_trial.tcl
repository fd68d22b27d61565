# Clock tree trial on the placed database: insertion and skew, port to flop, at the slow corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Trees below the controller outputs
# The tree builder starts a tree at every clock net below the ports, so each gate and mux output
# of the two controllers roots its own tree, and it moves each controller mux to the root of its
# tree. Strong root buffers keep the long trunks fast.
set_wire_rc -clock -layer met5
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_cts_trial.odb

# Insertion and skew, against 3.5 ns and 0.6 ns
foreach clock {core_clk nand_clk} {
  report_clock_latency -clocks $clock -scenes slow -include_internal_latency -digits 3
}
report_clock_skew -setup -include_internal_latency -digits 3
