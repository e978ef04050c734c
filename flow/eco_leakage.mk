# Release 1.3: leakage recovery as an ECO on release 1.2's routed database. Cells change Vt
# within their footprint and some hold cells are removed or made smaller, with no cell moved.
# The rtl is that of the lost-irq ECO, so its patched copy and synthesis serve here unchanged.
ECO2_NAME := leakage
ECO2_DIR = $(BUILD)/eco/$(ECO2_NAME)
ECO2_FLOW = $(ECO2_DIR)/flow
ECO2_VIEWS = $(ECO2_DIR)/views
ECO2_DB = $(ECO2_FLOW)/6_final.odb
ECO2_CONFIG := signoff/$(TOP)_eco2.toml
ECO2_SETTINGS := $(wildcard eco/$(ECO2_NAME)/*)

.PHONY: eco2 eco-leakage eco-leakage-checks eco-leakage-signoff eco-leakage-handoff
.PHONY: eco-leakage-function eco-leakage-ci-parent

# The second make works in the ECO's flow folder on the lost-irq rtl and its synthesis, and
# remakes neither, since both belong to release 1.2. It takes the stage digest of the database
# as old rather than the database itself, so that views and check netlists still follow a
# newer database.
ECO2_MAKE = $(MAKE) --no-print-directory ECO_LEVEL=1 FLOW_DIR=$(ECO2_FLOW) RTL_FILES="$(ECO_RTL)" \
	SYNTH_NETLIST=$(ECO_SYNTH) VIEWS_DIR=$(ECO2_VIEWS) CHECKS_DIR=$(ECO2_DIR)/checks \
	HANDOFF_DIR=$(ECO2_DIR)/handoff -o $(ECO2_FLOW)/digests/6_final.sha256 -o $(ECO_SYNTH)

# the ECO script on release 1.2's routed database, made by the first make only
ifndef ECO_LEVEL
$(eval $(call digest,eco_leakage_layout,$(ECO_DB) $(FLOW_SCRIPTS)/eco_leakage.tcl $(ECO2_SETTINGS) $(BACKEND_LOAD) $(LAYOUT_COMMON) $(FLOW_VIEW_TIMING)))
$(ECO2_DB): $(call digest_of,eco_leakage_layout)
	@mkdir -p $(ECO2_FLOW)/logs $(ECO2_FLOW)/reports
	FLOW_DIR=$(ECO2_FLOW) FLOW_REPORTS=$(ECO2_FLOW)/reports FLOW_STAGE=6_final FLOW_INPUT=$(ECO_DB) \
	  $(RUN_LAYOUT_CHECK) $(ECO2_FLOW)/logs/6_final.log $(FLOW_SCRIPTS)/eco_leakage.tcl > /dev/null \
	  || { grep -h 'eco:\|Error' $(ECO2_FLOW)/logs/6_final.log | tail -20; exit 1; }
	@grep -h '^eco:' $(ECO2_FLOW)/logs/6_final.log
endif

# the GDS and the hand-off views of release 1.3
eco-leakage: eco-synth $(ECO2_DB)
	$(ECO2_MAKE) gds views

eco2: eco-leakage

# Release 1.2's leakage summary is the reference of release 1.3's. It is made in release 1.2's
# check folder when it is missing, after the idle-power run whose activity it reads.
ECO2_LEAKAGE_REFERENCE = $(ECO_DIR)/checks/leakage/summary.txt
$(ECO2_LEAKAGE_REFERENCE):
	$(ECO_MAKE) check-idle-power check-leakage

# own checks, view checks and parent check on release 1.3, then its netlist against release 1.2's
eco-leakage-checks: eco-leakage $(ECO2_LEAKAGE_REFERENCE)
	$(ECO2_MAKE) check-gating check-vt CHECK_DEF=$(ECO2_FLOW)/6_final.def
	$(ECO2_MAKE) check-scan SCAN_INPUT=$(ECO2_DB) SCAN_DIR=$(ECO2_DIR)/checks/scan_final
	$(ECO2_MAKE) check-xprop check-idle-power
	$(ECO2_MAKE) check-leakage LEAKAGE_REFERENCE=$(ECO2_LEAKAGE_REFERENCE)
	$(ECO2_MAKE) check-lef check-liberty check-spef check-sdc check-parent
	$(MAKE) --no-print-directory eco-leakage-margins
	$(ECO2_MAKE) eco-leakage-equiv

# Every port group keeps its release 1.2 margin in both modes, or the floor where that is
# smaller. Both margin tables come from the Liberty checks.
PORT_MARGIN_FLOOR := 30
.PHONY: eco-leakage-margins
eco-leakage-margins:
	tclsh scripts/check_margins.tcl $(ECO_DIR)/checks/views/liberty $(ECO2_DIR)/checks/views/liberty $(PORT_MARGIN_FLOOR)

# The ECO changes no function, so its final netlist is proved equal to release 1.2's, both
# written from their databases by one writer. The synthesized netlist is read first only for
# the list of boxes that the job names, and release 1.2's netlist then takes its place as the
# reference.
ECO2_EQUIV = $(ECO2_DIR)/checks/views/equiv
ECO2_EQUIV_REFERENCE ?= $(ECO_DB)
.PHONY: eco-leakage-equiv eco-leakage-reference eco-leakage-equiv-final
eco-leakage-equiv:
	rm -rf $(ECO2_EQUIV)
	mkdir -p $(ECO2_EQUIV)/reference/in $(ECO2_EQUIV)/final/in
	$(MAKE) --no-print-directory EQUIV_DIR=$(ECO2_EQUIV)/reference EQUIV_INPUT=$(ECO2_EQUIV_REFERENCE) eco-leakage-reference
	$(MAKE) --no-print-directory EQUIV_DIR=$(ECO2_EQUIV)/final EQUIV_INPUT=$(FINAL_ODB) eco-leakage-equiv-final
	@echo "eco-leakage-equiv: PASS, the final netlist equals that of $(ECO2_EQUIV_REFERENCE)"

eco-leakage-reference:
	$(EQUIV_NETLIST) > /dev/null

eco-leakage-equiv-final:
	$(call EQUIV_SYNTH,$(EQUIV_DIR)/in/reference.v) > $(EQUIV_DIR)/reference.log 2>&1
	cp $(ECO2_EQUIV)/reference/in/netlist.v $(EQUIV_DIR)/in/reference.v
	$(EQUIV_NETLIST) > /dev/null
	$(EQUIV_JOB_NETLISTS)
	$(RUN_EQUIV)

eco-leakage-signoff: eco-leakage-checks
	$(RUN_SIGNOFF) $(ECO2_CONFIG) -j $(JOBS)

eco-leakage-handoff:
	$(ECO2_MAKE) handoff

ifndef ECO_LEVEL
handoff: eco-leakage-handoff
endif

# ci: lock, design and bench of the release 1.3 configuration, and the parent check of its
# committed views
eco-leakage-function: eco-src
	signoff run $(ECO2_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/eco2_function

eco-leakage-ci-parent:
	$(MAKE) --no-print-directory check-parent PARENT_VIEWS=views/eco2 PARENT_NETLIST=none \
	  PARENT_DIR=$(BUILD)/checks/parent_ci_eco2
