# Release 2.0: the four-lane derivative for DDR5-6400 channels. Its rtl is release 1.1's (the
# frozen rtl with the lost-irq patch) with the derivative's own patch, in a copy under the build
# folder. It runs the whole flow in a folder of its own, in a second make, with the outline
# and pins of release 1.3's abstract.
DERIV_NAME := 6400
DERIV_DIR = $(BUILD)/$(DERIV_NAME)
DERIV_SRC = $(DERIV_DIR)/src
DERIV_FLOW = $(DERIV_DIR)/flow
DERIV_VIEWS = $(DERIV_DIR)/views
DERIV_RTL = $(addprefix $(DERIV_SRC)/,$(RTL_FILES))
DERIV_PATCHES := $(sort $(wildcard eco/lost-irq/*.patch)) derivative/$(DERIV_NAME)/rtl.patch
DERIV_CONFIG := signoff/$(TOP)_$(DERIV_NAME).toml
DERIV_OUTLINE := views/eco2/$(TOP).lef

.PHONY: derivative-src derivative-synth derivative-place derivative derivative-function
.PHONY: derivative-checks derivative-signoff derivative-handoff derivative-ci-parent check-dropin
.PHONY: check-lanes congestion-map slack-histograms

# patched copies of rtl/ and tb/
derivative-src: $(DERIV_SRC)/applied
$(eval $(call digest,derivative_src,$(RTL_FILES) $(wildcard rtl/macro/*.sv tb/*.sv tb/models/*.sv) $(DERIV_PATCHES)))
$(DERIV_SRC)/applied: $(call digest_of,derivative_src)
	rm -rf $(DERIV_SRC)
	mkdir -p $(DERIV_SRC)
	cp -r rtl tb $(DERIV_SRC)/
	for patch in $(DERIV_PATCHES); do patch -s -p1 -d $(DERIV_SRC) < $$patch || exit 1; done
	cp $< $@

DERIV_MAKE = $(MAKE) --no-print-directory ECO_LEVEL=1 DERIV_LEVEL=1 FLOW_DIR=$(DERIV_FLOW) \
	RTL_FILES="$(DERIV_RTL)" VIEWS_DIR=$(DERIV_VIEWS) CHECKS_DIR=$(DERIV_DIR)/checks \
	HANDOFF_DIR=$(DERIV_DIR)/handoff FLOORPLAN_SCRIPT=floorplan_outline \
	FLOORPLAN_INPUTS=$(DERIV_OUTLINE) FLOW_OUTLINE_LEF=$(DERIV_OUTLINE) \
	FINAL_INPUT=$(DERIV_FLOW)/5_4_eco.odb

# After detailed routing the derivative recovers leakage with release 1.3's rules and its own
# band, then repairs what violations are left, before fill.
DERIV_LEAKAGE_SETTINGS := derivative/$(DERIV_NAME)/leakage.tcl
ifdef DERIV_LEVEL
export LEAKAGE_SETTINGS := $(DERIV_LEAKAGE_SETTINGS)
LEAKAGE_STAGE_INPUT ?= $(FLOW_DIR)/5_2_drt.odb
$(eval $(call stage,5_3_leakage,eco_leakage,$(LEAKAGE_STAGE_INPUT),$(BACKEND_LOAD) $(DERIV_LEAKAGE_SETTINGS) eco/leakage/settings.tcl $(FLOW_VIEW_TIMING)))
$(eval $(call stage,5_4_eco,eco_repair,$(FLOW_DIR)/5_3_leakage.odb,$(BACKEND_LOAD) $(FLOW_ROUTED_REPAIR) $(FLOW_VIEW_TIMING)))
endif

derivative-synth: derivative-src
	$(DERIV_MAKE) synth

derivative-place: derivative-src
	$(DERIV_MAKE) place

derivative: derivative-src
	$(DERIV_MAKE) final gds views

# ci: lock, design, bench and mutants of the derivative's configuration
derivative-function: derivative-src
	signoff run $(DERIV_CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/signoff/derivative_function

# any target of the flow in the derivative's folder, such as DERIV_TARGETS="cts route"
.PHONY: derivative-make
derivative-make: derivative-src
	$(DERIV_MAKE) $(DERIV_TARGETS)

# A drop-in keeps release 1.3's outline, pins with their layers and shapes, supply straps and
# upper-layer obstructions, so that a parent takes it by swapping views.
check-dropin: $(DERIV_VIEWS)/$(TOP).lef
	tclsh scripts/check_dropin.tcl $(DERIV_OUTLINE) $(DERIV_VIEWS)/$(TOP).lef

# Lane k stands under its return slice, quarter k of the lane band, in order west to east.
LANES_DEF ?= $(DERIV_FLOW)/3_3_detail_place.def
check-lanes: $(LANES_DEF)
	tclsh scripts/check_lanes.tcl $(LANES_DEF)

# Routed wire fill of each signal layer by tile, with the lane quarters, the channels beside the
# straddling retry macros R2 and R7, the ingress band and the west column read out. It reports
# figures and judges none.
CONGESTION_DIR = $(DERIV_DIR)/checks/congestion
congestion-map: $(DERIV_FLOW)/6_final.def flow/scripts/congestion_map.py
	@mkdir -p $(CONGESTION_DIR)
	CONGESTION_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(MACRO_LEFS)" CONGESTION_DEF=$< \
	  CONGESTION_OUTPUT=$(CONGESTION_DIR)/map.png CONGESTION_REPORT=$(CONGESTION_DIR)/report.txt \
	  CONGESTION_CHANNELS="2 7" klayout -zz -r flow/scripts/congestion_map.py > $(CONGESTION_DIR)/map.log 2>&1 \
	  || { tail -5 $(CONGESTION_DIR)/map.log; exit 1; }
	@cat $(CONGESTION_DIR)/report.txt

# Setup slack by endpoint and by cell before and after leakage recovery, so that the wall it
# builds at its band shows
HISTOGRAM_DIR = $(DERIV_DIR)/checks/histogram
HISTOGRAM_STAGES := 5_2_drt 5_3_leakage
slack-histograms: $(HISTOGRAM_STAGES:%=$(DERIV_FLOW)/%.odb)
	@mkdir -p $(HISTOGRAM_DIR)
	@for stage in $(HISTOGRAM_STAGES); do \
	  FLOW_INPUT=$(DERIV_FLOW)/$$stage.odb SLACK_HISTOGRAM=$(HISTOGRAM_DIR)/$$stage.txt \
	  $(RUN_LAYOUT_CHECK) $(HISTOGRAM_DIR)/$$stage.log scripts/slack_histogram.tcl > /dev/null \
	  || { grep -h '^slack_histogram\|^Error' $(HISTOGRAM_DIR)/$$stage.log; exit 1; }; \
	  echo "$$stage:"; cat $(HISTOGRAM_DIR)/$$stage.txt; \
	done

# own checks, view checks, parent check and drop-in check on release 2.0
derivative-checks: derivative
	$(DERIV_MAKE) check-gating check-vt CHECK_DEF=$(DERIV_FLOW)/6_final.def
	$(DERIV_MAKE) check-scan SCAN_INPUT=$(DERIV_FLOW)/6_final.odb SCAN_DIR=$(DERIV_DIR)/checks/scan_final
	$(DERIV_MAKE) check-xprop check-idle-power check-leakage
	$(DERIV_MAKE) check-lef check-liberty check-netlist check-spef check-sdc check-parent
	$(MAKE) --no-print-directory check-dropin check-lanes congestion-map slack-histograms
	$(MAKE) --no-print-directory bench-6400-arrival check-late-copy check-late-copy-hold

derivative-signoff: derivative-checks
	$(RUN_SIGNOFF) $(DERIV_CONFIG) -j $(JOBS)

derivative-handoff:
	$(DERIV_MAKE) handoff

ifndef ECO_LEVEL
handoff: derivative-handoff
endif

# ci: the parent check of the committed views of release 2.0
derivative-ci-parent:
	$(MAKE) --no-print-directory check-parent PARENT_VIEWS=views/$(DERIV_NAME) PARENT_NETLIST=none \
	  PARENT_DIR=$(BUILD)/checks/parent_ci_$(DERIV_NAME)

# the derivative's routed layout picture in doc/, at 0.2 um a pixel
doc/routed_6400.png: $(DERIV_FLOW)/6_final.odb $(FLOW_SCRIPTS)/picture.py
	PICTURE_DEF=$(DERIV_FLOW)/6_final.def PICTURE_OUTPUT=$@ \
	$(PICTURE) > $(DERIV_FLOW)/logs/picture_routed.log 2>&1 || { tail -20 $(DERIV_FLOW)/logs/picture_routed.log; exit 1; }

# the routed wire fill map in doc/
doc/congestion_6400.png: congestion-map
	cp $(CONGESTION_DIR)/map.png $@
