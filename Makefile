# Seille-HFB build. `make ci` is the test command; `make signoff` the full run.
SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/seille_hfb.toml
SIGNOFF_JOBS ?= 8

include flow/flow.mk

.PHONY: ci bench mutants early model-check signoff clean

# Function checks on the RTL and the bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

# Reference model self-test and its cross-check with the bench's package
model-check:
	python3 model/hfb_model.py --self-test
	python3 model/check_pkg.py

# Constraints and taps on the placed database
early: flow-global-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/global_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

ci: model-check bench mutants flow-ci early
	@echo "ci: 5 passed, 0 failed"

signoff: flow-place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

clean: flow-clean
	rm -rf build/signoff
