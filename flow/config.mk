# sapote_nfe on sky130hd, OpenROAD-flow-scripts settings by stage

export DESIGN_NAME = sapote_nfe
export PLATFORM = sky130hd

PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
MACRO_DIR := $(WORK_HOME)/macros
NUM_PLANES ?= 8

# Design
# The file list is design.json's once the top-level RTL exists, the stand-in before that.
ifneq ($(wildcard $(PROJECT_DIR)/rtl/sapote_nfe.sv),)
  export VERILOG_FILES = $(foreach file,$(shell python3 $(FLOW_DIR)/design_files.py $(PROJECT_DIR)/design.json),$(PROJECT_DIR)/$(file))
else
  export VERILOG_FILES = $(WORK_HOME)/stub/sapote_nfe_stub.sv
endif
export VERILOG_TOP_PARAMS = NUM_PLANES $(NUM_PLANES)
export SDC_FILE = $(PROJECT_DIR)/constraints/sapote_nfe_flow.sdc

# Libraries and macros
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB = $(MACRO_DIR)/$(SRAM)_TT_1p8V_25C.lib
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export ADDITIONAL_LEFS = $(MACRO_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/scripts/synth.tcl
export SYNTH_ARGS = -noabc
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 12000

# Floorplan
# The outline was fixed at RTL freeze (45.09% starting utilization, 1.5:1), so it is given
# here in microns and utilization is a result of later changes.
export DIE_AREA = 0 0 3153.115 2108.85
export CORE_AREA = 10.12 10.88 3142.72 2097.12
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pin_placement.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_placement.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/check_macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/supply_pins.tcl

# Scan
# Flops become scan flops after the floorplan, and our own script stitches the chains after
# global placement, by domain and location.

# Placement
# The I/O step places the pins again under the constraints kept in the database, so it gets
# the same spacing as the floorplan.
export PLACE_PINS_ARGS = -min_distance 1 -corner_avoidance 20
# The RTL of the fourteenth pass and later overflowed in global routing at 0.50 (169 to 193
# edges, each one track over a capacity of 12 to 17) in one patch of the page cache's window
# muxes, about 400 by 300 um in the middle of the die, where the thirteenth pass had routed
# with none. 0.45 spreads that logic by a tenth (runs/fifteenth_full_pass.rst).
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 0
export HOLD_SLACK_MARGIN = 0.15
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_hooks.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/cell_padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/check_grid.tcl

# Clock tree
# Both fast domains get our own trees, from each controller mux down to the flops, and the tree
# builder takes only the APB domain. The default tree is balanced by its geometry, a grid of
# equal branches with every gate copied at the same depth (runs/clock_tree_geometry.rst);
# NFE_CLOCK_TREE = clock_tree builds the tree balanced by load of the fifth pass. Timing is
# repaired after the SDC is read again with the tree in place.
NFE_CLOCK_TREE ?= clock_tree_geometry
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/$(NFE_CLOCK_TREE).tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_repair.tcl

# Routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_hooks.tcl
# Overflow is allowed so that a layout always reaches the checks, which then report it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# Antenna repair after global routing, with the ratio margin set in the hook. The detailed-route
# stage's own antenna round is skipped: on the eighth pass its repair stopped with GRT-0183 (heap
# underflow in maze routing) after inserting 767 diodes, and a session on that pass's
# 5_1_grt.odb stopped the same way on a data net with the clock nets' wide rule off and the
# global-route stage's layers and adjustments set (runs/eighth_full_pass.rst). Antennas left
# after detailed routing go to the antenna stage, whose rounds run in sessions of their own
# (eco_route.tcl).
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Reports
export SKIP_REPORT_METRICS = 1

# Shared with the hook scripts
export NFE_FLOW_DIR = $(FLOW_DIR)
export NFE_FLOW_SDC = $(PROJECT_DIR)/constraints/sapote_nfe_flow.sdc
export NFE_SRAM = $(SRAM)

# Repair stage
# make repair times the routed layout in every mode and repairs it before finish. Sign-off's
# own parasitics of a layout can stand in for the stage's extraction (NFE_REPAIR_SPEF_SLOW, _FAST).
export NFE_CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
# The platform sets RCX_RULES to its own nominal rules, so the corners' rules are named here,
# maximum RC for the slow corner and minimum for the fast one, as sign-off extracts them.
export NFE_RCX_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export NFE_RCX_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
