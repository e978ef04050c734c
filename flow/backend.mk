# Clock tree, routing, fill, the GDS and the hand-off views. Hold is repaired at the fast
# corner, so the stages read the kit's fast Liberty beside the slow one.
FLOW_FAST_LIBS := $(subst _SS_,_FF_,$(FLOW_CELL_LIBS))
export FLOW_FAST_LIBS

BACKEND_LOAD := $(FLOW_SCRIPTS)/load_corners.tcl
$(eval $(call stage,4_1_cts,cts,$(FLOW_DIR)/3_3_detail_place.odb,$(BACKEND_LOAD)))
$(eval $(call stage,5_1_grt,grt,$(FLOW_DIR)/4_1_cts.odb,$(BACKEND_LOAD)))
$(eval $(call stage,5_2_drt,drt,$(FLOW_DIR)/5_1_grt.odb,$(BACKEND_LOAD) $(FLOW_ROUTED_REPAIR)))
# fill and the final reports, on the routed database or on a later stage's where a flow adds one
FINAL_INPUT ?= $(FLOW_DIR)/5_2_drt.odb
FINAL_SCRIPT ?= final
$(eval $(call stage,6_final,$(FINAL_SCRIPT),$(FINAL_INPUT),$(BACKEND_LOAD)))

BACKEND_STAGES := 4_1_cts 5_1_grt 5_2_drt 6_final
$(BACKEND_STAGES:%=$(FLOW_DIR)/%.def): $(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

.PHONY: cts route final gds views
cts: $(FLOW_DIR)/4_1_cts.odb
route: $(FLOW_DIR)/5_2_drt.odb
final: $(FLOW_DIR)/6_final.odb

# GDS: the routed DEF merged with the kit's cell layouts by KLayout
FINAL_GDS = $(FLOW_DIR)/6_final.gds
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(FINAL_GDS)
$(eval $(call digest,gds,$(FLOW_DIR)/6_final.def $(FLOW_SCRIPTS)/gds.py))
$(FINAL_GDS): $(call digest_of,gds)
	GDS_DEF=$(FLOW_DIR)/6_final.def GDS_OUTPUT=$@ GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	GDS_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(MACRO_LEFS)" GDS_CELLS="$(CELL_GDS)" \
	GDS_BLACK_BOXES="$(MACRO_NAMES)" klayout -zz -r $(FLOW_SCRIPTS)/gds.py > $(FLOW_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }

# hand-off views, each corner's Liberty and each mode's constraints in a session of its own
VIEWS_DIR = build/views
VIEW_MODES := func shift
VIEW_LIBS := ss ff shift_ss shift_ff
VIEWS = $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .lef .v .spef $(VIEW_MODES:%=_%.sdc) $(VIEW_LIBS:%=_%.lib))
views: $(VIEWS)
$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(FINAL_GDS)
	@mkdir -p $(dir $@)
	cp $< $@
$(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP).spef &: \
		$(FLOW_DIR)/6_final.odb $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/abstract_lef.tcl flow/settings.tcl
	@mkdir -p $(dir $@) $(FLOW_LOGS)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_KIND=physical FLOW_INPUT=$< \
	  $(RUN_LAYOUT_CHECK) $(FLOW_LOGS)/views_physical.log $(FLOW_SCRIPTS)/views.tcl > /dev/null
$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: $(FLOW_DIR)/6_final.odb $(FLOW_SCRIPTS)/views.tcl flow/settings.tcl $(FLOW_SDC) $(SHIFT_SDC)
	@mkdir -p $(dir $@) $(FLOW_LOGS)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_KIND=$* FLOW_INPUT=$< \
	  $(RUN_LAYOUT_CHECK) $(FLOW_LOGS)/views_$*.log $(FLOW_SCRIPTS)/views.tcl > /dev/null
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(FLOW_DIR)/6_final.odb $(FLOW_SCRIPTS)/views.tcl flow/settings.tcl $(FLOW_SDC) $(SHIFT_SDC) $(FLOW_VIEW_TIMING)
	@mkdir -p $(dir $@) $(FLOW_LOGS)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_KIND=$* FLOW_INPUT=$< \
	  $(RUN_LAYOUT_CHECK) $(FLOW_LOGS)/views_$*.log $(FLOW_SCRIPTS)/views.tcl > /dev/null
