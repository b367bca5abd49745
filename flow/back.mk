# Routing, finishing, GDS, hand-off views and ECO of phb_buffer, included by the top Makefile
# after flow/flow.mk

BACK_OPENROAD := openroad -exit -no_init -threads 8
BACK_VIEWS := $(FLOW_DIR)/views_out
BACK_ECO := $(FLOW_DIR)/eco

.PHONY: route final gds views eco

route: $(FLOW_DIR)/6_route.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
views: $(BACK_VIEWS)/phb_buffer.gds
eco: $(BACK_ECO)/patched.gds $(BACK_ECO)/route.png

# Stamps
$(FLOW_DIR)/route.sha: flow_force $(FLOW_DIR)/5_cts.odb
	@$(FLOW_STAMP) $@ -- $(FLOW_DIR)/5_cts.odb flow/route.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/views.sha \
	    constraints/phb_buffer_func.sdc

$(FLOW_DIR)/finish.sha: flow_force $(FLOW_DIR)/6_route.odb
	@$(FLOW_STAMP) $@ -- $(FLOW_DIR)/6_route.odb flow/finish.tcl $(FLOW_SETTINGS)

$(FLOW_DIR)/gds.sha: flow_force $(FLOW_DIR)/final.def
	@$(FLOW_STAMP) $@ -- $(FLOW_DIR)/final.def flow/gds.py $(FLOW_DIR)/views.sha

$(FLOW_DIR)/views_out.sha: flow_force $(BACK_ECO)/patched.odb
	@$(FLOW_STAMP) $@ -- $(BACK_ECO)/patched.odb flow/views.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/views.sha \
	    constraints/phb_buffer_func.sdc constraints/phb_buffer_shift.sdc

$(FLOW_DIR)/eco.sha: flow_force $(FLOW_DIR)/final.odb
	@$(FLOW_STAMP) $@ -- $(FLOW_DIR)/final.odb flow/eco.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/views.sha \
	    constraints/phb_buffer_func.sdc

$(FLOW_DIR)/eco_shift.sha: flow_force $(BACK_ECO)/repaired.odb
	@$(FLOW_STAMP) $@ -- $(BACK_ECO)/repaired.odb flow/eco_shift.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/views.sha \
	    constraints/phb_buffer_shift.sdc

$(FLOW_DIR)/eco_route.sha: flow_force $(BACK_ECO)/shift.odb
	@$(FLOW_STAMP) $@ -- $(BACK_ECO)/shift.odb flow/eco_route.tcl flow/clock_layers.tcl flow/npc_spacing.tcl flow/npc_pairs.py \
	    $(FLOW_SETTINGS) $(FLOW_DIR)/views.sha constraints/phb_buffer_func.sdc

$(FLOW_DIR)/eco_patch.sha: flow_force $(BACK_ECO)/final.odb
	@$(FLOW_STAMP) $@ -- $(BACK_ECO)/final.odb flow/eco_patch_round.sh flow/eco_patch.tcl flow/clock_layers.tcl flow/clock_trunk.tcl \
	    flow/npc_spacing.tcl flow/npc_pairs.py $(FLOW_SETTINGS) $(FLOW_DIR)/views.sha constraints/phb_buffer_func.sdc constraints/phb_buffer_shift.sdc

$(BACK_ECO)/route_picture.sha: flow_force $(BACK_ECO)/patched.odb
	@$(FLOW_STAMP) $@ -- $(BACK_ECO)/patched.odb flow/route_picture.tcl $(FLOW_SETTINGS)

$(BACK_ECO)/gds.sha: flow_force $(BACK_ECO)/patched.def
	@$(FLOW_STAMP) $@ -- $(BACK_ECO)/patched.def flow/gds.py $(FLOW_DIR)/views.sha

# Stages
$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/route.sha
	$(BACK_OPENROAD) -log $(FLOW_DIR)/route.log flow/route.tcl > /dev/null

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/finish.sha
	$(BACK_OPENROAD) -log $(FLOW_DIR)/finish.log flow/finish.tcl > /dev/null

$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb ;


$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.sha
	$(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/final.def $@ > $(FLOW_DIR)/gds.log

# The corners come first, since each mode reads both SPEFs, and the GDS is copied last, so it
# stands for the whole set.
$(BACK_VIEWS)/phb_buffer.gds: $(FLOW_DIR)/views_out.sha $(BACK_ECO)/patched.gds
	for corner in ff ss; do \
	    VIEW_CORNER=$$corner $(FLOW_OPENROAD) -log $(FLOW_DIR)/views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done
	for mode in func shift; do \
	    VIEW_MODE=$$mode $(FLOW_OPENROAD) -log $(FLOW_DIR)/views_$$mode.log flow/views.tcl > /dev/null || exit 1; \
	done
	cp $(BACK_ECO)/patched.gds $@

$(BACK_ECO)/repaired.odb: $(FLOW_DIR)/eco.sha
	$(BACK_OPENROAD) -log $(FLOW_DIR)/eco.log flow/eco.tcl > /dev/null

$(BACK_ECO)/shift.odb: $(FLOW_DIR)/eco_shift.sha
	SHIFT_STEP=clock $(BACK_OPENROAD) -log $(FLOW_DIR)/eco_shift_clock.log flow/eco_shift.tcl > /dev/null
	SHIFT_STEP=hold SHIFT_CORNER=ff $(BACK_OPENROAD) -log $(FLOW_DIR)/eco_shift_ff.log flow/eco_shift.tcl > /dev/null
	SHIFT_STEP=hold SHIFT_CORNER=ss $(BACK_OPENROAD) -log $(FLOW_DIR)/eco_shift_ss.log flow/eco_shift.tcl > /dev/null

$(BACK_ECO)/final.odb: $(FLOW_DIR)/eco_route.sha
	$(BACK_OPENROAD) -log $(FLOW_DIR)/eco_route.log flow/eco_route.tcl > /dev/null

# The last repair runs in five rounds (HCLK skew stages, functional, shift-mode hold at ff, then
# at ss, functional), each reading its parasitics from a session of its own, and each run again
# with the net of a pin that its detailed route found without access point
$(BACK_ECO)/patched.odb: $(FLOW_DIR)/eco_patch.sha
	for round in 0 1 2 3 4; do \
	    FLOW_OUT=$(FLOW_DIR) flow/eco_patch_round.sh $$round $(BACK_OPENROAD) || exit 1; \
	done

$(BACK_ECO)/patched.def: $(BACK_ECO)/patched.odb ;

$(BACK_ECO)/route.png: $(BACK_ECO)/route_picture.sha
	QT_QPA_PLATFORM=offscreen $(BACK_OPENROAD) -gui flow/route_picture.tcl > $(BACK_ECO)/route_picture.log 2>&1

$(BACK_ECO)/patched.gds: $(BACK_ECO)/gds.sha
	$(PYTHON_EXE) flow/gds.py $(BACK_ECO)/patched.def $@ > $(BACK_ECO)/gds.log
