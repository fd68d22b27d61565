# sapote_nfe at-speed capture mode
source constraints/sapote_nfe_common.sdc

# Clocks
# The fast domains take two functional pulses from their controllers, the APB domain runs on scan_clk.
define_clock core_clk 12.5
define_clock nand_clk 12.0
define_clock scan_clk 50.0
propagate_after_tree

# Test pins
# Capture mode by definition: the muxes pass the controller pulses and, for APB, scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Capture mode by definition: scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# The tester holds apb_clk and the scan inputs low in test, and no mux selects them.
set_case_analysis 0 [get_ports {apb_clk scan_in*}]
# The timer traces clocks through arcs that case analysis holds still, and would see scan_clk
# beside the functional clock at every flop. The scan side of the controller muxes is cut here.
set_disable_timing -from A1 -to X [clock_controller_muxes]

set_environment

# NAND PHY, west edge
constrain_interface nand_clk 4.2 4.8 [interface_inputs phy_*] [interface_outputs phy_*]

# AXI4 master, east edge
constrain_interface core_clk 6.0 6.5 [interface_inputs axi_*] [interface_outputs axi_*]

# APB on scan_clk, south edge
constrain_interface scan_clk 16.0 16.0 [interface_inputs apb_p*] [interface_outputs {apb_p* apb_irq}]

# Scan outputs
# The tester reads scan_out only in shift mode, where it is timed. Here the ports get the south
# edge's budget, so that the cut below has paths to match, and the cut keeps the functional
# flops at the chain ends free of a test-pin budget.
constrain_interface scan_clk 16.0 16.0 {} [interface_outputs scan_out*]
set_false_path -to [get_ports scan_out*]

# Resets held inactive
# In test mode the resets bypass their synchronisers and reach the flops straight from the pins.
# The tester holds every reset high from the first shift cycle through both capture pulses, so no
# reset edge falls in a capture window. make scan-shift fails if a reset moves in that time.
set_case_analysis 1 [get_ports {core_rst_n nand_rst_n apb_rst_n}]

# Crossings
bound_crossings {core_clk nand_clk scan_clk}
