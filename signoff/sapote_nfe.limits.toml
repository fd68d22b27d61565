# sapote-nfe, one NAND channel emulator: limits from the specification
kind = "block"
kit = "sky130hd"
cells = 186000                 # ceiling at twice the planned 93,000 cells at eight planes (first synthesis)

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3                # static drop per rail, each SRAM at 5 mW

[routing]
top_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[timing]
max_delay_ns = 10.0            # bound on every crossing and asynchronous input

# clocks by mode; setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func", "shift", "capture"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "nand_clk"
modes = ["func", "shift", "capture"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# port budgets by interface
[[timing.port]]
name = "phy_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func", "capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
load_ff = 10

[[goal]]
figure = "bench_dataout_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_status_latency_cycles"
max = 5

# outline fixed at RTL freeze: 1.5:1 at 45% starting utilization (die 6,649,450 um2)
[[goal]]
figure = "die_area_um2"
max = 6650000
