# Release 2.2: release 2.0's four-lane derivative laid out again with spare-cell groups and decap
# fill, in a folder of its own. The rtl is release 2.0's patched copy with the later-change patches
# of eco/later-change on top. The spare groups enter the netlist after the macros and taps are
# placed, since their grid follows them, and before the power grid and every cell of the design;
# the netlist written there is the one that sign-off compares as the synthesis netlist.
SPARE_NAME := 6400-spare
SPARE_DIR = $(BUILD)/$(SPARE_NAME)
SPARE_SRC = $(SPARE_DIR)/src
SPARE_RTL = $(addprefix $(SPARE_SRC)/,$(RTL_FILES))
SPARE_PATCHES = $(DERIV_PATCHES) $(sort $(wildcard eco/later-change/*.patch))
SPARE_FLOW = $(SPARE_DIR)/flow
SPARE_VIEWS = $(SPARE_DIR)/views
SPARE_CONFIG := signoff/$(TOP)_6400_spare.toml
SPARE_SETTINGS_FILE := derivative/$(SPARE_NAME)/spares.tcl

SPARE_MAKE = $(MAKE) --no-print-directory ECO_LEVEL=1 DERIV_LEVEL=1 SPARE_LEVEL=1 FLOW_DIR=$(SPARE_FLOW) \
	RTL_FILES="$(SPARE_RTL)" VIEWS_DIR=$(SPARE_VIEWS) CHECKS_DIR=$(SPARE_DIR)/checks \
	HANDOFF_DIR=$(SPARE_DIR)/handoff FLOORPLAN_SCRIPT=floorplan_outline \
	FLOORPLAN_INPUTS=$(DERIV_OUTLINE) FLOW_OUTLINE_LEF=$(DERIV_OUTLINE) \
	PDN_INPUT=$(SPARE_FLOW)/2_3_spares.odb FINAL_INPUT=$(SPARE_FLOW)/5_4_eco.odb FINAL_SCRIPT=final_decap \
	DERIV_LEAKAGE_SETTINGS=derivative/$(SPARE_NAME)/leakage.tcl LEAKAGE_STAGE_INPUT=$(SPARE_FLOW)/5_2_repair.odb

.PHONY: spare-src spare-synth spare-place spare spare-make spare-function spare-checks spare-signoff
.PHONY: spare-handoff spare-ci-parent check-spares spare-rate

# patched copies of rtl/ and tb/
spare-src: $(SPARE_SRC)/applied
SPARE_SRC_INPUTS = $(RTL_FILES) $(wildcard rtl/macro/*.sv tb/*.sv tb/models/*.sv) $(SPARE_PATCHES)
$(SPARE_DIR)/src.sha256: $(SPARE_SRC_INPUTS) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(SPARE_SRC_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(SPARE_SRC)/applied: $(SPARE_DIR)/src.sha256
	rm -rf $(SPARE_SRC)
	mkdir -p $(SPARE_SRC)
	cp -r rtl tb $(SPARE_SRC)/
	for patch in $(SPARE_PATCHES); do patch -s -p1 -d $(SPARE_SRC) < $$patch || exit 1; done
	cp $< $@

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

spare-synth: spare-src
	$(SPARE_MAKE) synth

spare-place: spare-src
	$(SPARE_MAKE) place

spare: spare-src
	$(SPARE_MAKE) final gds views

# ci: lock, design and bench of the release 2.2 configuration
spare-function: spare-src
	signoff run $(SPARE_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/spare_function

# any target of the flow in the spare build's folder, such as SPARE_TARGETS="cts route"
spare-make: spare-src
	$(SPARE_MAKE) $(SPARE_TARGETS)

# Every spare type within reach of every core site outside the macros and their halos, on the
# placed and on the final layout, and every spare with the same master and place in both
SPARES_PLACED = $(SPARE_FLOW)/3_3_detail_place.def
SPARES_FINAL = $(SPARE_FLOW)/6_final.def
check-spares: $(SPARES_PLACED) $(SPARES_FINAL)
	tclsh scripts/check_spares.tcl flow/settings.tcl $(SPARE_SETTINGS_FILE) $(SPARES_PLACED) $(SPARES_FINAL) \
	  $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(MACRO_LEFS)

# own checks, view checks, parent check, drop-in, lanes and spares on release 2.2
spare-checks: spare
	$(SPARE_MAKE) check-gating check-vt CHECK_DEF=$(SPARE_FLOW)/6_final.def
	$(SPARE_MAKE) check-scan SCAN_INPUT=$(SPARE_FLOW)/6_final.odb SCAN_DIR=$(SPARE_DIR)/checks/scan_final
	$(SPARE_MAKE) check-xprop check-idle-power check-leakage
	$(SPARE_MAKE) check-lef check-liberty check-netlist check-spef check-sdc check-parent
	$(MAKE) --no-print-directory DERIV_NAME=$(SPARE_NAME) HISTOGRAM_STAGES="5_2_repair 5_3_leakage" \
	  check-dropin check-lanes congestion-map slack-histograms
	$(MAKE) --no-print-directory check-spares spare-rate spare-later-bench

# the later-change run on release 2.2's rtl, and on that rtl without its mend
.PHONY: spare-later-bench
spare-later-bench: spare-src
	$(call later_change_bench,$(SPARE_DIR)/checks/later_change,$(SPARE_SRC),eco/later-change/rtl.patch,+lanes=4)

# the rate runs of release 2.0 on release 2.2's rtl
spare-rate: spare-src
	$(MAKE) --no-print-directory bench-6400-rate RATE_SRC=$(SPARE_SRC) RATE_RTL="$(SPARE_RTL)" \
	  RATE_DIR=$(SPARE_DIR)/rate RATE_CHECKS=$(SPARE_DIR)/checks/rate

spare-signoff: spare-checks
	$(RUN_SIGNOFF) $(SPARE_CONFIG) -j $(JOBS)

spare-handoff:
	$(SPARE_MAKE) handoff

ifndef ECO_LEVEL
handoff: spare-handoff
endif

# ci: the parent check of the committed views of release 2.2
spare-ci-parent:
	$(MAKE) --no-print-directory check-parent PARENT_VIEWS=views/$(SPARE_NAME) PARENT_NETLIST=none \
	  PARENT_DIR=$(BUILD)/checks/parent_ci_$(SPARE_NAME)

# the routed layout picture of release 2.2 in doc/, with the spare groups drawn
doc/routed_6400_spare.png: $(SPARE_FLOW)/6_final.odb $(FLOW_SCRIPTS)/picture.py
	PICTURE_DEF=$(SPARE_FLOW)/6_final.def PICTURE_OUTPUT=$@ PICTURE_MARK=spare_g \
	$(PICTURE) > $(SPARE_FLOW)/logs/picture_routed.log 2>&1 || { tail -20 $(SPARE_FLOW)/logs/picture_routed.log; exit 1; }
