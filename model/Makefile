# Murphi models and the reference model checks

REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(REPOSITORY)/build/model
MODELS := cache_protocol window_pipeline
THREADS ?= 2
TIME_LIMIT ?= 300

.PHONY: model test cases FORCE

model: $(MODELS:%=$(BUILD)/%.log)

# A model that fails, runs past TIME_LIMIT seconds or cannot be built fails the target.
$(BUILD)/%.log: $(REPOSITORY)/model/murphi/%.m FORCE
	@mkdir -p $(BUILD)
	rumur --threads $(THREADS) --output $(BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $@ 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: timed out after $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@; then \
	  sed -n "/error trace for/,+3p" $@; echo "$*: FAILED, see $@"; exit 1; fi; \
	echo "$*: passed in $$seconds s, $$(grep -o "[0-9]* states" $@ | tail -1)"

test:
	cd $(REPOSITORY)/model && python3 -m unittest test_model

cases:
	python3 $(REPOSITORY)/model/gen_cases.py

FORCE:
