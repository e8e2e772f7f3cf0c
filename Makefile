# Seille-HFB build. `make ci` is the test command; `make signoff` the full run.
SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/seille_hfb.toml
SIGNOFF_JOBS ?= 8
# Extra arguments of the whole run, such as --record to renew runs/signoff.csv
SIGNOFF_RUN_ARGS ?=

include flow/flow.mk

.PHONY: macro-views ci bench mutants early model-check signoff clean flow-check-final flow-check-scan-final

# SRAM views for the power analysis
MACRO_MASTERS := fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
MACRO_VIEWS := $(foreach master,$(MACRO_MASTERS),build/macro_views/$(master).lib)

build/macro_views/%.lib: scripts/macro_views/power_free.py
	@mkdir -p $(@D)
	python3 scripts/macro_views/power_free.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

macro-views: $(MACRO_VIEWS)

# Function checks on the RTL and the bench, with line and branch coverage
bench: macro-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants: macro-views
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

# Reference model self-test and its cross-check with the bench's package
model-check:
	python3 model/hfb_model.py --self-test
	python3 model/check_pkg.py
	python3 model/check_pkg.py --cases tests/cases/overrange --saturation
	@mkdir -p build
	@if python3 model/hfb_model.py --self-test tests/cases/overrange/self_test_bad.txt > build/model_bad_self_test.log 2>&1; then \
	  echo "model-check: the model's self-test passed a bad case"; exit 1; fi
	@echo "model-check: the self-test refused tests/cases/overrange/self_test_bad.txt"
	@if python3 model/check_pkg.py --cases tests/cases/overrange --saturation \
	    --expected tests/cases/overrange/expected_bad.hex > build/model_bad_expected.log 2>&1; then \
	  echo "model-check: the package check passed a bad saturation bit"; exit 1; fi
	@echo "model-check: the package check refused tests/cases/overrange/expected_bad.hex"

# Equivalence proof of the surviving control mutant by 4-step induction, then a mutant that
# changes an output, which the proof must refuse with a trace (so its base case runs 8 steps)
.PHONY: proofs bench-cases
proofs:
	tests/proofs/run.sh lms_read_priority lms tests/proofs/lms_read_priority.sed LMS_READ_PRIORITY
	PROOF_DEPTH=8 tests/proofs/run.sh tap_done_early lms tests/cases/proof_tap_done_early.sed none expect-fail

# The bench's bad inputs: faults planted at the ports, and edited copies of the RTL
bench-cases:
	sh tests/cases/tb/run_faults.sh
	sh tests/cases/tb/run_edits.sh
	sh tests/cases/overrange/run_faults.sh

# Calibration on white bands must leave a designed tap set in place. This release fails it,
# because its estimate steps every tap (Seille-HFB specification, Open fault of the estimate).
.PHONY: calibration-hold
calibration-hold:
	sh tests/cases/calibration_hold.sh

# Constraints and taps on the placed database
# The database is taken after scan stitching, because the functional modes'
# exceptions on the scan ports match no path before the chains exist.
early: flow-scan-stitch macro-views
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/scan_stitch.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

ci: model-check bench mutants flow-ci early
	@echo "ci: 5 passed, 0 failed"

# Own checks on the final layout, each with the bad inputs that it must refuse
OWN_CHECKS := flow-check-final flow-cases flow-check-scan-final flow-scan-cases flow-check-clocks flow-clock-cases \
              sim-four-state sim-four-state-cases sim-scan-shift sim-scan-shift-cases sim-rate-switch sim-rate-switch-cases

flow-check-final: flow-final
	FLOW_DB=$(FLOW_BUILD)/final.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl

flow-check-scan-final: flow-final
	FLOW_DB=$(FLOW_BUILD)/final.odb $(FLOW_OPENROAD) scripts/check_scan_chains.tcl

# Full rebuild to GDS, then the sign-off command and every own check. Each
# step runs even after another fails, so that one run lists every miss.
signoff: macro-views
	@$(MAKE) --no-print-directory flow-gds flow-place
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_ARGS) || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the command and every own check passed"

# Power breakdown of the routed database at TT on the workload's activity
# (scripts/power/breakdown.tcl): by unit and class, the clock network's
# parts, each clock gate, the flops that hold most cycles ungated, the nets
# with the most switching power and leakage. It is a report, not a check,
# and reads the activity and the TT parasitics that the sign-off command's
# power check left in build/signoff/seille_hfb, so it runs after
# `make signoff` (or `signoff run ... --only power`).
.PHONY: power-breakdown
POWER_SIGNOFF_DIR ?= build/signoff/seille_hfb
power-breakdown:
	@test -f $(POWER_SIGNOFF_DIR)/activity/activity.tcl || { echo "power-breakdown: no $(POWER_SIGNOFF_DIR)/activity/activity.tcl; run the sign-off command first"; exit 1; }
	POWER_DB=$(POWER_SIGNOFF_DIR)/layout/final.odb POWER_SPEF=$(POWER_SIGNOFF_DIR)/parasitics/TT.spef \
	  POWER_ACTIVITY=$(POWER_SIGNOFF_DIR)/activity/activity.tcl POWER_OUT=build/power \
	  $(FLOW_OPENROAD) scripts/power/breakdown.tcl > build/power.log 2>&1 || { tail -5 build/power.log; exit 1; }
	@echo "power-breakdown: build/power/breakdown.txt"

# Area breakdown of the built flow folder: the standard cells that each stage
# adds after synthesis, by cause, the hold buffers by path and the repair
# buffers by the net they split (scripts/area/breakdown.sh). A report, not a
# check; it runs after the flow has reached the ECO stage.
.PHONY: area-breakdown
area-breakdown: flow-eco
	scripts/area/breakdown.sh $(FLOW_BUILD) build/area

clean: flow-clean
	rm -rf build/signoff

# Own simulations: four-state RTL run, scan shift through every chain, rate switch on the routed netlist
.PHONY: sim-four-state sim-four-state-cases sim-scan-shift sim-scan-shift-cases sim-rate-switch sim-rate-switch-cases

sim-four-state:
	scripts/sim/four_state.sh

sim-four-state-cases:
	scripts/sim/expect_fail.sh sim_four_state_ack_reset 'cfg_ack was unknown' \
	  scripts/sim/four_state.sh --edit rtl/hfb_cfg_port.sv tests/cases/sim_four_state_ack_reset.sed
	scripts/sim/expect_fail.sh sim_four_state_stream_reset 'was unknown in' \
	  scripts/sim/four_state.sh --edit rtl/hfb_core_regs.sv tests/cases/sim_four_state_stream_reset.sed

sim-scan-shift: flow-final
	scripts/sim/scan_shift.sh $(FLOW_BUILD)/final.odb

sim-scan-shift-cases: flow-scan-stitch
	scripts/sim/expect_fail.sh sim_scan_shift_swapped_si 'scan_out\[2\] carries scan_in\[9\]' \
	  env SIM_DB_EDIT=tests/cases/sim_scan_shift_swapped_si.tcl scripts/sim/scan_shift.sh $(FLOW_BUILD)/scan_stitch.odb

sim-rate-switch: flow-final
	python3 scripts/rate_switch/check.py $(FLOW_BUILD)/final.odb

sim-rate-switch-cases: flow-final
	scripts/rate_switch/cases.sh $(FLOW_BUILD)/final.odb

# Hand-off views from the routed database, and their read-back check
VIEWS_DIR ?= build/views
VIEWS_DB ?= $(FLOW_BUILD)/final.odb
VIEWS_GDS ?= $(FLOW_BUILD)/final.gds
OWN_CHECKS += views views-check views-cases proofs bench-cases calibration-hold

.PHONY: views views-run views-check views-check-run views-cases views-cases-run

views: flow-final flow-gds
	@$(MAKE) --no-print-directory views-run

views-run:
	scripts/views/build.sh $(VIEWS_DIR) $(VIEWS_DB) $(VIEWS_GDS)

views-check: views
	@$(MAKE) --no-print-directory views-check-run

views-check-run:
	scripts/views/check.sh $(VIEWS_DIR) $(VIEWS_DIR)/check

# Bad views, each with one pin removed, that the check must refuse
views-cases: views
	@$(MAKE) --no-print-directory views-cases-run

views-cases-run:
	scripts/views/cases.sh $(VIEWS_DIR)
