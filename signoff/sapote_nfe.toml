# sapote-nfe sign-off configuration, flat top level
include = "signoff/sapote_nfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/sapote_nfe/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/sapote_nfe/base/6_final.odb"
gds = "build/flow/results/sky130hd/sapote_nfe/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/sapote_nfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sapote_nfe_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sapote_nfe_capture.sdc"]

# Drivers of the clock and reset pins, which the interface budgets leave out
[[timing.port]]
name = "*_clk"
modes = ["func", "shift", "capture"]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "*_rst_n"
modes = ["func", "shift", "capture"]
driver = "sky130_fd_sc_hd__buf_2"

# In shift every functional port sits behind scan flops clocked by scan_clk,
# so the PHY and AXI pins take the test pins' budget there.
[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# The SRAM's 0.04 ns limit on address and mask pins is met by no cell; the
# SDC's design-wide max transition holds them instead.
[[timing.macro_pin]]
name = ["*/u_sram/u_macro/addr0[*]", "*/u_sram/u_macro/addr1[*]", "*/u_sram/u_macro/wmask0[*]"]
reason = "the macro's Liberty asks 0.04 ns of input slew, which no sky130hd cell drives; held to the SDC's max transition"
