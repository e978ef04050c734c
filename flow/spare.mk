# Release 2.1: release 2.0's four-lane derivative laid out again with spare-cell groups and decap
# fill, in a folder of its own. The rtl is release 2.0's patched copy. The spare groups enter
# the netlist after the macros and taps are placed, since their grid follows them, and before the
# power grid and every cell of the design; the netlist written there is the one that sign-off
# compares as the synthesis netlist.
SPARE_NAME := 6400-spare
SPARE_DIR = $(BUILD)/$(SPARE_NAME)
SPARE_FLOW = $(SPARE_DIR)/flow
SPARE_VIEWS = $(SPARE_DIR)/views
SPARE_CONFIG := signoff/$(TOP)_6400_spare.toml
SPARE_SETTINGS_FILE := derivative/$(SPARE_NAME)/spares.tcl

SPARE_MAKE = $(MAKE) --no-print-directory ECO_LEVEL=1 DERIV_LEVEL=1 SPARE_LEVEL=1 FLOW_DIR=$(SPARE_FLOW) \
	RTL_FILES="$(DERIV_RTL)" VIEWS_DIR=$(SPARE_VIEWS) CHECKS_DIR=$(SPARE_DIR)/checks \
	HANDOFF_DIR=$(SPARE_DIR)/handoff FLOORPLAN_SCRIPT=floorplan_outline \
	FLOORPLAN_INPUTS=$(DERIV_OUTLINE) FLOW_OUTLINE_LEF=$(DERIV_OUTLINE) \
	PDN_INPUT=$(SPARE_FLOW)/2_3_spares.odb FINAL_INPUT=$(SPARE_FLOW)/5_4_eco.odb FINAL_SCRIPT=final_decap \
	DERIV_LEAKAGE_SETTINGS=derivative/$(SPARE_NAME)/leakage.tcl LEAKAGE_STAGE_INPUT=$(SPARE_FLOW)/5_2_repair.odb

.PHONY: spare-synth spare-place spare spare-make spare-function spare-checks spare-signoff
.PHONY: spare-handoff spare-ci-parent check-spares

# spare groups, placed and fixed after the taps
ifdef SPARE_LEVEL
export SPARE_SETTINGS := $(SPARE_SETTINGS_FILE)
$(eval $(call stage,2_3_spares,spares,$(FLOW_DIR)/2_3_taps.odb,$(SPARE_SETTINGS_FILE)))
$(FLOW_DIR)/2_3_spares.v: $(FLOW_DIR)/2_3_spares.odb ;

# Timing repair after the tree left a gate beside the buffer of an input port, so such a port
# gets a buffer of its own on the routed database.
$(eval $(call stage,5_2_ports,port_buffers,$(FLOW_DIR)/5_2_drt.odb,$(BACKEND_LOAD)))

# The routing stage's repair takes a gate's inputs as switching together, and left hold at the
# lookup inputs under its margin where sign-off times them one by one. The repair stage of
# release 2.0 therefore runs before leakage recovery too, since that stage starts only from a
# layout that meets hold.
$(eval $(call stage,5_2_repair,eco_repair,$(FLOW_DIR)/5_2_ports.odb,$(BACKEND_LOAD) $(FLOW_ROUTED_REPAIR) $(FLOW_VIEW_TIMING)))
endif

spare-synth: derivative-src
	$(SPARE_MAKE) synth

spare-place: derivative-src
	$(SPARE_MAKE) place

spare: derivative-src
	$(SPARE_MAKE) final gds views

# any target of the flow in the spare build's folder, such as SPARE_TARGETS="cts route"
spare-make: derivative-src
	$(SPARE_MAKE) $(SPARE_TARGETS)

# Every spare type within reach of every core site outside the macros and their halos, on the
# placed and on the final layout, and every spare with the same master and place in both
SPARES_PLACED = $(SPARE_FLOW)/3_3_detail_place.def
SPARES_FINAL = $(SPARE_FLOW)/6_final.def
check-spares: $(SPARES_PLACED) $(SPARES_FINAL)
	tclsh scripts/check_spares.tcl flow/settings.tcl $(SPARE_SETTINGS_FILE) $(SPARES_PLACED) $(SPARES_FINAL) \
	  $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(MACRO_LEFS)

# own checks, view checks, parent check, drop-in, lanes and spares on release 2.1
spare-checks: spare
	$(SPARE_MAKE) check-gating check-vt CHECK_DEF=$(SPARE_FLOW)/6_final.def
	$(SPARE_MAKE) check-scan SCAN_INPUT=$(SPARE_FLOW)/6_final.odb SCAN_DIR=$(SPARE_DIR)/checks/scan_final
	$(SPARE_MAKE) check-xprop check-idle-power check-leakage
	$(SPARE_MAKE) check-lef check-liberty check-netlist check-spef check-sdc check-parent
	$(MAKE) --no-print-directory DERIV_NAME=$(SPARE_NAME) HISTOGRAM_STAGES="5_2_repair 5_3_leakage" \
	  check-dropin check-lanes congestion-map slack-histograms
	$(MAKE) --no-print-directory check-spares bench-6400-rate

spare-signoff: spare-checks
	$(RUN_SIGNOFF) $(SPARE_CONFIG) -j $(JOBS)

spare-handoff:
	$(SPARE_MAKE) handoff

ifndef ECO_LEVEL
handoff: spare-handoff
endif

# ci: the parent check of the committed views of release 2.1
spare-ci-parent:
	$(MAKE) --no-print-directory check-parent PARENT_VIEWS=views/$(SPARE_NAME) PARENT_NETLIST=none \
	  PARENT_DIR=$(BUILD)/checks/parent_ci_$(SPARE_NAME)

# the routed layout picture of release 2.1 in doc/, with the spare groups drawn
doc/routed_6400_spare.png: $(SPARE_FLOW)/6_final.odb $(FLOW_SCRIPTS)/picture.py
	PICTURE_DEF=$(SPARE_FLOW)/6_final.def PICTURE_OUTPUT=$@ PICTURE_MARK=spare_g \
	$(PICTURE) > $(SPARE_FLOW)/logs/picture_routed.log 2>&1 || { tail -20 $(SPARE_FLOW)/logs/picture_routed.log; exit 1; }
