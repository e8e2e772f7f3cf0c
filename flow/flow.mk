# Seille-HFB flow through placement, included by the top-level Makefile.
# Every stage reruns only when the content of its inputs changes.

FLOW_BUILD ?= build/flow
export FLOW_BUILD
export FLOW_HOME ?= /opt/orfs/flow

FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(FLOW_RTL)),)
FLOW_RTL := $(wildcard rtl/*.sv)
endif
export FLOW_RTL

FLOW_STAGE := flow/stage.sh
FLOW_OPENROAD := openroad -no_init -exit
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/stage.sh
FLOW_SDC := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

.PHONY: flow-synth flow-floorplan flow-macro-place flow-pdn flow-tapcell flow-scan-swap \
        flow-global-place flow-detail-place flow-reports flow-cts-trial flow-check flow-check-global flow-cases flow-ci flow-place flow-clean \
        flow-scan-stitch flow-check-scan flow-scan-cases flow-cts flow-cts-reports flow-global-route flow-detail-route \
        flow-eco flow-final flow-gds flow-check-clocks flow-clock-cases

flow-synth:
	@$(FLOW_STAGE) synth $(FLOW_BUILD)/synth.v $(FLOW_RTL) flow/synth.tcl flow/settings.tcl flow/stage.sh \
	  -- yosys -c flow/synth.tcl

flow-floorplan: flow-synth
	@$(FLOW_STAGE) floorplan $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	  -- $(FLOW_OPENROAD) flow/floorplan.tcl

flow-macro-place: flow-floorplan
	@$(FLOW_STAGE) macro_place $(FLOW_BUILD)/macro_place.odb $(FLOW_BUILD)/floorplan.odb flow/macro_place.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	  -- $(FLOW_OPENROAD) flow/macro_place.tcl

flow-pdn: flow-macro-place
	@$(FLOW_STAGE) pdn $(FLOW_BUILD)/pdn.odb $(FLOW_BUILD)/macro_place.odb flow/pdn.tcl flow/power_grid.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	  -- $(FLOW_OPENROAD) flow/pdn.tcl

flow-tapcell: flow-pdn
	@$(FLOW_STAGE) tapcell $(FLOW_BUILD)/tapcell.odb $(FLOW_BUILD)/pdn.odb flow/tapcell.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	  -- $(FLOW_OPENROAD) flow/tapcell.tcl

flow-scan-swap: flow-tapcell
	@$(FLOW_STAGE) scan_swap $(FLOW_BUILD)/scan_swap.odb $(FLOW_BUILD)/tapcell.odb flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	  -- $(FLOW_OPENROAD) flow/scan_swap.tcl

flow-global-place: flow-scan-swap
	@$(FLOW_STAGE) global_place $(FLOW_BUILD)/global_place.odb $(FLOW_BUILD)/scan_swap.odb flow/global_place.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	  -- $(FLOW_OPENROAD) flow/global_place.tcl

flow-detail-place: flow-global-place
	@$(FLOW_STAGE) detail_place $(FLOW_BUILD)/detail_place.odb $(FLOW_BUILD)/global_place.odb flow/detail_place.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	  -- $(FLOW_OPENROAD) flow/detail_place.tcl

flow-reports: flow-detail-place
	@$(FLOW_STAGE) report_full_span $(FLOW_BUILD)/reports/place_full_span.summary.txt $(FLOW_BUILD)/detail_place.odb flow/report_timing.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	  -- env FLOW_MODE=full_span $(FLOW_OPENROAD) flow/report_timing.tcl
	@$(FLOW_STAGE) report_flow $(FLOW_BUILD)/reports/place_flow.summary.txt $(FLOW_BUILD)/detail_place.odb flow/report_timing.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	  -- env FLOW_MODE=flow $(FLOW_OPENROAD) flow/report_timing.tcl

# The clock-tree trial works on a copy in memory and feeds nothing downstream.
flow-cts-trial: flow-detail-place
	@$(FLOW_STAGE) cts_trial $(FLOW_BUILD)/reports/cts_trial.txt $(FLOW_BUILD)/detail_place.odb flow/cts_trial.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	  -- $(FLOW_OPENROAD) flow/cts_trial.tcl

# Floorplan and scan targets, after detailed placement and, in CI, after global placement
flow-check: flow-detail-place
	FLOW_DB=$(FLOW_BUILD)/detail_place.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl

flow-check-global: flow-global-place
	FLOW_DB=$(FLOW_BUILD)/global_place.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# Bad inputs that the flow's stop conditions and the floorplan check must refuse
flow-cases: flow-global-place
	@set -e; for case in tests/cases/floorplan_unmatched.sdc tests/cases/floorplan_unconstrained.sdc \
	    tests/cases/floorplan_overlap.def tests/cases/floorplan_open_supply.tcl; do \
	  FLOW_CASE=$$case $(FLOW_OPENROAD) flow/gate_case.tcl > $(FLOW_BUILD)/logs/case_$$(basename $$case).log 2>&1 \
	    || { echo "flow-cases: $$case was accepted"; exit 1; }; \
	  echo "flow-cases: $$case refused"; \
	done
	@if FLOW_DB=$(FLOW_BUILD)/global_place.odb FLOW_DEF_UPDATE=tests/cases/floorplan_turned_macro.def \
	    $(FLOW_OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/case_turned_macro.log 2>&1; then \
	  echo "flow-cases: turned macro passed the floorplan check"; exit 1; fi
	@grep -q '^FAIL macro_orientation' $(FLOW_BUILD)/logs/case_turned_macro.log
	@grep -q '^FAIL pin_sides' $(FLOW_BUILD)/logs/case_turned_macro.log
	@echo "flow-cases: tests/cases/floorplan_turned_macro.def refused"
	@if FLOW_DB=$(FLOW_BUILD)/global_place.odb FLOW_SETTINGS=tests/cases/floorplan_m8_settings.tcl \
	    $(FLOW_OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/case_m8_settings.log 2>&1; then \
	  echo "flow-cases: M8 settings passed the floorplan check"; exit 1; fi
	@grep -q '^FAIL settings:routing_layers' $(FLOW_BUILD)/logs/case_m8_settings.log
	@echo "flow-cases: tests/cases/floorplan_m8_settings.tcl refused"
	@for case in slvt_swap:slvt_share sparse:utilization; do \
	  edit=tests/cases/floorplan_$${case%:*}.tcl; item=$${case#*:}; \
	  if FLOW_DB=$(FLOW_BUILD)/global_place.odb FLOW_DB_EDIT=$$edit $(FLOW_OPENROAD) scripts/check_floorplan.tcl \
	      > $(FLOW_BUILD)/logs/case_$${case%:*}.log 2>&1; then \
	    echo "flow-cases: $$edit passed the floorplan check"; exit 1; fi; \
	  grep -q "^FAIL $$item " $(FLOW_BUILD)/logs/case_$${case%:*}.log || { echo "flow-cases: $$edit failed for another reason"; exit 1; }; \
	  echo "flow-cases: $$edit refused"; \
	done

flow-place: flow-reports flow-check

flow-ci: flow-check-global flow-cases

# Stages after placement
flow-scan-stitch: flow-detail-place
	@$(FLOW_STAGE) scan_stitch $(FLOW_BUILD)/scan_stitch.odb $(FLOW_BUILD)/detail_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	  -- $(FLOW_OPENROAD) flow/scan_stitch.tcl

# Chains traced from each scan_in to its scan_out, and the bad inputs that the trace must refuse
flow-check-scan: flow-scan-stitch
	FLOW_DB=$(FLOW_BUILD)/scan_stitch.odb $(FLOW_OPENROAD) scripts/check_scan_chains.tcl

flow-scan-cases: flow-scan-stitch
	@set -e; for case in tests/cases/scan_chain_first_stage.tcl tests/cases/scan_chain_unbalanced.tcl; do \
	  if FLOW_DB=$(FLOW_BUILD)/scan_stitch.odb FLOW_DB_EDIT=$$case $(FLOW_OPENROAD) scripts/check_scan_chains.tcl \
	      > $(FLOW_BUILD)/logs/case_$$(basename $$case .tcl).log 2>&1; then \
	    echo "flow-scan-cases: $$case passed the chain check"; exit 1; fi; \
	  grep -q '^FAIL' $(FLOW_BUILD)/logs/case_$$(basename $$case .tcl).log; \
	  echo "flow-scan-cases: $$case refused"; \
	done

flow-cts: flow-scan-stitch
	@$(FLOW_STAGE) cts $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/scan_stitch.odb flow/cts.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	  -- $(FLOW_OPENROAD) flow/cts.tcl

FLOW_CTS_VIEWS := full_span:slow full_span:fast alt_rate:slow alt_rate:fast scan_shift:slow scan_shift:fast

flow-cts-reports: flow-cts
	@set -e; for view in $(FLOW_CTS_VIEWS); do \
	  mode=$${view%:*}; corner=$${view#*:}; \
	  $(FLOW_STAGE) report_cts_$${mode}_$$corner $(FLOW_BUILD)/reports/clocks_cts_$${mode}_$$corner.txt $(FLOW_BUILD)/cts.odb \
	    flow/report_clocks.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	    -- env FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_STAGE_DB=cts $(FLOW_OPENROAD) flow/report_clocks.tcl; \
	done

flow-global-route: flow-cts
	@$(FLOW_STAGE) global_route $(FLOW_BUILD)/global_route.odb $(FLOW_BUILD)/cts.odb flow/global_route.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	  -- $(FLOW_OPENROAD) flow/global_route.tcl

flow-detail-route: flow-global-route
	@$(FLOW_STAGE) detail_route $(FLOW_BUILD)/detail_route.odb $(FLOW_BUILD)/global_route.odb flow/detail_route.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	  -- $(FLOW_OPENROAD) flow/detail_route.tcl

# Timing ECO on the routed database, with extracted parasitics
# Leaf drivers over the leaf slew limit are upsized first. The swaps are
# then found with extracted parasitics and applied in a session of their own.
flow-eco: flow-detail-route
	@$(FLOW_STAGE) eco_leaf $(FLOW_BUILD)/clock_leaf.odb $(FLOW_BUILD)/detail_route.odb flow/eco_leaf.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	  -- $(FLOW_OPENROAD) flow/eco_leaf.tcl
	@$(FLOW_STAGE) eco $(FLOW_BUILD)/eco_swaps.txt $(FLOW_BUILD)/clock_leaf.odb flow/eco_lead.tcl flow/eco.tcl flow/eco.sh scripts/lib_views/icg_open.py $(FLOW_COMMON) $(FLOW_SDC) \
	  -- flow/eco.sh "$(FLOW_OPENROAD)"
	@$(FLOW_STAGE) eco_apply $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/clock_leaf.odb $(FLOW_BUILD)/eco_swaps.txt flow/eco_apply.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	  -- $(FLOW_OPENROAD) flow/eco_apply.tcl

flow-final: flow-eco
	@$(FLOW_STAGE) final $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/eco.odb flow/final.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	  -- $(FLOW_OPENROAD) flow/final.tcl

FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)

flow-gds: flow-final
	@$(FLOW_STAGE) gds $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def flow/gds.py flow/stage.sh \
	  -- $(FLOW_PYTHON) flow/gds.py

flow-clean:
	rm -rf $(FLOW_BUILD)

# Clock-tree targets on the routed database, every functional mode and corner
FLOW_TREE_VIEWS := full_span:slow full_span:fast alt_rate:slow alt_rate:fast full_span:typical alt_rate:typical
FLOW_MODE_DIFFERENCE_PS := $(shell sed -n 's/^set clock_mode_difference_ps //p' flow/settings.tcl)

flow-check-clocks: flow-final
	@failed=0; for view in $(FLOW_TREE_VIEWS); do \
	  mode=$${view%:*}; corner=$${view#*:}; log=$(FLOW_BUILD)/logs/check_clocks_$${mode}_$$corner.log; \
	  FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_STAGE_DB=final FLOW_CLOCK_LIMITS=1 \
	    $(FLOW_OPENROAD) flow/report_clocks.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL) ' $$log || { echo "flow-check-clocks: $$log has no verdict"; failed=1; }; \
	done; \
	python3 scripts/check_mode_arrivals.py $(FLOW_BUILD)/reports/clocks_final_full_span_slow.txt \
	  $(FLOW_BUILD)/reports/clocks_final_alt_rate_slow.txt $(FLOW_MODE_DIFFERENCE_PS) || failed=1; \
	if [ $$failed = 1 ]; then echo "flow-check-clocks: FAIL"; exit 1; fi; echo "flow-check-clocks: PASS"

# Bad input that the tree check must refuse
flow-clock-cases: flow-final
	@if FLOW_MODE=full_span FLOW_CORNER=slow FLOW_STAGE_DB=final FLOW_CLOCK_LIMITS=1 \
	    FLOW_DB_EDIT=tests/cases/clock_tree_late_flop.tcl $(FLOW_OPENROAD) flow/report_clocks.tcl \
	    > $(FLOW_BUILD)/logs/case_clock_tree_late_flop.log 2>&1; then \
	  echo "flow-clock-cases: tests/cases/clock_tree_late_flop.tcl passed the tree check"; exit 1; fi
	@grep -q '^FAIL full_span slow skew' $(FLOW_BUILD)/logs/case_clock_tree_late_flop.log \
	  || { echo "flow-clock-cases: tests/cases/clock_tree_late_flop.tcl failed for another reason"; exit 1; }
	@echo "flow-clock-cases: tests/cases/clock_tree_late_flop.tcl refused"
	@if FLOW_MODE=full_span FLOW_CORNER=typical FLOW_STAGE_DB=final FLOW_CLOCK_LIMITS=1 \
	    FLOW_DB_EDIT=tests/cases/clock_slew_tight_limit.tcl $(FLOW_OPENROAD) flow/report_clocks.tcl \
	    > $(FLOW_BUILD)/logs/case_clock_slew_tight_limit.log 2>&1; then \
	  echo "flow-clock-cases: tests/cases/clock_slew_tight_limit.tcl passed the tree check"; exit 1; fi
	@grep -q '^FAIL full_span typical clock-pin slew' $(FLOW_BUILD)/logs/case_clock_slew_tight_limit.log \
	  || { echo "flow-clock-cases: tests/cases/clock_slew_tight_limit.tcl failed for another reason"; exit 1; }
	@echo "flow-clock-cases: tests/cases/clock_slew_tight_limit.tcl refused"
	@if python3 scripts/check_mode_arrivals.py $(FLOW_BUILD)/reports/clocks_final_full_span_slow.txt \
	    $(FLOW_BUILD)/reports/clocks_final_alt_rate_fast.txt $(FLOW_MODE_DIFFERENCE_PS); then \
	  echo "flow-clock-cases: the slow and fast means passed the mode check"; exit 1; fi
	@echo "flow-clock-cases: the slow and fast means refused by the mode check"
