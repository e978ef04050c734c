CHECKS_DIR = $(BUILD)/checks
GATING_MIN_PCT := 90
SLVT_MAX_PCT := 32

.PHONY: own-checks check-gating check-vt check-xprop check-scan
own-checks: check-gating check-vt check-xprop check-scan

# the layout that the gating and vt checks read, the placed one unless another is given
CHECK_DEF ?= $(PLACED_DEF)

# flops behind clock gates, with flops, gates, buffers and inverters known from the liberty
GATING_LIBS = $(foreach lib,$(FLOW_CELL_LIBS),$(if $(findstring _SEQ_,$(lib))$(findstring _INVBUF_,$(lib)),$(lib)))
check-gating: $(CHECK_DEF)
	tclsh scripts/check_gating.tcl $(GATING_MIN_PCT) $(CHECK_DEF) $(GATING_LIBS)

# slvt share of every instance but fill
check-vt: $(CHECK_DEF)
	tclsh scripts/check_vt.tcl $(SLVT_MAX_PCT) $(CHECK_DEF) $(FLOW_CELL_LEFS) $(MACRO_LEFS)

# four-state simulation of the rtl from an unknown start through each reset
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_FILES = $(RTL_FILES) $(wildcard rtl/macro/*.sv) tb/models/ICGx2_ASAP7_75t_L.sv tb/xcheck_tb.sv
check-xprop:
	@mkdir -p $(XCHECK_DIR)
	$(RUN_SIM_CHECK) xcheck_tb $(XCHECK_FILES) > $(XCHECK_DIR)/sim.log 2>&1 \
	  || { grep -v warning $(XCHECK_DIR)/sim.log | tail -30; exit 1; }
	@grep -h '^xcheck:' $(XCHECK_DIR)/sim.log
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log && echo 'check-xprop: PASS'

# scan shift through every chain of the placed netlist, with the chain lengths of the stitch
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_INPUT ?= $(PLACED)
SCAN_NETLIST = $(SCAN_DIR)/netlist.v
SCAN_CHAINS = $(FLOW_REPORTS)/scan_chains.txt
$(SCAN_NETLIST): $(SCAN_INPUT) scripts/scan_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	FLOW_INPUT=$(SCAN_INPUT) SCAN_NETLIST=$@ $(RUN_NETLIST_WRITE) $(SCAN_DIR)/netlist.log scripts/scan_netlist.tcl > /dev/null

# The cell functions are read from the kit's liberty, because its verilog models cover rvt
# only. The liberty reader leaves the clock gate out, which has a model of its own.
SCAN_CELLS = $(SCAN_DIR)/cells.v
$(SCAN_CELLS): $(FLOW_CELL_LIBS)
	@mkdir -p $(SCAN_DIR)
	yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" > $(SCAN_DIR)/cells.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/cells.log; exit 1; }

SCAN_FILES = $(SCAN_CELLS) tb/models/ICGx2_ASAP7_75t_L.sv $(wildcard rtl/macro/*.sv) $(SCAN_NETLIST) scripts/scan_shift_tb.sv
check-scan: $(SCAN_NETLIST) $(SCAN_CELLS)
	@mkdir -p $(SCAN_DIR)
	@test -s $(SCAN_CHAINS) || { echo "check-scan: no chain report $(SCAN_CHAINS)"; exit 1; }
	$(RUN_SIM_CHECK) scan_shift_tb $(SCAN_FILES) \
	  $$(awk 'NR > 1 { printf "+length%d=%d ", $$1, $$3 }' $(SCAN_CHAINS)) > $(SCAN_DIR)/sim.log 2>&1 \
	  || { grep '^scan_shift:\|ERROR' $(SCAN_DIR)/sim.log | tail -30; exit 1; }
	@grep -h '^scan_shift:' $(SCAN_DIR)/sim.log
	@grep -q '^scan_shift: PASS' $(SCAN_DIR)/sim.log
