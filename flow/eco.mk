# Release 1.1: the lost-entries interrupt mended as an ECO on release 1.0's routed database.
# The frozen rtl and testbench stay as they are. Their patches in eco/lost-irq/ are applied to
# a copy under the build folder, which is synthesized for the equivalence check, and the ECO
# script edits a copy of the routed database.
ECO_NAME := lost-irq
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_DIR = $(BUILD)/eco/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_FLOW = $(ECO_DIR)/flow
ECO_VIEWS = $(ECO_DIR)/views
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_CONFIG := signoff/$(TOP)_eco1.toml
RELEASE_FLOW := $(BUILD)/flow

.PHONY: eco-src eco-synth eco eco-checks eco-signoff eco-handoff eco-function eco-bench-lanes4

# patched copies of rtl/ and tb/
eco-src: $(ECO_SRC)/applied
$(eval $(call digest,eco_src,$(RTL_FILES) $(wildcard rtl/macro/*.sv tb/*.sv tb/models/*.sv) $(ECO_PATCHES)))
$(ECO_SRC)/applied: $(call digest_of,eco_src)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cp $< $@

# The ECO's own build runs in a second make whose flow folder is the ECO's. Its database is
# never remade there from earlier stages, since the ECO has none. The second make takes the
# stage digest of the database as old rather than the database itself, so that the views and
# check netlists written from it are remade whenever the first make remakes it.
ECO_MAKE = $(MAKE) --no-print-directory ECO_LEVEL=1 FLOW_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" \
	VIEWS_DIR=$(ECO_VIEWS) CHECKS_DIR=$(ECO_DIR)/checks HANDOFF_DIR=$(ECO_DIR)/handoff \
	-o $(ECO_FLOW)/digests/6_final.sha256

# synthesis of the patched rtl, with the release's script and settings, for the equivalence checks
ECO_SYNTH = $(ECO_FLOW)/synth.v
eco-synth: $(ECO_SRC)/applied
	$(ECO_MAKE) synth

# the ECO script on release 1.0's routed database, made by the first make only
ECO_DB = $(ECO_FLOW)/6_final.odb
ifndef ECO_LEVEL
$(eval $(call digest,eco_layout,$(RELEASE_FLOW)/6_final.odb $(FLOW_SCRIPTS)/eco_lost_irq.tcl $(FLOW_SCRIPTS)/scan_lib.tcl $(BACKEND_LOAD) $(LAYOUT_COMMON)))
$(ECO_DB): $(call digest_of,eco_layout)
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	FLOW_DIR=$(ECO_FLOW) FLOW_REPORTS=$(ECO_FLOW)/reports FLOW_STAGE=6_final FLOW_INPUT=$(RELEASE_FLOW)/6_final.odb \
	  $(RUN_LAYOUT_CHECK) $(ECO_FLOW)/logs/6_final.log $(FLOW_SCRIPTS)/eco_lost_irq.tcl > /dev/null \
	  || { grep -h 'eco:\|Error' $(ECO_FLOW)/logs/6_final.log | tail -20; exit 1; }
	@grep -h '^eco:' $(ECO_FLOW)/logs/6_final.log
endif

# the GDS and the hand-off views of release 1.1
eco: eco-synth $(ECO_DB)
	$(ECO_MAKE) gds views

# the own checks on release 1.1: gating and vt shares and the scan shift through every chain of
# the ECO's database, the four-state check of the patched rtl, idle power, leakage and the view checks
eco-checks: eco
	$(ECO_MAKE) check-gating check-vt CHECK_DEF=$(ECO_FLOW)/6_final.def
	$(ECO_MAKE) check-scan SCAN_INPUT=$(ECO_DB) SCAN_DIR=$(ECO_DIR)/checks/scan_final
	$(ECO_MAKE) check-xprop check-idle-power check-leakage
	$(ECO_MAKE) check-lef check-liberty check-spef check-sdc check-parent
	$(ECO_MAKE) eco-check-netlist

# The ECO's netlist keeps release 1.0's structure around eleven new cells, so the synthesis
# steps of the patched rtl are no guide to it. It is proved equal to the patched rtl in two
# steps: the synthesized netlist against the rtl along the synthesis steps, then the final
# netlist against the synthesized one.
ECO_EQUIV = $(ECO_DIR)/checks/views/equiv
.PHONY: eco-check-netlist
eco-check-netlist:
	rm -rf $(ECO_EQUIV)
	mkdir -p $(ECO_EQUIV)/synth/in $(ECO_EQUIV)/final/in
	cp -r $(FLOW_DIR)/stages $(ECO_EQUIV)/synth/in/stages
	$(MAKE) --no-print-directory EQUIV_DIR=$(ECO_EQUIV)/synth eco-equiv-synth
	$(MAKE) --no-print-directory EQUIV_DIR=$(ECO_EQUIV)/final EQUIV_INPUT=$(FINAL_ODB) eco-equiv-final
	@echo "eco-check-netlist: PASS, the final netlist equals the synthesized one, which equals the rtl"

.PHONY: eco-equiv-synth eco-equiv-final
eco-equiv-synth:
	$(EQUIV_REF) > $(EQUIV_DIR)/reference.log 2>&1
	$(call EQUIV_SYNTH,$(EQUIV_DIR)/in/netlist.v) > $(EQUIV_DIR)/netlist.log 2>&1
	$(EQUIV_JOB)
	$(RUN_EQUIV)

eco-equiv-final:
	$(call EQUIV_SYNTH,$(EQUIV_DIR)/in/reference.v) > $(EQUIV_DIR)/reference.log 2>&1
	$(EQUIV_NETLIST) > /dev/null
	$(EQUIV_JOB_NETLISTS)
	$(RUN_EQUIV)

# the patched bench on a four-lane copy of the patched rtl
eco-bench-lanes4: eco-src
	$(ECO_MAKE) bench-lanes4 LANES4_DIR=$(ECO_DIR)/checks/lanes4 LANES4_DESIGN=eco/$(ECO_NAME)/design.json \
	  LANES4_BENCH="$(ECO_SRC)/tb/bracer_tb_pkg.sv $(ECO_SRC)/tb/bracer_ecc_tb.sv"

eco-signoff: eco-checks
	$(RUN_SIGNOFF) $(ECO_CONFIG) -j $(JOBS)

eco-handoff:
	$(ECO_MAKE) handoff

# ci: the ECO configuration's lock, design and bench checks on the patched copy
eco-function: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/eco_function

# the hand-off gathers release 1.1 beside release 1.0
ifndef ECO_LEVEL
handoff: eco-handoff
endif
