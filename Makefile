# sapote-nfe build entry points

SIGNOFF_CONFIG := signoff/sapote_nfe.toml
NUM_CORES ?= 8
export NUM_CORES

.PHONY: help test bench model occ-sim occ-sim-case xcheck xcheck-case clean

help:
	@echo "make test             CI: lock, design, bench and mutants, flow to global placement, early sign-off, floorplan check"
	@echo "make bench            sign-off's design and bench checks only"
	@echo "make place            ORFS through detailed placement"
	@echo "make model            Murphi models (outside CI)"
	@echo "make occ-sim          clock controller pulse count in RTL"
	@echo "make xcheck           four-state reset check in Icarus"

include mk/flow.mk

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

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

clean:
	rm -rf build/flow build/signoff
