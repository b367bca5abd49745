# phb_buffer build
SHELL := /bin/bash
.DEFAULT_GOAL := place

include flow/flow.mk
include flow/back.mk
-include model/model.mk

SIGNOFF_CONFIG := signoff/phb_buffer.toml
CHECK_THREADS ?= 4
CHECK_OPENROAD := openroad -exit -no_init -threads $(CHECK_THREADS)

.PHONY: stamps-check bench proofs early check-floorplan gating macro-slew macro-slew-routed four-state power-sources scan-shift clock-report utilization views-check ci signoff own-checks

# Each flow stage's content stamp against the repository files that its scripts read
stamps-check:
	python3 scripts/stamp_inputs.py
	tests/cases/stamps_bad.sh

# Bench, mutants and coverage through signoff
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out build/signoff/bench

# Induction proofs that stand beside the bench for mutants it cannot see at the ports
proofs:
	tests/cases/drop_clear_at_launch.sh
	tests/cases/prefetch_hit_valid_tag.sh

# Constraints and taps on the placed database, or with CHECK_PLACED on another one
# (continuous integration stops at global placement)
CHECK_PLACED ?= $(FLOW_DIR)/3_place.odb

early: $(CHECK_PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(CHECK_PLACED) -j 4

# Project checks
# Each check also runs once on a deliberately broken copy, which it must fail.
check-floorplan: $(CHECK_PLACED)
	FLOORPLAN_ODB=$(FLOW_DIR)/1_scan.odb PLACED_ODB=$(CHECK_PLACED) \
	    $(CHECK_OPENROAD) scripts/check_floorplan.tcl
	tests/cases/floorplan_bad.sh $(FLOW_DIR)/1_scan.odb $(CHECK_PLACED)

gating: $(CHECK_PLACED)
	GATING_ODB=$(CHECK_PLACED) $(CHECK_OPENROAD) scripts/clock_gating_share.tcl
	tests/cases/gating_bad.sh $(CHECK_PLACED)

macro-slew: $(FLOW_DIR)/3_place.odb
	MACRO_SLEW_ODB=$(FLOW_DIR)/3_place.odb $(CHECK_OPENROAD) scripts/macro_pin_slew.tcl
	tests/cases/macro_slew_bad.sh $(FLOW_DIR)/3_place.odb

four-state: $(FLOW_DIR)/synth.v
	scripts/four_state_reset.sh $(FLOW_DIR)/synth.v

power-sources: $(FLOW_DIR)/2_pdn.odb
	POWER_TOML=$(SIGNOFF_CONFIG) POWER_ODB=$(FLOW_DIR)/2_pdn.odb $(CHECK_OPENROAD) scripts/power_sources.tcl
	tests/cases/power_sources_bad.sh $(FLOW_DIR)/2_pdn.odb

# Continuous integration: bench and flow side by side
ci:
	scripts/ci.sh

# Layout checks of the project's own
# They read the database after the ECO round, with sign-off's extracted parasitics where a
# sign-off run has written them.
SIGNOFF_SPEF := build/signoff/phb_buffer/parasitics

scan-shift: $(BACK_ECO)/patched.odb
	scripts/scan_shift.sh $(BACK_ECO)/patched.odb $(FLOW_DIR)/scan_chains.txt

# The figure of record for the SRAM pin slew is the routed database with sign-off's ss
# extraction, while the placement run above guards the flow.
macro-slew-routed: $(BACK_ECO)/patched.odb
	MACRO_SLEW_ODB=$(BACK_ECO)/patched.odb MACRO_SLEW_SPEF=$(SIGNOFF_SPEF)/ss_100C_1v60.spef \
	    $(CHECK_OPENROAD) scripts/macro_pin_slew.tcl

clock-report: $(BACK_ECO)/patched.odb
	CLOCK_ODB=$(BACK_ECO)/patched.odb \
	    CLOCK_SPEF_SS=$(SIGNOFF_SPEF)/ss_100C_1v60.spef CLOCK_SPEF_FF=$(SIGNOFF_SPEF)/ff_n40C_1v95.spef \
	    $(CHECK_OPENROAD) scripts/clock_report.tcl
	tests/cases/clock_report_bad.sh $(BACK_ECO)/patched.odb

# Delay of each HCLK and PCLK stage at ss and ff, on the clock report's inputs, kept in
# build/clock_stages.rpt
# Clock rules kept through the global routes of the routing stage, the ECO reroute and the last
# repair's rounds
.PHONY: route-rules
route-rules: $(BACK_ECO)/patched.odb
	scripts/route_rules.sh $(FLOW_DIR)/route.log $(FLOW_DIR)/eco_route.log -- $(wildcard $(FLOW_DIR)/eco_patch_[0-4].log)
	tests/cases/route_rules_bad.sh

.PHONY: clock-stages
clock-stages: $(BACK_ECO)/patched.odb
	set -o pipefail; CLOCK_ODB=$(BACK_ECO)/patched.odb \
	    CLOCK_SPEF_SS=$(SIGNOFF_SPEF)/ss_100C_1v60.spef CLOCK_SPEF_FF=$(SIGNOFF_SPEF)/ff_n40C_1v95.spef \
	    $(CHECK_OPENROAD) scripts/clock_stages.tcl | tee build/clock_stages.rpt
	tests/cases/clock_stages_bad.sh $(BACK_ECO)/patched.odb

utilization: $(BACK_ECO)/patched.odb
	FLOORPLAN_ODB=$(FLOW_DIR)/1_scan.odb PLACED_ODB=$(FLOW_DIR)/3_place.odb FINAL_ODB=$(BACK_ECO)/patched.odb \
	    $(CHECK_OPENROAD) scripts/check_floorplan.tcl
	tests/cases/final_utilization_bad.sh $(FLOW_DIR)/1_scan.odb $(FLOW_DIR)/3_place.odb $(BACK_ECO)/patched.odb

# Hand-off views read back in OpenROAD and OpenSTA, and the model held to the flat timing
views-check: views
	tclsh scripts/read_views.tcl $(BACK_VIEWS) build/views_check
	tests/cases/views_bad.sh $(BACK_VIEWS)

# Full sign-off from a clean checkout: every stage to GDS and the ECO round, then the command
# and the project's own checks. Each part runs even when an earlier one fails, and the target
# fails if any did.
own-checks: stamps-check proofs check-floorplan gating macro-slew four-state power-sources scan-shift macro-slew-routed clock-report route-rules utilization views-check

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, the figures that the check 'record' holds to.
SIGNOFF_FLAGS ?=

signoff: eco views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status
