# Release 3.1: the four-lane block with mclk at 0.9 ns, for DDR5-7200 channels. Its rtl is
# release 2.0's patched copy with the patches of derivative/7200 on top, and its bench takes the
# later-change run of eco/later-change. Its constraints are those of flow/sdc/7200. It runs the
# spare flow, spare groups and decap fill included, in a folder of its own.
GRADE_NAME := 7200
GRADE_DIR ?= $(BUILD)/$(GRADE_NAME)
GRADE_SRC = $(GRADE_DIR)/src
GRADE_FLOW = $(GRADE_DIR)/flow
GRADE_VIEWS = $(GRADE_DIR)/views
GRADE_RTL = $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
GRADE_RTL_PATCHES ?= derivative/7200/ports.patch derivative/7200/later_change.patch
GRADE_BENCH_PATCHES := $(wildcard eco/later-change/tb.patch)
GRADE_PATCHES = $(DERIV_PATCHES) $(GRADE_RTL_PATCHES) $(GRADE_BENCH_PATCHES)
GRADE_CONFIG := signoff/$(TOP)_$(GRADE_NAME).toml
GRADE_SDC_DIR := flow/sdc/$(GRADE_NAME)
GRADE_SPARE_SETTINGS ?= derivative/$(GRADE_NAME)/spares.tcl
GRADE_LEAKAGE_SETTINGS ?= derivative/$(GRADE_NAME)/leakage.tcl
# the grade's own bound on standard-cell leakage at ss, spares included
GRADE_LEAKAGE_SS_MAX_MW := 0.60

.PHONY: grade-src grade-synth grade-place grade grade-make grade-function grade-checks
.PHONY: grade-signoff grade-handoff grade-ci-parent

# patched copies of rtl/ and tb/, with the digest of their inputs in the grade's own folder, so
# that folders built with other patches stand side by side
grade-src: $(GRADE_SRC)/applied
GRADE_SRC_INPUTS = $(RTL_FILES) $(wildcard rtl/macro/*.sv tb/*.sv tb/models/*.sv) $(GRADE_PATCHES)
$(GRADE_DIR)/src.sha256: $(GRADE_SRC_INPUTS) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(GRADE_SRC_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(GRADE_SRC)/applied: $(GRADE_DIR)/src.sha256
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	cp $< $@

# Synthesis prices the leakage of the faster flavours here. Without a price it mapped 14,006
# cells to SLVT at 0.9 ns and placement kept 1,926 of them (2.7% of the instances); with 0.2 it
# kept 576 (0.8%) and the worst placed path was 6 ps better.
GRADE_LEAK_PRICE := 0.2

# Layout places no SLVT cell of its own. With the flavour free, placement repair took the
# port-register trial from 1,157 SLVT cells in synthesis to 1,759 (2.4%) at +43.0 ps; without
# it, 91 remained at +36.9 ps.
GRADE_LAYOUT_DONT_USE := *_ASAP7_75t_SL

# The memories take their clock four buffers below the root, not two. With two, the tree put
# the retry and history memories about 200 ps ahead of the registers that drive their
# addresses, and the port-register layout ended detailed routing at -24.5 ps with the flavour
# barred; with four it ended at +23.3 ps and 59 SLVT cells.
GRADE_MACRO_TAP_DEPTH := 4

# m5 straps twice as dense as release 2.1's. At 5.4 um the strips between the history memory
# columns kept only one m5 pair, so their rails ran up to 5 um to it, and two tree buffers at
# the end of such a rail read 2.00% of VSS drop.
GRADE_M5_STRAP_PITCH := 2.7

GRADE_MAKE = $(MAKE) --no-print-directory ECO_LEVEL=1 DERIV_LEVEL=1 SPARE_LEVEL=1 FLOW_DIR=$(GRADE_FLOW) \
	SYNTH_LEAK_PRICE=$(GRADE_LEAK_PRICE) FLOW_LAYOUT_DONT_USE="$(GRADE_LAYOUT_DONT_USE)" \
	FLOW_MACRO_TAP_DEPTH=$(GRADE_MACRO_TAP_DEPTH) FLOW_M5_STRAP_PITCH=$(GRADE_M5_STRAP_PITCH) \
	RTL_FILES="$(GRADE_RTL)" VIEWS_DIR=$(GRADE_VIEWS) CHECKS_DIR=$(GRADE_DIR)/checks \
	HANDOFF_DIR=$(GRADE_DIR)/handoff FLOORPLAN_SCRIPT=floorplan_outline \
	FLOORPLAN_INPUTS=$(DERIV_OUTLINE) FLOW_OUTLINE_LEF=$(DERIV_OUTLINE) \
	FLOW_SDC=$(GRADE_SDC_DIR)/$(TOP)_func.sdc LAYOUT_SDC=$(GRADE_SDC_DIR)/$(TOP)_layout.sdc \
	SHIFT_SDC=$(GRADE_SDC_DIR)/$(TOP)_shift.sdc PARENT_SDC_DIR=flow/parent/$(GRADE_NAME) \
	SPARE_SETTINGS_FILE=$(GRADE_SPARE_SETTINGS) \
	PDN_INPUT=$(GRADE_FLOW)/2_3_spares.odb FINAL_INPUT=$(GRADE_FLOW)/5_4_eco.odb FINAL_SCRIPT=final_decap \
	DERIV_LEAKAGE_SETTINGS=$(GRADE_LEAKAGE_SETTINGS) LEAKAGE_STAGE_INPUT=$(GRADE_FLOW)/5_2_repair.odb

grade-synth: grade-src
	$(GRADE_MAKE) synth

grade-place: grade-src
	$(GRADE_MAKE) place

grade: grade-src
	$(GRADE_MAKE) final gds views

# any target of the flow in the grade's folder, such as GRADE_TARGETS="cts route"
grade-make: grade-src
	$(GRADE_MAKE) $(GRADE_TARGETS)

# ci: lock, design and bench of the grade's configuration
grade-function: grade-src
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/grade_function

# The trial at placement: worst setup at the slow corner with every port group, the stages of
# the worst paths, the threshold voltage mix and a leakage estimate, in each mode, before the
# clock tree is built
TRIAL_DIR = $(GRADE_DIR)/checks/trial
.PHONY: grade-trial
grade-trial: grade-place
	@mkdir -p $(TRIAL_DIR)
	@for mode in func shift; do \
	  CHECK_SDC=$(GRADE_SDC_DIR)/$(TOP)_$$mode.sdc FLOW_INPUT=$(GRADE_FLOW)/3_3_detail_place.odb \
	  TRIAL_REPORT=$(TRIAL_DIR)/$$mode.txt $(RUN_LAYOUT_CHECK) $(TRIAL_DIR)/$$mode.log scripts/placement_trial.tcl \
	  > /dev/null 2>&1 || { grep -h 'placement_trial\|Error' $(TRIAL_DIR)/$$mode.log; exit 1; }; \
	  cat $(TRIAL_DIR)/$$mode.txt; \
	done

# Every spare type within reach of every core site outside the macros, and each hclk type within
# reach of every hclk register on the layout's hclk net, on the placed and the final layout
.PHONY: grade-check-spares
grade-check-spares: $(GRADE_FLOW)/3_3_detail_place.def $(GRADE_FLOW)/6_final.def
	tclsh scripts/check_spares.tcl -hclk_registers $(GRADE_FLOW)/reports/hclk_registers.txt flow/settings.tcl \
	  $(GRADE_SPARE_SETTINGS) $^ $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(MACRO_LEFS)

# own checks, view checks, parent check, drop-in, lanes and spares on release 3.1
grade-checks: grade
	$(GRADE_MAKE) check-gating check-vt CHECK_DEF=$(GRADE_FLOW)/6_final.def
	$(GRADE_MAKE) check-scan SCAN_INPUT=$(GRADE_FLOW)/6_final.odb SCAN_DIR=$(GRADE_DIR)/checks/scan_final
	$(GRADE_MAKE) check-xprop check-idle-power check-leakage LEAKAGE_SS_MAX_MW=$(GRADE_LEAKAGE_SS_MAX_MW)
	$(GRADE_MAKE) check-lef check-liberty check-netlist check-spef check-sdc check-parent
	$(MAKE) --no-print-directory DERIV_NAME=$(GRADE_NAME) HISTOGRAM_STAGES="5_2_repair 5_3_leakage" \
	  check-dropin check-lanes congestion-map slack-histograms
	$(MAKE) --no-print-directory grade-check-spares grade-trial grade-arrival grade-rate grade-bench-1ns
	$(MAKE) --no-print-directory grade-ports-bench grade-ports-mutants grade-late-copy grade-late-copy-hold
	$(MAKE) --no-print-directory grade-later-bench

# the later-change run on release 3.1's rtl, and on that rtl without its mend
.PHONY: grade-later-bench
grade-later-bench: grade-src
	$(call later_change_bench,$(GRADE_DIR)/checks/later_change,$(GRADE_SRC),derivative/$(GRADE_NAME)/later_change.patch,+lanes=4 +period_ns=$(GRADE_PERIOD_NS))

grade-signoff: grade-checks
	$(RUN_SIGNOFF) $(GRADE_CONFIG) -j $(JOBS)

grade-handoff:
	$(GRADE_MAKE) handoff

ifndef ECO_LEVEL
handoff: grade-handoff
endif

# ci: the parent check of the committed views of release 3.1, timed at 0.9 ns
grade-ci-parent:
	$(MAKE) --no-print-directory check-parent PARENT_VIEWS=views/$(GRADE_NAME) PARENT_NETLIST=none \
	  PARENT_SDC_DIR=flow/parent/$(GRADE_NAME) PARENT_DIR=$(BUILD)/checks/parent_ci_$(GRADE_NAME)

# the routed layout picture of release 3.1 in doc/, with the spare groups drawn
doc/routed_7200.png: $(GRADE_FLOW)/6_final.odb $(FLOW_SCRIPTS)/picture.py
	PICTURE_DEF=$(GRADE_FLOW)/6_final.def PICTURE_OUTPUT=$@ PICTURE_MARK=spare_g \
	$(PICTURE) > $(GRADE_FLOW)/logs/picture_routed.log 2>&1 || { tail -20 $(GRADE_FLOW)/logs/picture_routed.log; exit 1; }
