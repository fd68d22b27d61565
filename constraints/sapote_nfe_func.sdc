# sapote_nfe functional mode, also the flow's constraints
source constraints/sapote_nfe_common.sdc

# Clocks
define_clock core_clk 12.5
define_clock nand_clk 12.0
define_clock apb_clk 40.0
propagate_after_tree

# Test pins held off
# Functional mode by definition: the clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Functional mode by definition: scan flops take their functional inputs. The flow's copy
# leaves scan_en free, so that hold repair also sees the shift paths between chain neighbours.
if {![info exists ::flow_scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
}
# The tester holds scan_clk and the scan inputs low outside test, and no mux selects them.
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

set_environment

# NAND PHY, west edge
constrain_interface nand_clk 4.2 4.8 [interface_inputs phy_*] [interface_outputs phy_*]

# AXI4 master, east edge
constrain_interface core_clk 6.0 6.5 [interface_inputs axi_*] [interface_outputs axi_*]

# APB, south edge
constrain_interface apb_clk 16.0 16.0 [interface_inputs apb_p*] [interface_outputs {apb_p* apb_irq}]

# Scan outputs
# The tester reads scan_out only in shift mode, where it is timed. Here the ports get the south
# edge's budget, so that the cut below has paths to match, and the cut keeps the functional
# flops at the chain ends free of a test-pin budget.
constrain_interface apb_clk 16.0 16.0 {} [interface_outputs scan_out*]
set_false_path -to [get_ports scan_out*]

# Resets and crossings
constrain_resets {core_rst_n core_clk nand_rst_n nand_clk apb_rst_n apb_clk}
bound_crossings {core_clk nand_clk apb_clk}
