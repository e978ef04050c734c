# Release 1.4: a change queued after a lookup's acceptance kept out of the lookup's copy, as an
# ECO on release 1.3's routed database. The rtl and testbench of release 1.3 take the patches
# of eco/later-change on top of those of eco/lost-irq, in a copy under the build folder.
ECO3_NAME := later-change
ECO3_PATCHES := $(sort $(wildcard eco/lost-irq/*.patch)) $(sort $(wildcard eco/$(ECO3_NAME)/*.patch))
ECO3_DIR = $(BUILD)/eco/$(ECO3_NAME)
ECO3_SRC = $(ECO3_DIR)/src
ECO3_FLOW = $(ECO3_DIR)/flow
ECO3_VIEWS = $(ECO3_DIR)/views
ECO3_RTL = $(addprefix $(ECO3_SRC)/,$(RTL_FILES))
ECO3_DB = $(ECO3_FLOW)/6_final.odb
ECO3_SYNTH = $(ECO3_FLOW)/synth.v
ECO3_CONFIG := signoff/$(TOP)_eco3.toml

.PHONY: eco-later-src eco-later-synth eco-later eco-later-checks eco-later-signoff eco-later-handoff
.PHONY: eco-later-function eco-later-ci-parent eco-later-margins eco-later-check-netlist eco-later-bench

# patched copies of rtl/ and tb/
eco-later-src: $(ECO3_SRC)/applied
ECO3_SRC_INPUTS = $(RTL_FILES) $(wildcard rtl/macro/*.sv tb/*.sv tb/models/*.sv) $(ECO3_PATCHES)
$(ECO3_DIR)/src.sha256: $(ECO3_SRC_INPUTS) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO3_SRC_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO3_SRC)/applied: $(ECO3_DIR)/src.sha256
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC) < $$patch || exit 1; done
	cp $< $@

# The second make works in the ECO's flow folder and never remakes its database, which only
# the first make writes.
ECO3_MAKE = $(MAKE) --no-print-directory ECO_LEVEL=1 FLOW_DIR=$(ECO3_FLOW) RTL_FILES="$(ECO3_RTL)" \
	VIEWS_DIR=$(ECO3_VIEWS) CHECKS_DIR=$(ECO3_DIR)/checks HANDOFF_DIR=$(ECO3_DIR)/handoff \
	-o $(ECO3_FLOW)/digests/6_final.sha256

# synthesis of the patched rtl, the equivalence reference and sign-off's synthesis netlist
eco-later-synth: $(ECO3_SRC)/applied
	$(ECO3_MAKE) synth

# the ECO script on release 1.3's routed database, made by the first make only
ifndef ECO_LEVEL
$(eval $(call digest,eco_later_layout,$(ECO2_DB) $(FLOW_SCRIPTS)/eco_later_change.tcl $(BACKEND_LOAD) $(LAYOUT_COMMON)))
$(ECO3_DB): $(call digest_of,eco_later_layout)
	@mkdir -p $(ECO3_FLOW)/logs $(ECO3_FLOW)/reports
	FLOW_DIR=$(ECO3_FLOW) FLOW_REPORTS=$(ECO3_FLOW)/reports FLOW_STAGE=6_final FLOW_INPUT=$(ECO2_DB) \
	  $(RUN_LAYOUT_CHECK) $(ECO3_FLOW)/logs/6_final.log $(FLOW_SCRIPTS)/eco_later_change.tcl > /dev/null \
	  || { grep -h 'eco:\|Error' $(ECO3_FLOW)/logs/6_final.log | tail -20; exit 1; }
	@grep -h '^eco:' $(ECO3_FLOW)/logs/6_final.log | grep -v ' at '
	@grep -h '^eco: setup' $(ECO3_FLOW)/logs/6_final.log
endif

# the GDS and the hand-off views of release 1.4
eco-later: eco-later-synth $(ECO3_DB)
	$(ECO3_MAKE) gds views

# own checks, view checks and parent check on release 1.4, its port margins against release
# 1.3's, and its netlist against the patched rtl
eco-later-checks: eco-later $(ECO2_LEAKAGE_REFERENCE)
	$(ECO3_MAKE) check-gating check-vt CHECK_DEF=$(ECO3_FLOW)/6_final.def
	$(ECO3_MAKE) check-scan SCAN_INPUT=$(ECO3_DB) SCAN_DIR=$(ECO3_DIR)/checks/scan_final
	$(ECO3_MAKE) check-xprop check-idle-power
	$(ECO3_MAKE) check-leakage LEAKAGE_REFERENCE=$(ECO2_LEAKAGE_REFERENCE)
	$(ECO3_MAKE) check-lef check-liberty check-spef check-sdc check-parent
	$(MAKE) --no-print-directory eco-later-margins
	$(ECO3_MAKE) eco-later-check-netlist
	$(MAKE) --no-print-directory eco-later-bench

# The ECO touches no port path and no clock cell, so every port group keeps its release 1.3
# margin in both modes, or the floor where that is smaller, within 1 ps for the rerouted nets'
# coupling. Release 1.3's margin tables are made in its check folder when they are missing.
ECO3_MARGIN_REFERENCE = $(ECO2_DIR)/checks/views/liberty/margins_ss.txt
$(ECO3_MARGIN_REFERENCE):
	$(ECO2_MAKE) check-liberty

eco-later-margins: $(ECO3_MARGIN_REFERENCE)
	tclsh scripts/check_margins.tcl $(ECO2_DIR)/checks/views/liberty $(ECO3_DIR)/checks/views/liberty $(PORT_MARGIN_FLOOR) 1

# The ECO's netlist keeps release 1.3's structure around its new cells, so it is proved equal to
# the patched rtl in two steps: the synthesized netlist against the rtl along the synthesis
# steps, then the final netlist against the synthesized one.
ECO3_EQUIV = $(ECO3_DIR)/checks/views/equiv
eco-later-check-netlist:
	rm -rf $(ECO3_EQUIV)
	mkdir -p $(ECO3_EQUIV)/synth/in $(ECO3_EQUIV)/final/in
	cp -r $(FLOW_DIR)/stages $(ECO3_EQUIV)/synth/in/stages
	$(MAKE) --no-print-directory EQUIV_DIR=$(ECO3_EQUIV)/synth eco-equiv-synth
	$(MAKE) --no-print-directory EQUIV_DIR=$(ECO3_EQUIV)/final EQUIV_INPUT=$(FINAL_ODB) eco-equiv-final
	@echo "eco-later-check-netlist: PASS, the final netlist equals the synthesized one, which equals the rtl"

# The later-change run in folder $(1), on the rtl of source folder $(2) with its bench, and on a
# copy of that rtl without the mend of patch $(3), with the plusargs $(4). It must pass on the
# mended rtl, and then fail on the copy with an error of the bench.
define later_change_bench
	rm -rf $(1)
	mkdir -p $(1)/unmended
	cp -r $(2)/rtl $(1)/unmended/
	patch -R -s -p1 -d $(1)/unmended < $(3)
	$(BENCH_BUILD) -Mdir $(1)/unmended/obj $(addprefix $(1)/unmended/,$(RTL_FILES)) $(2)/tb/bracer_tb_pkg.sv \
	  $(2)/tb/bracer_ecc_tb.sv > $(1)/unmended.log 2>&1 || { grep -A4 '%Error' $(1)/unmended.log | head -20; exit 1; }
	$(BENCH_BUILD) -Mdir $(1)/mended $(addprefix $(2)/,$(RTL_FILES)) $(2)/tb/bracer_tb_pkg.sv \
	  $(2)/tb/bracer_ecc_tb.sv > $(1)/mended.log 2>&1 || { grep -A4 '%Error' $(1)/mended.log | head -20; exit 1; }
	@timeout 300 $(1)/mended/bench +test=later_change $(4) < /dev/null > $(1)/mended_run.log 2>&1; code=$$?; \
	if [ $$code -ne 0 ] || ! $(call BENCH_PASSED,$(1)/mended_run.log); then \
	  echo "later-change run on the mended rtl: FAIL, $$($(call BENCH_FIRST_ERROR,$(1)/mended_run.log) || tail -1 $(1)/mended_run.log)"; exit 1; fi; \
	echo "later-change run on the mended rtl: PASS"
	@timeout 300 $(1)/unmended/obj/bench +test=later_change $(4) < /dev/null > $(1)/unmended_run.log 2>&1; \
	if $(call BENCH_PASSED,$(1)/unmended_run.log) || ! grep -qx 'BENCH FAIL' $(1)/unmended_run.log \
	  || ! grep -q '^ERROR' $(1)/unmended_run.log; then \
	  echo "later-change run without the mend: FAIL, it does not fail with an error of the bench"; exit 1; fi; \
	echo "later-change run without the mend: fails as it must, $$($(call BENCH_FIRST_ERROR,$(1)/unmended_run.log))"
endef

# the later-change run on release 1.4's rtl, and on release 1.3's
eco-later-bench: eco-later-src
	$(call later_change_bench,$(ECO3_DIR)/checks/later_change,$(ECO3_SRC),eco/$(ECO3_NAME)/rtl.patch,)

eco-later-signoff: eco-later-checks
	$(RUN_SIGNOFF) $(ECO3_CONFIG) -j $(JOBS)

eco-later-handoff:
	$(ECO3_MAKE) handoff

ifndef ECO_LEVEL
handoff: eco-later-handoff
endif

# ci: lock, design and bench of the release 1.4 configuration, and the parent check of its
# committed views
eco-later-function: eco-later-src
	signoff run $(ECO3_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/eco3_function

eco-later-ci-parent:
	$(MAKE) --no-print-directory check-parent PARENT_VIEWS=views/eco3 PARENT_NETLIST=none \
	  PARENT_DIR=$(BUILD)/checks/parent_ci_eco3
