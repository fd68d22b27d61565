# sapote-nfe build entry points

SIGNOFF_CONFIG := signoff/sapote_nfe.toml
NUM_CORES ?= 8
export NUM_CORES

.PHONY: help test bench early floorplan-check model signoff clean

help:
	@echo "make test             CI: lock, design, bench and mutants, flow to global placement, early sign-off, floorplan check"
	@echo "make bench            sign-off's design and bench checks only"
	@echo "make place            ORFS through detailed placement"
	@echo "make model            Murphi models (outside CI)"

include mk/flow.mk

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

test:
	bash scripts/ci_test.sh

model:
	$(MAKE) -C model model

clean:
	rm -rf build/flow build/signoff
