# OpenROAD-flow-scripts for sapote_nfe

# Runs repeat exactly only at one thread count, so it is pinned here for every stage, the
# sessions and reroutes of the repair, antenna and trim stages included. Twelve of the
# machine's fifteen cores: the layout is the only heavy job while it runs, and detailed
# routing, most of its time, took 75 minutes at eight threads on the sixth pass against 51 at
# twelve on the fifth (runs/sixth_full_pass.rst).
FLOW_CORES := 12
NUM_PLANES ?= 8
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/sky130hd/sapote_nfe/base
FLOW_REPORTS := $(FLOW_WORK)/reports/sky130hd/sapote_nfe/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) NUM_PLANES=$(NUM_PLANES)

.PHONY: macros synth floorplan place cts route repair antenna trim slew finish routed-check routed-check-case flow-ci flow-report flow-check floorplan-check floorplan-check-case cts-trial region-trial early clean-flow

PLATFORM_LEFS := $(addprefix $(FLOW_HOME)/platforms/sky130hd/lef/,sky130_fd_sc_hd.tlef sky130_fd_sc_hd_merged.lef)
SRAM_VIEWS := $(FLOW_WORK)/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef

$(SRAM_VIEWS): flow/prepare_macros.py
	python3 flow/prepare_macros.py $(FLOW_WORK)/macros

macros: $(SRAM_VIEWS)

synth: macros
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# Slack per clock at the slow corner and the placed DEF
$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

# A picture of the placement
flow-report: place $(FLOW_RESULTS)/3_place.def
	klayout -zz -r flow/placement_image.py -rd layout_file=$(FLOW_RESULTS)/3_place.def \
		-rd lef_files="$(PLATFORM_LEFS) $(SRAM_VIEWS)" -rd image_file=$(FLOW_WORK)/placement.png

# Every mode's constraints against the placed design
flow-check: place
	python3 flow/check_modes.py $(FLOW_RESULTS)/3_place.odb --macros $(FLOW_WORK)/macros --logs $(FLOW_REPORTS)

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --config flow/config.mk \
	--lef $(SRAM_VIEWS) --synth-stat $(FLOW_REPORTS)/synth_stat.txt --planes $(NUM_PLANES)

floorplan-check: place $(FLOW_RESULTS)/3_place.def
	$(FLOORPLAN_CHECK)

# The committed bad case moves a PHY pin to the east edge. The check must fail, and on that pin.
floorplan-check-case: place $(FLOW_RESULTS)/3_place.def
	$(FLOORPLAN_CHECK) --pins tests/cases/floorplan_pin_east.def > $(FLOW_REPORTS)/floorplan_case.log || true
	cat $(FLOW_REPORTS)/floorplan_case.log
	grep -q '^FAIL  pins .*phy_dq_in\[3\] on the east edge' $(FLOW_REPORTS)/floorplan_case.log

# Clock tree trial on the placed database: own trunks, stock tree below the taps
cts-trial: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cts_trial.tcl RUN_LOG_NAME_STEM=4_cts_trial

# Free-branch region trial on the floorplan (flow/scripts/free_region.tcl), not part of the flow
region-trial: floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/region_trial.tcl RUN_LOG_NAME_STEM=3_region_trial

early: place
	signoff run signoff/sapote_nfe.toml --early $(FLOW_RESULTS)/3_place.odb

flow-ci: place flow-check floorplan-check floorplan-check-case early

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# Clock trees, routing and the final layout
cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# Repair stage on the routed database
# The timer holds one mode's constraints at a time, so each mode is repaired in a session of its
# own, func first, and one routing session then reroutes every net that they changed. Nets that a
# session creates have no wires yet and are sized from estimates, which put clkbuf_1 cells on
# 0.26 pF nets in the fourth full pass. Later rounds therefore repair the rerouted database
# again from its own extraction, and reroute what they changed. The first round repairs setup to
# a 0.45 ns margin, which a trial round on the fourth pass carried through its reroute. Later
# rounds mend what the reroute before them left over the design rules (routed slew, SRAM
# read-data load, test outputs). On the fifth pass the second round took the slew misses at ss
# from 223 to 337 (chains across the SRAMs, and nets that a failed route had taken up), and the
# third, with chains round the SRAMs, to 112; the trim rounds' rules then took them to 0. Those
# rules now apply from the second round (repair_pins.tcl), which leaves two rounds: the first
# for setup and the pins that estimates decide, the second for what the first one's reroute
# shows. Antennas are left to the antenna stage, whose route in a fresh session touches only
# the diodes' nets (runs/second_repair_round.rst).
REPAIR_ROUNDS ?= 2
REPAIR_ANTENNA_ROUNDS ?= 0
REPAIR_STEMS := $(wordlist 1,$(REPAIR_ROUNDS),5_4 5_5 5_6)
REPAIR_LAST := $(lastword $(REPAIR_STEMS))
REPAIR_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts
NAMES_RUN = openroad -exit -no_init -threads $(FLOW_CORES) $(CURDIR)/flow/scripts/unique_names.tcl
REPAIR_MODES = func shift capture
NFE_REPAIR_SPEF_SLOW ?= $(FLOW_RESULTS)/5_route_slow.spef
NFE_REPAIR_SPEF_FAST ?= $(FLOW_RESULTS)/5_route_fast.spef

# One round: input database, output stem, round number, slow and fast parasitics
# The first round repairs setup to 0.45 ns, later rounds to REPAIR_LATER_MARGIN; only the last
# round's reroute repairs antennas. A reroute that stops on a pin without access point
# (DRT-1231) or on nets left open (DRT-0206), or whose route leaves nets open (open_nets.py),
# writes <stem>_retry.odb, and the reroute is run again on it in a fresh session, up to five
# times (eco_route.tcl). After DRT-0206 that database is the session's input, which may still
# hold fill cells, so each attempt removes them where the first one does (a no-op on a
# database without them).
REPAIR_LATER_MARGIN ?= 0.25
repair_margin = $(if $(filter 1,$(1)),0.45,$(if $(filter 6,$(1)),$(SLEW_STAGE_MARGIN),$(REPAIR_LATER_MARGIN)))
antenna_rounds = $(if $(filter $(REPAIR_LAST)_repair,$(1)),$(REPAIR_ANTENNA_ROUNDS),0)
# The reroute: input database, output stem, antenna rounds, whether fill cells go first
define reroute
	rm -f $(FLOW_RESULTS)/$(2)_retry.odb $(FLOW_RESULTS)/$(2)_retry.txt $(FLOW_RESULTS)/$(2)_open_nets.txt
	NFE_ROUTE_INPUT=$(1) NFE_ROUTE_OUTPUT=$(2).odb NFE_ANTENNA_ROUNDS=$(3) NFE_ROUTE_REMOVE_FILLERS=$(4) \
		$(REPAIR_RUN)/eco_route.tcl RUN_LOG_NAME_STEM=$(2)_route || \
	for attempt in 1 2 3 4 5; do \
		test -f $(FLOW_RESULTS)/$(2)_retry.odb || exit 1; \
		mv $(FLOW_RESULTS)/$(2)_retry.odb $(FLOW_RESULTS)/$(2)_retry_input.odb; \
		done_rounds=$$(cat $(FLOW_RESULTS)/$(2)_retry.txt); rm -f $(FLOW_RESULTS)/$(2)_retry.txt; \
		NFE_ROUTE_INPUT=$(2)_retry_input.odb NFE_ROUTE_OUTPUT=$(2).odb NFE_ANTENNA_DONE=$$done_rounds \
		NFE_ANTENNA_ROUNDS=$(3) NFE_ROUTE_REMOVE_FILLERS=$(4) \
			$(REPAIR_RUN)/eco_route.tcl RUN_LOG_NAME_STEM=$(2)_route_retry$$attempt && break; \
		test $$attempt -lt 5 || exit 1; \
	done
endef

define repair_round
	rm -f $(FLOW_RESULTS)/$(2)_changed.txt
	input=$(1); for mode in $(REPAIR_MODES); do \
		NFE_REPAIR_ROUND=$(3) NFE_SETUP_MARGIN=$(call repair_margin,$(3)) \
		NFE_REPAIR_CHANGED=$(2)_changed.txt NFE_REPAIR_MODE=$$mode \
		NFE_REPAIR_SPEF_SLOW=$(4) NFE_REPAIR_SPEF_FAST=$(5) \
		NFE_REPAIR_INPUT=$$input NFE_REPAIR_OUTPUT=$(2)_$$mode.odb \
			$(REPAIR_RUN)/eco_repair.tcl RUN_LOG_NAME_STEM=$(2)_$$mode || exit 1; \
		input=$(2)_$$mode.odb; \
	done
	$(call reroute,$(2)_capture.odb,$(2),$(call antenna_rounds,$(2)),0)
endef

# Every extraction is preceded by the renaming step on the database that it reads, so that
# the SPEF and the sessions that read it hold the same names. Nets named like a cell kept only
# part of their parasitics when read (STA-1652): 38 clock nets on the fifth pass, whose clock
# pins the first three repair rounds therefore judged too fast.
$(FLOW_RESULTS)/5_route_slow.spef: $(FLOW_RESULTS)/5_route.odb
	NFE_NAMES_ODB=$< $(NAMES_RUN)
	NFE_REPORT_INPUT=5_route.odb NFE_REPORT_MODE=extract $(REPAIR_RUN)/eco_report.tcl RUN_LOG_NAME_STEM=5_4_extract_route

$(FLOW_RESULTS)/5_4_repair.odb: $(FLOW_RESULTS)/5_route.odb $(NFE_REPAIR_SPEF_SLOW)
	$(call repair_round,5_route.odb,5_4_repair,1,$(NFE_REPAIR_SPEF_SLOW),$(NFE_REPAIR_SPEF_FAST))

$(FLOW_RESULTS)/5_5_repair.odb: $(FLOW_RESULTS)/5_4_repair.odb $(FLOW_RESULTS)/5_4_repair_slow.spef
	$(call repair_round,5_4_repair.odb,5_5_repair,2,$(FLOW_RESULTS)/5_4_repair_slow.spef,$(FLOW_RESULTS)/5_4_repair_fast.spef)

$(FLOW_RESULTS)/5_6_repair.odb: $(FLOW_RESULTS)/5_5_repair.odb $(FLOW_RESULTS)/5_5_repair_slow.spef
	$(call repair_round,5_5_repair.odb,5_6_repair,3,$(FLOW_RESULTS)/5_5_repair_slow.spef,$(FLOW_RESULTS)/5_5_repair_fast.spef)

# Extraction of a round's result, and every mode at both corners from it
.PRECIOUS: $(FLOW_RESULTS)/%_repair_slow.spef

$(FLOW_RESULTS)/%_repair_slow.spef: $(FLOW_RESULTS)/%_repair.odb
	NFE_NAMES_ODB=$< $(NAMES_RUN)
	NFE_REPORT_INPUT=$*_repair.odb NFE_REPORT_MODE=extract $(REPAIR_RUN)/eco_report.tcl RUN_LOG_NAME_STEM=$*_extract_repair

$(FLOW_REPORTS)/%_repair_figures.txt: $(FLOW_RESULTS)/%_repair_slow.spef
	for mode in $(REPAIR_MODES); do \
		NFE_REPORT_INPUT=$*_repair.odb NFE_REPORT_MODE=$$mode $(REPAIR_RUN)/eco_report.tcl \
			RUN_LOG_NAME_STEM=$*_report_$$mode || exit 1; \
	done
	grep -h -A3 '^Figures of' $(addprefix $(FLOW_WORK)/logs/sky130hd/sapote_nfe/base/$*_report_,$(addsuffix .log,$(REPAIR_MODES))) > $@

repair: route $(patsubst %,$(FLOW_REPORTS)/%_repair_figures.txt,$(REPAIR_STEMS))

# Antenna stage
# The last round's antenna rounds left nets over the ratio on the second round of the fifth pass
# (154, then 52 before its second round). More rounds run here on the repaired database, each a
# diode repair and a detailed route, until the check is clean or ANTENNA_STAGE_ROUNDS are made.
# On the tenth pass three rounds left 2 nets over the ratio in the antenna stage (346, 20, 3,
# then 2) and 1 in the trim round's (2, 3, then 1: a buffer's input before an SRAM address pin,
# 1214.56 against 400 on met2), still falling, so up to six are made; a clean check ends them
# earlier (runs/tenth_full_pass.rst).
ANTENNA_STAGE_ROUNDS ?= 6

$(FLOW_RESULTS)/5_7_antenna.odb: $(FLOW_RESULTS)/$(REPAIR_LAST)_repair.odb
	$(call reroute,$(REPAIR_LAST)_repair.odb,5_7_antenna,$(ANTENNA_STAGE_ROUNDS),1)

antenna: repair $(FLOW_RESULTS)/5_7_antenna.odb

# Trim round, followed by an antenna stage
# The antenna stage's diodes load the nets that they protect: on the fifth pass 22 of them
# took window 1's SRAM addr0[6] to 0.61 ns at ss. A trim round starts from a renamed copy of the
# antenna stage's database and its own extraction, mends what the diodes left with the same
# rules as the second repair round (eco_repair.tcl, round 4), and an antenna stage of its own
# repairs the nets that it changed. The renaming after it also numbers the antenna diodes
# without gaps again (unique_names.tcl). On the fifth pass two trim rounds were needed, the
# second for rules that the first did not have yet (runs/trim_round.rst); those rules now apply
# from the second repair round. TRIM_ROUNDS = 0 finishes from the first antenna stage.
TRIM_ROUNDS ?= 1

# One trim round: the antenna stage's stem before it, its own stem, its antenna stage's stem,
# and its round number
define trim_round
$(FLOW_RESULTS)/$(2)_input.odb: $(FLOW_RESULTS)/$(1).odb
	cp $$< $$@.tmp
	NFE_NAMES_ODB=$$@.tmp $(NAMES_RUN)
	mv $$@.tmp $$@

$(FLOW_RESULTS)/$(2)_input_slow.spef: $(FLOW_RESULTS)/$(2)_input.odb
	NFE_REPORT_INPUT=$(2)_input.odb NFE_REPORT_MODE=extract $(REPAIR_RUN)/eco_report.tcl \
		RUN_LOG_NAME_STEM=$(2)_extract_input

$(FLOW_RESULTS)/$(2).odb: $(FLOW_RESULTS)/$(2)_input.odb $(FLOW_RESULTS)/$(2)_input_slow.spef
	$$(call repair_round,$(2)_input.odb,$(2),$(4),$(FLOW_RESULTS)/$(2)_input_slow.spef,$(FLOW_RESULTS)/$(2)_input_fast.spef)
	NFE_NAMES_ODB=$$@ $(NAMES_RUN)

$(FLOW_RESULTS)/$(3).odb: $(FLOW_RESULTS)/$(2).odb
	$$(call reroute,$(2).odb,$(3),$(ANTENNA_STAGE_ROUNDS),1)
	NFE_NAMES_ODB=$$@ $(NAMES_RUN)
endef
$(eval $(call trim_round,5_7_antenna,5_8_trim,5_9_antenna,4))
$(eval $(call trim_round,5_9_antenna,5_10_trim,5_11_antenna,5))

# Figures of the antenna stages after the trim rounds, each mode at both corners from its own
# extraction
TRIM_ANTENNA_STEMS := $(wordlist 1,$(TRIM_ROUNDS),5_9_antenna 5_11_antenna)
.PRECIOUS: $(FLOW_RESULTS)/5_9_antenna_slow.spef $(FLOW_RESULTS)/5_11_antenna_slow.spef
$(FLOW_RESULTS)/5_9_antenna_slow.spef $(FLOW_RESULTS)/5_11_antenna_slow.spef: $(FLOW_RESULTS)/%_slow.spef: $(FLOW_RESULTS)/%.odb
	NFE_REPORT_INPUT=$*.odb NFE_REPORT_MODE=extract $(REPAIR_RUN)/eco_report.tcl RUN_LOG_NAME_STEM=$*_extract

$(FLOW_REPORTS)/5_9_antenna_figures.txt $(FLOW_REPORTS)/5_11_antenna_figures.txt: $(FLOW_REPORTS)/%_figures.txt: $(FLOW_RESULTS)/%_slow.spef
	for mode in $(REPAIR_MODES); do \
		NFE_REPORT_INPUT=$*.odb NFE_REPORT_MODE=$$mode $(REPAIR_RUN)/eco_report.tcl \
			RUN_LOG_NAME_STEM=$*_report_$$mode || exit 1; \
	done
	grep -h -A3 '^Figures of' $(addprefix $(FLOW_WORK)/logs/sky130hd/sapote_nfe/base/$*_report_,$(addsuffix .log,$(REPAIR_MODES))) > $@

trim: antenna $(patsubst %,$(FLOW_REPORTS)/%_figures.txt,$(TRIM_ANTENNA_STEMS))

TRIM_LAST := $(if $(TRIM_ANTENNA_STEMS),$(lastword $(TRIM_ANTENNA_STEMS)),5_7_antenna)

# Slew rounds, each followed by an antenna stage
# On the twelfth pass's final layout sign-off failed electrical and clocks alone on slew: 43
# pins over the SDC's 0.5 ns at ss (the two core_clk root nets of the grid tree, about 1,350 um
# each, and six signal nets that the rounds' rules had left), and 9 register clock pins over
# 150 ps at tt on one window clock gate's net (runs/twelfth_full_pass.rst). A slew round is a
# round like the trim round on the antenna stage before it (round 6 of eco_repair.tcl):
# repeaters on the clock-tree nets over the limit, a copy of a clock gate or a stronger buffer
# for leaf nets with register clock pins over 0.24 ns at ss, and chains on every signal net
# over the limit; it repairs setup only below SLEW_STAGE_MARGIN, so that it changes little
# beyond those nets. On that pass the first slew round left no pin over the limit in its
# session, but its antenna stage put 15 diodes on one long net to an SRAM data buffer, which
# then read 0.57 ns at ss; so two rounds are made. SLEW_ROUNDS = 0 finishes from the last
# trim round.
SLEW_ROUNDS ?= 2
SLEW_STAGE_MARGIN ?= 0.05
$(eval $(call trim_round,$(TRIM_LAST),5_12_slew,5_13_antenna,6))
$(eval $(call trim_round,5_13_antenna,5_14_slew,5_15_antenna,6))
SLEW_ANTENNA_STEMS := $(wordlist 1,$(SLEW_ROUNDS),5_13_antenna 5_15_antenna)
.PRECIOUS: $(FLOW_RESULTS)/5_13_antenna_slow.spef $(FLOW_RESULTS)/5_15_antenna_slow.spef
$(FLOW_RESULTS)/5_13_antenna_slow.spef $(FLOW_RESULTS)/5_15_antenna_slow.spef: $(FLOW_RESULTS)/%_slow.spef: $(FLOW_RESULTS)/%.odb
	NFE_REPORT_INPUT=$*.odb NFE_REPORT_MODE=extract $(REPAIR_RUN)/eco_report.tcl RUN_LOG_NAME_STEM=$*_extract

$(FLOW_REPORTS)/5_13_antenna_figures.txt $(FLOW_REPORTS)/5_15_antenna_figures.txt: $(FLOW_REPORTS)/%_figures.txt: $(FLOW_RESULTS)/%_slow.spef
	for mode in $(REPAIR_MODES); do \
		NFE_REPORT_INPUT=$*.odb NFE_REPORT_MODE=$$mode $(REPAIR_RUN)/eco_report.tcl \
			RUN_LOG_NAME_STEM=$*_report_$$mode || exit 1; \
	done
	grep -h -A3 '^Figures of' $(addprefix $(FLOW_WORK)/logs/sky130hd/sapote_nfe/base/$*_report_,$(addsuffix .log,$(REPAIR_MODES))) > $@

slew: trim $(patsubst %,$(FLOW_REPORTS)/%_figures.txt,$(SLEW_ANTENNA_STEMS))

ROUTED_FINAL := $(if $(SLEW_ANTENNA_STEMS),$(lastword $(SLEW_ANTENNA_STEMS)),$(TRIM_LAST))

# The database after the antenna stage takes the place of the fill step's input
# The finished layout must have a wire on every signal net with two or more pins.
finish: antenna $(FLOW_RESULTS)/$(ROUTED_FINAL).odb
	cp $(FLOW_RESULTS)/$(ROUTED_FINAL).odb $(FLOW_RESULTS)/6_1_fill.odb
	NFE_NAMES_ODB=$(FLOW_RESULTS)/6_1_fill.odb openroad -exit -no_init -threads $(FLOW_CORES) \
		$(CURDIR)/flow/scripts/unique_names.tcl
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds elapsed
	$(MAKE) --no-print-directory routed-check

# Signal nets without wires in the final database, and the same check with one net's wire
# taken off, which it must reject
ROUTED_CHECK = NFE_FLOW_DIR=$(CURDIR)/flow NFE_ROUTED_ODB=$(FLOW_RESULTS)/6_final.odb openroad -exit -no_init \
	-threads $(FLOW_CORES) $(CURDIR)/flow/scripts/check_routed.tcl

# Signal nets whose wires do not join all their pins (open_nets.py), and the same check with one
# cell moved off its wires, whose nets it must name
OPEN_NETS = NFE_OPEN_ODB=$(FLOW_RESULTS)/6_final.odb openroad -exit -no_init -threads 1 -python \
	$(CURDIR)/flow/scripts/open_nets.py

routed-check:
	NFE_ROUTED_REPORT=$(FLOW_REPORTS)/6_unrouted.txt $(ROUTED_CHECK)
	NFE_OPEN_LIST=$(FLOW_REPORTS)/6_open_nets.txt $(OPEN_NETS) > $(FLOW_REPORTS)/6_open_nets.log 2>&1 || true
	cat $(FLOW_REPORTS)/6_open_nets.log
	grep -q '^Open nets: 0 of' $(FLOW_REPORTS)/6_open_nets.log

routed-check-case:
	NFE_ROUTED_CASE=1 NFE_ROUTED_REPORT=$(FLOW_REPORTS)/6_unrouted_case.txt $(ROUTED_CHECK) \
		> $(FLOW_REPORTS)/6_unrouted_case.log 2>&1 || true
	cat $(FLOW_REPORTS)/6_unrouted_case.log
	grep -q '^ROUTED FAIL: 1 signal nets' $(FLOW_REPORTS)/6_unrouted_case.log
	NFE_OPEN_CASE=1 NFE_OPEN_LIST=$(FLOW_REPORTS)/6_open_nets_case.txt $(OPEN_NETS) \
		> $(FLOW_REPORTS)/6_open_nets_case.log 2>&1 || true
	cat $(FLOW_REPORTS)/6_open_nets_case.log
	grep -q '^CASE .* moved by 20 um' $(FLOW_REPORTS)/6_open_nets_case.log
	grep -q '^Open nets: [1-9]' $(FLOW_REPORTS)/6_open_nets_case.log
