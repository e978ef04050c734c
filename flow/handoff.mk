VIEWS_CHECK_DIR ?= $(CHECKS_DIR)/views
HANDOFF_DIR ?= $(BUILD)/handoff
FINAL_ODB = $(FLOW_DIR)/6_final.odb
FINAL_DEF = $(FLOW_DIR)/6_final.def
VIEW_BASE = $(VIEWS_DIR)/$(DESIGN_TOP)

.PHONY: check-views check-lef check-liberty check-netlist check-spef check-sdc handoff
check-views: check-lef check-liberty check-netlist check-spef check-sdc check-parent

# abstract against the routed layout
check-lef: $(VIEW_BASE).lef $(FINAL_DEF)
	tclsh scripts/check_lef.tcl $(VIEW_BASE).lef $(FINAL_DEF) $(firstword $(FLOW_CELL_LEFS)) $(FLOW_TECH_LEF)

# Each timing model against the routed database in its own mode, one corner a session. The fast
# corner of a mode comes after the slow one, since it writes the margin table with the slow
# corner's setup margins.
check-liberty: $(VIEW_LIBS:%=$(VIEW_BASE)_%.lib) $(FINAL_ODB)
	@mkdir -p $(VIEWS_CHECK_DIR)/liberty
	@rm -f $(VIEWS_CHECK_DIR)/liberty/margins_*.txt $(VIEWS_CHECK_DIR)/liberty/port_margins*.rst
	@failed=0; for view in $(VIEW_LIBS); do \
	  case $$view in shift_*) mode=shift ;; *) mode=func ;; esac; \
	  CHECK_MODE=$$mode CHECK_CORNER=$${view#shift_} CHECK_LIBERTY=$(VIEW_BASE)_$$view.lib \
	  CHECK_DIR=$(VIEWS_CHECK_DIR)/liberty FLOW_INPUT=$(FINAL_ODB) \
	  $(RUN_LAYOUT_CHECK) $(VIEWS_CHECK_DIR)/liberty/$$view.log scripts/check_liberty.tcl > /dev/null; \
	  grep -h '^check_liberty:\|^Error' $(VIEWS_CHECK_DIR)/liberty/$$view.log; \
	  grep -q '^check_liberty: PASS' $(VIEWS_CHECK_DIR)/liberty/$$view.log || failed=1; \
	done; \
	for table in port_margins port_margins_shift; do \
	  test -s $(VIEWS_CHECK_DIR)/liberty/$$table.rst && cat $(VIEWS_CHECK_DIR)/liberty/$$table.rst; \
	done; \
	exit $$failed

# the final routed netlist against the rtl, as ci-equiv does for the placed one
check-netlist: EQUIV_INPUT = $(FINAL_ODB)
check-netlist: EQUIV_DIR = $(VIEWS_CHECK_DIR)/equiv
check-netlist: $(FINAL_ODB) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(FLOW_DIR)/stages $(EQUIV_DIR)/in/stages
	$(EQUIV_REF) > $(EQUIV_DIR)/reference.log 2>&1
	$(EQUIV_NETLIST) > /dev/null
	$(EQUIV_JOB)
	$(RUN_EQUIV)

# parasitics of every net with a load or driver, and of no other
check-spef: $(VIEW_BASE).spef $(VIEW_BASE).v
	tclsh scripts/check_spef.tcl $(VIEW_BASE).spef $(VIEW_BASE).v $(FLOW_CELL_LEFS) $(MACRO_LEFS)

# each mode's constraints on the hand-off netlist
check-sdc: $(VIEW_MODES:%=$(VIEW_BASE)_%.sdc) $(VIEW_BASE).v
	@mkdir -p $(VIEWS_CHECK_DIR)/sdc
	@for mode in $(VIEW_MODES); do \
	  CHECK_NETLIST=$(VIEW_BASE).v CHECK_SDC=$(VIEW_BASE)_$$mode.sdc CHECK_DIR=$(VIEWS_CHECK_DIR)/sdc \
	  $(RUN_LAYOUT_CHECK) $(VIEWS_CHECK_DIR)/sdc/$$mode.log scripts/check_sdc.tcl > /dev/null; \
	  if grep -E $(LAYOUT_FAULT_LINES) $(VIEWS_CHECK_DIR)/sdc/$$mode.log; then \
	    echo "check-sdc: the $$mode constraints match nothing or leave endpoints open"; exit 1; fi; \
	  grep -h '^check_sdc:\|^Error' $(VIEWS_CHECK_DIR)/sdc/$$mode.log; \
	  grep -q '^check_sdc: PASS' $(VIEWS_CHECK_DIR)/sdc/$$mode.log || exit 1; \
	done

# The hand-off: the views, the idle-power figure of check-idle-power, the parent check's summary
# and the macro-list check
# over every netlist, database and view, with a list of checksums. The power figure is not
# rebuilt here, since its simulations take long.
HANDOFF_FILES = $(addprefix $(VIEW_BASE),.gds .lef .v .spef $(VIEW_MODES:%=_%.sdc) $(VIEW_LIBS:%=_%.lib))
MACRO_CHECKED = $(SYNTH_NETLIST) $(wildcard $(FLOW_DIR)/[23456]_*.odb $(FLOW_DIR)/[23456]_*.def) $(FINAL_GDS) \
	$(addprefix $(VIEW_BASE),.lef .v .spef $(VIEW_LIBS:%=_%.lib))
handoff: $(HANDOFF_FILES)
	@grep -q '^idle_power: idle is' $(POWER_DIR)/power.log \
	  || { echo "handoff: no idle-power figure in $(POWER_DIR)/power.log, run make check-idle-power"; exit 1; }
	@grep -q '^check_parent: PASS' $(PARENT_DIR)/summary.txt \
	  || { echo "handoff: no passing parent check in $(PARENT_DIR)/summary.txt, run make check-parent"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_FILES) $(HANDOFF_DIR)/
	cp $(PARENT_DIR)/summary.txt $(HANDOFF_DIR)/parent_check.txt
	grep -h '^idle_power:' $(POWER_DIR)/power.log > $(HANDOFF_DIR)/idle_power.txt
	cp $(FLOW_DIR)/macros.mk $(HANDOFF_DIR)/macro_list.mk
	tclsh scripts/check_macros.tcl $(WITHDRAWN_MACROS) -- $(MACRO_CHECKED) > $(HANDOFF_DIR)/macro_check.txt 2>&1 \
	  || { cat $(HANDOFF_DIR)/macro_check.txt; exit 1; }
	cd $(HANDOFF_DIR) && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS
	@cat $(HANDOFF_DIR)/macro_check.txt $(HANDOFF_DIR)/idle_power.txt
