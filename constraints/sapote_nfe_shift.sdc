# sapote_nfe scan shift mode
source constraints/sapote_nfe_common.sdc

# Clocks
# The fast clocks still run the pulse generators inside the clock controllers.
define_clock core_clk 12.5
define_clock nand_clk 12.0
define_clock scan_clk 50.0
propagate_after_tree

# Test pins
# Shift mode by definition: every clock mux passes scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Shift mode by definition: scan flops take their scan inputs.
set_case_analysis 1 [get_ports scan_en]
# The tester holds apb_clk low in test, and no mux selects it.
set_case_analysis 0 [get_ports apb_clk]
# The timer traces clocks through arcs that case analysis holds still, and would see the
# functional clock beside scan_clk at every flop. The functional side of the controller muxes is cut here.
set_disable_timing -from A0 -to X [clock_controller_muxes]

set_environment

# Functional data inputs of chained flops
# With scan_en at 1 every chained flop takes its scan input, so nothing on its D input is
# captured in shift. The kit's scan flops check D against CLK with no condition on SCE, so the
# timer would still time the functional paths, between trees of different domains that only
# scan_clk joins. make scan-shift shows the cut holds: a random pattern leaves every chain intact
# after the full shift. The controllers' own flops are off the chains and keep their D checks.
set chained_flops [get_cells -hierarchical -filter \
  "(ref_name =~ sky130_fd_sc_hd__sdf* || ref_name =~ sky130_fd_sc_hd__sedf*) && full_name !~ u_core_occ.* && full_name !~ u_nand_occ.*"]
set_false_path -to [get_pins -of_objects $chained_flops -filter "lib_pin_name == D"]

# Tester pins on scan_clk
constrain_interface scan_clk 16.0 16.0 [interface_inputs scan_in*] [interface_outputs scan_out*]
constrain_interface scan_clk 16.0 16.0 [interface_inputs apb_p*] [interface_outputs {apb_p* apb_irq}]
constrain_interface scan_clk 16.0 16.0 [interface_inputs phy_*] [interface_outputs phy_*]
constrain_interface scan_clk 16.0 16.0 [interface_inputs axi_*] [interface_outputs axi_*]

# Resets held inactive
# In test mode the resets bypass their synchronisers and reach the flops straight from the pins.
# The tester drives them from its own pins, like scan_en, and holds every one high from the first
# shift cycle to the end of the capture. make scan-shift fails if a reset moves in that time.
# Timed as scan_clk inputs instead, they would carry the tester's 16 ns into the 10 ns bound on
# the clock controllers' flops, which run on the functional clocks in shift.
set_case_analysis 1 [get_ports {core_rst_n nand_rst_n apb_rst_n}]

# No crossings
# Every chained flop runs on scan_clk here, and the controllers' own flops take only scan_en and
# the resets, both held above, so no path runs between clocks and no bound is set.
