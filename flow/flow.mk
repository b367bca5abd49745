# Synthesis, floorplan and placement of phb_buffer, included by the top Makefile

LINES ?= 48
FLOW_DIR := build/flow
FLOW_OPENROAD := openroad -exit -no_init -threads 4
FLOW_STAMP := flow/stamp.sh
FLOW_SETTINGS := flow/settings.tcl
FLOW_RTL = $(shell jq -r '.files[]' design.json)
FLOW_VIEW_MARK := $(FLOW_DIR)/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef

.PHONY: synth floorplan global-place place stitch cts flow_force

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/2_pdn.odb
global-place: $(FLOW_DIR)/3_1_global.odb
place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/place.png
stitch: $(FLOW_DIR)/4_scan.odb
cts: $(FLOW_DIR)/5_cts.odb

flow_force:

# Stamps
# Each stage depends on a stamp that changes only when its inputs' content does.
$(FLOW_DIR)/views.sha: flow_force
	@$(FLOW_STAMP) $@ -- flow/sram_views.tcl $(FLOW_SETTINGS)

$(FLOW_DIR)/synth.sha: flow_force $(FLOW_DIR)/views.sha
	@$(FLOW_STAMP) $@ LINES=$(LINES) -- design.json $(FLOW_RTL) flow/synth.tcl flow/abc.script $(FLOW_SETTINGS) $(FLOW_DIR)/views.sha

$(FLOW_DIR)/floorplan.sha: flow_force $(FLOW_DIR)/views.sha $(FLOW_DIR)/synth.v
	@$(FLOW_STAMP) $@ -- $(FLOW_DIR)/synth.v flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/views.sha

$(FLOW_DIR)/scan.sha: flow_force $(FLOW_DIR)/1_floorplan.odb
	@$(FLOW_STAMP) $@ -- $(FLOW_DIR)/1_floorplan.odb flow/scan_replace.tcl $(FLOW_SETTINGS)

$(FLOW_DIR)/pdn.sha: flow_force $(FLOW_DIR)/1_scan.odb
	@$(FLOW_STAMP) $@ -- $(FLOW_DIR)/1_scan.odb flow/pdn.tcl $(FLOW_SETTINGS)

$(FLOW_DIR)/global.sha: flow_force $(FLOW_DIR)/views.sha $(FLOW_DIR)/2_pdn.odb
	@$(FLOW_STAMP) $@ -- $(FLOW_DIR)/2_pdn.odb flow/place_global.tcl flow/sram_pin_drivers.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/views.sha constraints/phb_buffer_func.sdc

$(FLOW_DIR)/place.sha: flow_force $(FLOW_DIR)/views.sha $(FLOW_DIR)/3_1_global.odb
	@$(FLOW_STAMP) $@ -- $(FLOW_DIR)/3_1_global.odb flow/place.tcl flow/spare_cells.tcl flow/spare_kit.tcl flow/scan_enable_tree.tcl $(FLOW_SETTINGS) \
	    $(FLOW_DIR)/views.sha constraints/phb_buffer_func.sdc

$(FLOW_DIR)/stitch.sha: flow_force $(FLOW_DIR)/3_place.odb
	@$(FLOW_STAMP) $@ -- $(FLOW_DIR)/3_place.odb flow/scan_stitch.tcl $(FLOW_SETTINGS)

$(FLOW_DIR)/cts.sha: flow_force $(FLOW_DIR)/4_scan.odb
	@$(FLOW_STAMP) $@ -- $(FLOW_DIR)/4_scan.odb flow/cts.tcl flow/clock_trunk.tcl $(FLOW_SETTINGS) \
	    $(FLOW_DIR)/views.sha constraints/phb_buffer_func.sdc

$(FLOW_DIR)/picture.sha: flow_force $(FLOW_DIR)/3_place.odb
	@$(FLOW_STAMP) $@ -- $(FLOW_DIR)/3_place.odb flow/picture.tcl $(FLOW_SETTINGS)

# Stages
$(FLOW_VIEW_MARK): $(FLOW_DIR)/views.sha
	tclsh flow/sram_views.tcl

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.sha $(FLOW_VIEW_MARK)
	RTL_FILES="$(FLOW_RTL)" LINES=$(LINES) yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl
	@cat $(FLOW_DIR)/synth_stats.txt | grep -E 'cells$$|Chip area|Without'

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.sha
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl > /dev/null

$(FLOW_DIR)/1_scan.odb: $(FLOW_DIR)/scan.sha
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/scan.log flow/scan_replace.tcl > /dev/null

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/pdn.sha
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/pdn.log flow/pdn.tcl > /dev/null

# A constraint that names nothing is only a warning in OpenSTA, so the log is searched for one.
$(FLOW_DIR)/3_1_global.odb: $(FLOW_DIR)/global.sha
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/global.log flow/place_global.tcl > /dev/null
	@! grep -E '^\[WARNING STA-[0-9]+\].*(not found|matched nothing)' $(FLOW_DIR)/global.log

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.sha
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/place.log flow/place.tcl > /dev/null
	@! grep -E '^\[WARNING STA-[0-9]+\].*(not found|matched nothing)' $(FLOW_DIR)/place.log

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/stitch.sha
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/scan_stitch.log flow/scan_stitch.tcl > /dev/null

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/cts.sha
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/cts.log flow/cts.tcl > /dev/null

$(FLOW_DIR)/place.png: $(FLOW_DIR)/picture.sha
	QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) -gui flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
