PARENT_VIEWS ?= $(VIEWS_DIR)
PARENT_DIR ?= $(CHECKS_DIR)/parent
PARENT_NETLIST ?= $(VIEWS_DIR)/$(DESIGN_TOP).v
PARENT_SDC_DIR ?= flow/parent
PARENT_UNTIMED ?= flow/parent/untimed_pins.txt

# The margin holds the parent's M8 ties north and south of the block with room to spare and
# gives each port a wire about as long as a channel to a neighbouring block. 20.16 um is a
# whole number of track pitches on M3 to M9, so the block's pins and straps stay on track.
PARENT_MARGIN := 20.16
PARENT_MODES := func shift
PARENT_CORNERS := ss ff

PARENT_ENV = DESIGN_TOP=$(DESIGN_TOP) PARENT_DIR=$(PARENT_DIR) PARENT_VIEWS=$(PARENT_VIEWS) \
	PARENT_LEF=$(PARENT_VIEWS)/$(DESIGN_TOP).lef PARENT_MARGIN=$(PARENT_MARGIN) \
	PARENT_SDC_DIR=$(PARENT_SDC_DIR) PARENT_UNTIMED=$(PARENT_UNTIMED)

# parent floorplan, routing and timing of the views
# Every session runs, and a report that one of them leaves missing fails the summary.
.PHONY: check-parent
check-parent:
	@mkdir -p $(PARENT_DIR)
	@rm -f $(PARENT_DIR)/*.rpt $(PARENT_DIR)/*.log $(PARENT_DIR)/*.spef $(PARENT_DIR)/parent.def $(PARENT_DIR)/summary.txt
	-$(PARENT_ENV) $(RUN_LAYOUT_CHECK) $(PARENT_DIR)/physical.log flow/parent/physical.tcl > /dev/null
	-@for mode in $(PARENT_MODES); do for corner in $(PARENT_CORNERS); do \
	  echo "timing $$mode $$corner"; \
	  $(PARENT_ENV) PARENT_MODE=$$mode PARENT_CORNER=$$corner \
	  $(RUN_LAYOUT_CHECK) $(PARENT_DIR)/timing_$${mode}_$$corner.log flow/parent/timing.tcl > /dev/null; \
	done; done
	$(PARENT_ENV) PARENT_NETLIST=$(PARENT_NETLIST) PARENT_FAULT_LINES=$(LAYOUT_FAULT_LINES) tclsh flow/parent/summary.tcl

# ci: the committed views of the hand-off layout, without its netlist, which is not committed
.PHONY: ci-parent
ci-parent:
	$(MAKE) --no-print-directory check-parent PARENT_VIEWS=views/eco1 PARENT_NETLIST=none PARENT_DIR=$(BUILD)/checks/parent_ci
