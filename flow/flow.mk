DESIGN_TOP ?= bracer_ecc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= build/flow
FLOW_LOGS = $(FLOW_DIR)/logs
FLOW_REPORTS = $(FLOW_DIR)/reports
WITHDRAWN_MACROS := fakeram7_64x256
comma := ,

include tools/tools.mk

# rtl, packages first
RTL_FILES ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

# kit views at the slow corner, lvt first
NLDM = $(PLATFORM_DIR)/lib/NLDM
FLOW_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
FLOW_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# the macro list comes from the installed kit
-include $(FLOW_DIR)/macros.mk
$(FLOW_DIR)/macros.mk: scripts/macro_list.tcl $(RTL_FILES)
	@mkdir -p $(dir $@)
	tclsh scripts/macro_list.tcl $(PLATFORM_DIR) $@ $(WITHDRAWN_MACROS) -- $(RTL_FILES)

# Synthesis maps to lvt and slvt. Barred are the kit's congestion-prone cells, rvt (left to
# leakage recovery in layout), flops without a scan twin, latches, scan flops (swapped in after
# the floorplan) and clock gates other than those of the rtl.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*

FLOW_SDC := flow/sdc/bracer_ecc_func.sdc
LAYOUT_SDC := flow/sdc/bracer_ecc_layout.sdc
SHIFT_SDC := flow/sdc/bracer_ecc_shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff

export DESIGN_TOP PLATFORM_DIR FLOW_DIR FLOW_REPORTS FLOW_TECH_LEF FLOW_CELL_LEFS FLOW_CELL_LIBS
export MACRO_NAMES MACRO_LEFS MACRO_LIBS FLOW_SDC LAYOUT_SDC SHIFT_SDC SIGNOFF_SDC_DIR
export FLOW_WITHDRAWN_MACROS := $(WITHDRAWN_MACROS)

.PHONY: synth floorplan place picture ci-flow floorplan-check ci-equiv

# Stages are redone when the content of their inputs changes, not their dates. Each stage
# depends on a digest of its inputs that is rewritten only when a checksum differs.
FLOW_DIGESTS = $(FLOW_DIR)/digests
digest_of = $(FLOW_DIGESTS)/$(1).sha256
define digest
$(FLOW_DIGESTS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
.PHONY: FORCE
FORCE:

# synthesis
SYNTH_NETLIST = $(FLOW_DIR)/synth.v
synth: $(SYNTH_NETLIST)
$(FLOW_DIR)/rtl.f: $(call digest_of,rtl)
	@mkdir -p $(dir $@)
	printf '%s\n' $(abspath $(RTL_FILES)) > $@
$(eval $(call digest,rtl,$(RTL_FILES)))
$(eval $(call digest,synth,$(FLOW_DIR)/rtl.f $(RTL_FILES) $(FLOW_DIR)/macros.mk $(FLOW_SDC) flow/flow.mk $(SYNTH_SCRIPTS) tools/tools.mk))
$(SYNTH_NETLIST): $(call digest_of,synth)
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_DIR)/stages
	$(RUN_SYNTH) > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -30 $(FLOW_LOGS)/1_synth.log; exit 1; }
	tclsh scripts/check_macros.tcl $(WITHDRAWN_MACROS) -- $@

# layout stages, each from the database of the one before
FLOW_SCRIPTS := flow/scripts
LAYOUT_COMMON := $(FLOW_SCRIPTS)/load.tcl flow/settings.tcl $(FLOW_SDC) $(LAYOUT_SDC)
define stage
$$(eval $$(call digest,$(1),$(FLOW_SCRIPTS)/$(2).tcl $(3) $(LAYOUT_COMMON) $(4)))
$(FLOW_DIR)/$(1).odb: $$(call digest_of,$(1))
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	FLOW_STAGE=$(1) FLOW_INPUT=$(3) $$(RUN_LAYOUT) $(FLOW_SCRIPTS)/$(2).tcl
endef
# The floorplan sizes the outline from the synthesized area, or takes outline and pins from a
# released abstract where FLOORPLAN_SCRIPT is floorplan_outline (FLOW_OUTLINE_LEF)
FLOORPLAN_SCRIPT ?= floorplan
FLOORPLAN_INPUTS ?= $(FLOW_SCRIPTS)/pins.tcl
$(eval $(call stage,2_1_floorplan,$(FLOORPLAN_SCRIPT),$(SYNTH_NETLIST),$(FLOORPLAN_INPUTS)))
$(eval $(call stage,2_2_macros,macros,$(FLOW_DIR)/2_1_floorplan.odb))
$(eval $(call stage,2_3_taps,taps,$(FLOW_DIR)/2_2_macros.odb))
# The power grid follows the taps, or a stage between them where a flow adds one (PDN_INPUT)
PDN_INPUT ?= $(FLOW_DIR)/2_3_taps.odb
$(eval $(call stage,2_4_pdn,pdn,$(PDN_INPUT)))
$(eval $(call stage,2_5_scan_swap,scan_swap,$(FLOW_DIR)/2_4_pdn.odb))
$(eval $(call stage,3_1_global_place,global_place,$(FLOW_DIR)/2_5_scan_swap.odb))
$(eval $(call stage,3_2_scan_stitch,scan_stitch,$(FLOW_DIR)/3_1_global_place.odb,$(FLOW_SCRIPTS)/scan_lib.tcl))
$(eval $(call stage,3_3_detail_place,detail_place,$(FLOW_DIR)/3_2_scan_stitch.odb))


floorplan: $(FLOW_DIR)/2_5_scan_swap.odb
place: $(FLOW_DIR)/3_3_detail_place.odb picture

# pictures drawn by KLayout from the DEF, without the power grid unless PICTURE_VIEW is grid
PICTURE = PICTURE_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(MACRO_LEFS)" klayout -zz -r $(FLOW_SCRIPTS)/picture.py

picture: $(FLOW_DIR)/placed.png
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/3_3_detail_place.odb $(FLOW_SCRIPTS)/picture.py
	PICTURE_DEF=$(FLOW_DIR)/3_3_detail_place.def PICTURE_OUTPUT=$@ PICTURE_RESOLUTION=0.1 \
	$(PICTURE) > $(FLOW_LOGS)/picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/picture.log; exit 1; }

# the small pictures in doc/, at 0.2 um a pixel
doc/placed.png: $(FLOW_DIR)/3_3_detail_place.odb $(FLOW_SCRIPTS)/picture.py
	PICTURE_DEF=$(FLOW_DIR)/3_3_detail_place.def PICTURE_OUTPUT=$@ \
	$(PICTURE) > $(FLOW_LOGS)/picture_small.log 2>&1 || { tail -20 $(FLOW_LOGS)/picture_small.log; exit 1; }

doc/routed.png: $(FLOW_DIR)/6_final.odb $(FLOW_SCRIPTS)/picture.py
	PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_OUTPUT=$@ \
	$(PICTURE) > $(FLOW_LOGS)/picture_routed.log 2>&1 || { tail -20 $(FLOW_LOGS)/picture_routed.log; exit 1; }

# the M7 to M9 grid and the bump pads
doc/grid.png: $(FLOW_DIR)/6_final.odb $(FLOW_SCRIPTS)/picture.py
	PICTURE_VIEW=grid PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_OUTPUT=$@ \
	$(PICTURE) > $(FLOW_LOGS)/picture_grid.log 2>&1 || { tail -20 $(FLOW_LOGS)/picture_grid.log; exit 1; }

# ci: the flow through placement, held to each mode's constraints, with no withdrawn macro
PLACED = $(FLOW_DIR)/3_3_detail_place.odb
PLACED_DEF = $(FLOW_DIR)/3_3_detail_place.def
$(PLACED_DEF): $(PLACED) ;
ci-flow: $(PLACED)
	@for mode in func shift; do \
	  CHECK_SDC=flow/sdc/bracer_ecc_$$mode.sdc FLOW_INPUT=$(PLACED) \
	  $(RUN_LAYOUT_CHECK) $(FLOW_LOGS)/check_$$mode.log scripts/check_placed.tcl > /dev/null \
	  || { grep -h 'check_placed\|Error' $(FLOW_LOGS)/check_$$mode.log; exit 1; }; \
	  if grep -E $(LAYOUT_FAULT_LINES) $(FLOW_LOGS)/check_$$mode.log; then \
	    echo "ci-flow: the $$mode constraints leave endpoints open or match nothing"; exit 1; fi; \
	  grep -h 'check_placed:' $(FLOW_LOGS)/check_$$mode.log; \
	done
	tclsh scripts/check_macros.tcl $(WITHDRAWN_MACROS) -- $(SYNTH_NETLIST) $(wildcard $(FLOW_DIR)/[23]_*.odb $(FLOW_DIR)/[23]_*.def)

# the placed design and the flow's settings against the floorplan and scan targets
floorplan-check: $(PLACED)
	@FLOW_INPUT=$(PLACED) $(RUN_LAYOUT_CHECK) $(FLOW_LOGS)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	  || { grep -h 'check_floorplan\|Error' $(FLOW_LOGS)/check_floorplan.log; exit 1; }
	@grep -h 'check_floorplan: PASS' $(FLOW_LOGS)/check_floorplan.log

# equivalence of the placed, scan-stitched netlist with the rtl
ci-equiv: $(PLACED) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(FLOW_DIR)/stages $(EQUIV_DIR)/in/stages
	$(EQUIV_REF) > $(EQUIV_DIR)/reference.log 2>&1
	$(EQUIV_NETLIST) > /dev/null
	$(EQUIV_JOB)
	$(RUN_EQUIV)

include flow/backend.mk
