# sapote-nfe build entry points

SIGNOFF_CONFIG := signoff/sapote_nfe.toml
NUM_CORES ?= 8
export NUM_CORES

.PHONY: help test bench bench-planes bench-planes-case model occ-sim occ-sim-case xcheck xcheck-case gate-checks gate-checks-case signoff handoff handoff-check handoff-case clean

help:
	@echo "make test             CI: lock, design, bench and mutants, flow to global placement, early sign-off, floorplan check"
	@echo "make bench            sign-off's design and bench checks only"
	@echo "make bench-planes     the bench runs that also run at 10 planes"
	@echo "make place            ORFS through detailed placement"
	@echo "make finish           ORFS through routing, the repair stage in every mode, and the GDS"
	@echo "make repair           the repair stage on the routed database (func, shift, capture)"
	@echo "make routed-check     every signal net of the final layout has wires (routed-check-case: one taken off)"
	@echo "make signoff          the GDS from a clean build, the full sign-off run and our own checks"
	@echo "make handoff          GDS, LEF, Liberty per mode and corner, netlists, SPEF per corner and SDC per mode in build/handoff, each read back"
	@echo "make handoff-case     damaged copies of the views, which the read-back must reject"
	@echo "make model            Murphi models (outside CI)"
	@echo "make occ-sim          clock controller pulse count in RTL"
	@echo "make xcheck           four-state reset check in Icarus"
	@echo "make gate-checks      root clock gate rules on the bench's gating and reset runs"

include mk/flow.mk

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

bench-planes:
	bash scripts/bench_planes.sh 10 rtl program_short

# The same run on a page cache that drops a waiting segment's program without a write hold,
# which it must reject
bench-planes-case:
	rm -rf build/planes_case
	mkdir -p build/planes_case
	cp -r rtl build/planes_case/rtl
	patch -s -d build/planes_case -p1 < tests/cases/program_short_drop_unheld.patch
	! bash scripts/bench_planes.sh 10 build/planes_case/rtl program_short > build/planes_case/check.log 2>&1
	grep -q "^FAIL program_short at 10 planes" build/planes_case/check.log

# Takes hours, so it stays outside CI. The steps and their logs are in build/signoff_all.
signoff:
	bash scripts/signoff_all.sh

test:
	bash scripts/ci_test.sh

model:
	$(MAKE) -C model model

# Clock controller pulses in RTL, and the same check on a controller that
# passes extra pulses, which it must reject
occ-sim:
	bash scripts/occ_pulses.sh

occ-sim-case:
	rm -rf build/occ_case
	mkdir -p build/occ_case
	cp -r rtl build/occ_case/rtl
	patch -s -d build/occ_case -p1 < tests/cases/occ_extra_pulses.patch
	! bash scripts/occ_pulses.sh build/occ_case/rtl > build/occ_case/check.log 2>&1
	grep -q "^ERROR capture" build/occ_case/check.log

# Four-state reset check in Icarus, and the same check on a copy whose
# apb_pready has lost its reset, which it must reject
xcheck:
	bash scripts/xcheck.sh

xcheck-case:
	rm -rf build/xcheck_case
	mkdir -p build/xcheck_case
	cp -r rtl build/xcheck_case/rtl
	patch -s -d build/xcheck_case -p1 < tests/cases/xcheck_pready_without_reset.patch
	! bash scripts/xcheck.sh build/xcheck_case > build/xcheck_case/check.log 2>&1
	grep -q "^XCHECK FAIL" build/xcheck_case/check.log

# Root clock gate checks on the bench's gating and reset runs, and the same checks on copies
# with a wrong NAND hold-open time and with plane 4's array timer left out of the NAND reset,
# which they must reject
gate-checks:
	bash scripts/gate_checks.sh rtl gating reset_random

gate-checks-case:
	rm -rf build/gate_case
	for case in gates_nand_hold_24 gates_plane4_timer_reset; do \
	  mkdir -p build/gate_case/$$case && cp -r rtl build/gate_case/$$case/rtl && \
	  patch -s -d build/gate_case/$$case -p1 < tests/cases/$$case.patch && \
	  ! bash scripts/gate_checks.sh build/gate_case/$$case/rtl gating > build/gate_case/$$case.log 2>&1 && \
	  grep -q "^ERROR .* gates: " build/gate_case/$$case.log || exit 1; \
	done

# Hand-off views of the final layout in build/handoff, each read back once
handoff: macros
	bash scripts/handoff.sh $(FLOW_RESULTS)

# Read-back of the views in build/handoff alone
handoff-check: macros
	bash scripts/handoff.sh --check build/handoff

# Copies of the views with one fault each, which the read-back must reject: a pin left out of
# the abstract, the slow functional model cut short, and the functional SDC naming a port that
# the block lacks. Unchanged views are linked, not copied.
HANDOFF_CASES := build/handoff_case

handoff-case: macros
	rm -rf $(HANDOFF_CASES)
	for view in lef lib sdc; do \
	  mkdir -p $(HANDOFF_CASES)/$$view && \
	  for file in build/handoff/*.*; do ln -s $(CURDIR)/$$file $(HANDOFF_CASES)/$$view/; done || exit 1; \
	done
	rm $(HANDOFF_CASES)/lef/sapote_nfe.lef
	sed '/^  PIN phy_dq_in\[3\]$$/,/^  END phy_dq_in\[3\]$$/d' build/handoff/sapote_nfe.lef > $(HANDOFF_CASES)/lef/sapote_nfe.lef
	! cmp -s build/handoff/sapote_nfe.lef $(HANDOFF_CASES)/lef/sapote_nfe.lef
	! bash scripts/handoff.sh --check $(HANDOFF_CASES)/lef lef > $(HANDOFF_CASES)/lef.log 2>&1
	grep -qF "ERROR lef: no pin for port phy_dq_in[3]" $(HANDOFF_CASES)/lef.log
	test "$$(grep -c "^ERROR lef" $(HANDOFF_CASES)/lef.log)" -eq 1
	rm $(HANDOFF_CASES)/lib/sapote_nfe_func_ss_100C_1v60.lib
	head -c 20000 build/handoff/sapote_nfe_func_ss_100C_1v60.lib > $(HANDOFF_CASES)/lib/sapote_nfe_func_ss_100C_1v60.lib
	! bash scripts/handoff.sh --check $(HANDOFF_CASES)/lib lib > $(HANDOFF_CASES)/lib.log 2>&1
	grep -q "^HANDOFF FAIL check_lib_func_ss_100C_1v60 " $(HANDOFF_CASES)/lib.log
	test "$$(grep -c "^HANDOFF FAIL" $(HANDOFF_CASES)/lib.log)" -eq 1
	rm $(HANDOFF_CASES)/sdc/sapote_nfe_func.sdc
	sed 's/get_ports {phy_dq_in\[3\]}/get_ports {phy_dq_in[16]}/' build/handoff/sapote_nfe_func.sdc > $(HANDOFF_CASES)/sdc/sapote_nfe_func.sdc
	! cmp -s build/handoff/sapote_nfe_func.sdc $(HANDOFF_CASES)/sdc/sapote_nfe_func.sdc
	! bash scripts/handoff.sh --check $(HANDOFF_CASES)/sdc sdc > $(HANDOFF_CASES)/sdc.log 2>&1
	grep -q "^HANDOFF FAIL check_sdc_func " $(HANDOFF_CASES)/sdc.log
	grep -q "phy_dq_in\[16\]" $(HANDOFF_CASES)/sdc.log
	test "$$(grep -c "^HANDOFF FAIL" $(HANDOFF_CASES)/sdc.log)" -eq 1
	@echo "handoff-case: each damaged view failed its read-back"

clean:
	rm -rf build/flow build/signoff

# Netlist checks: a pattern through every scan chain, and the clock controller pulses
NETSIM_NETLIST ?= $(FLOW_RESULTS)/6_final.v
NETSIM_CASES := build/netsim/cases

.PHONY: scan-shift scan-shift-case occ-netlist occ-netlist-case

scan-shift:
	bash scripts/scan_shift.sh $(NETSIM_NETLIST)

# One chain cut at its input, and the APB clock mux held on apb_clk: each must fail on its own chain
scan-shift-case:
	rm -rf $(NETSIM_CASES)/scan
	mkdir -p $(NETSIM_CASES)/scan
	sed -f tests/cases/scan_chain3_cut.sed $(NETSIM_NETLIST) > $(NETSIM_CASES)/scan/chain3_cut.v
	! cmp -s $(NETSIM_NETLIST) $(NETSIM_CASES)/scan/chain3_cut.v
	! bash scripts/scan_shift.sh $(NETSIM_CASES)/scan/chain3_cut.v > $(NETSIM_CASES)/scan/chain3_cut.log 2>&1
	grep -q "^SCAN FAIL chain 3 broken" $(NETSIM_CASES)/scan/chain3_cut.log
	! grep -q "^SCAN FAIL chain [0-24-7]" $(NETSIM_CASES)/scan/chain3_cut.log
	sed -f tests/cases/scan_apb_mux_held.sed $(NETSIM_NETLIST) > $(NETSIM_CASES)/scan/apb_mux_held.v
	! cmp -s $(NETSIM_NETLIST) $(NETSIM_CASES)/scan/apb_mux_held.v
	! bash scripts/scan_shift.sh $(NETSIM_CASES)/scan/apb_mux_held.v > $(NETSIM_CASES)/scan/apb_mux_held.log 2>&1
	grep -q "^SCAN FAIL chain 7:" $(NETSIM_CASES)/scan/apb_mux_held.log
	! grep -q "^SCAN FAIL chain [0-6]" $(NETSIM_CASES)/scan/apb_mux_held.log

occ-netlist:
	bash scripts/occ_netlist.sh $(NETSIM_NETLIST)

# The NAND controller's gated branch held open: its pulse count must fail
occ-netlist-case:
	rm -rf $(NETSIM_CASES)/occ
	mkdir -p $(NETSIM_CASES)/occ
	sed -f tests/cases/occ_nand_gate_open.sed $(NETSIM_NETLIST) > $(NETSIM_CASES)/occ/nand_gate_open.v
	! cmp -s $(NETSIM_NETLIST) $(NETSIM_CASES)/occ/nand_gate_open.v
	! bash scripts/occ_netlist.sh $(NETSIM_CASES)/occ/nand_gate_open.v > $(NETSIM_CASES)/occ/nand_gate_open.log 2>&1
	grep -qE "^OCC FAIL capture 0: .*nand gated [0-9]{2,}," $(NETSIM_CASES)/occ/nand_gate_open.log

# Clock figures port to flop on the final layout, at every corner and mode
.PHONY: clock-figures clock-figures-case idle-power

clock-figures:
	bash scripts/clock_figures.sh $(FLOW_RESULTS)/6_final.odb

# One core_clk register behind four delay buffers: the check must fail and name it as latest
clock-figures-case:
	mkdir -p build/clkpow
	! bash scripts/clock_figures.sh $(FLOW_RESULTS)/6_final.odb tests/cases/clock_late_register.tcl > build/clkpow/clock_case.log 2>&1
	register=$$(sed -n 's/^CASE \(.*\) behind .*/\1/p' build/clkpow/clock_case.log); \
	  test -n "$$register" && grep -F "latest $$register " build/clkpow/clock_case.log | grep -q " FAIL "

# Standard-cell idle power against full load on the final netlist and its SPEF
idle-power:
	bash scripts/idle_power.sh $(FLOW_RESULTS)/6_final.v
