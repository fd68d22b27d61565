# Synthesis of sapote_nfe, with clock gates on load enables
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map against the slow corner, where setup is signed off
set slow_libs {}
foreach lib $::env(SLOW_LIB_FILES) {
  lappend slow_libs -liberty $lib
}
set fast_adders [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# Coarse synthesis
# Larger modules keep their boundary, so that equal registers in different windows or lanes
# are not merged into one flop that serves the whole die. State machines keep their RTL
# encoding, because a recoded one no longer matches its RTL register by register.
synth -nofsm -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -nofsm -flatten -run coarse:fine {*}$::env(SYNTH_ARGS) {*}$fast_adders
synth -nofsm -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) {*}$fast_adders

chformal -remove
delete t:\$print
renames -wire
opt -purge

# Latches
techmap -map $::env(LATCH_MAP_FILE)

# Clock gates on load enables
# SCE is tied low here, and scan insertion later ties it to scan_en so that gated flops shift.
# The command decoder is left out: it has a gate of its own for all its registers, and gates
# nested below it would put its flops at two depths of the clock tree.
clockgate -pos sky130_fd_sc_hd__sdlclkp_4 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4 * {nfe_cmd_decoder$*} %d

# Flops and logic
dfflibmap {*}$slow_libs {*}$lib_dont_use_args
opt
setundef -zero
abc -script $abc_script {*}$slow_libs {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge

# Tie cells and buffers
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
