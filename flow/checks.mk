CHECKS_DIR = $(BUILD)/checks
GATING_MIN_PCT := 90
SLVT_MAX_PCT := 32

.PHONY: own-checks check-gating check-vt check-xprop check-scan check-idle-power check-leakage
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

# idle power against full load, from gate-level activity of the routed netlist at the typical corner
POWER_DIR ?= $(CHECKS_DIR)/power
POWER_INPUT ?= $(FLOW_DIR)/6_final.odb
POWER_DEF ?= $(FLOW_DIR)/6_final.def
POWER_NETLIST ?= $(POWER_DIR)/netlist.v
IDLE_MAX_PCT := 15
$(POWER_DIR)/netlist.v: $(POWER_INPUT) scripts/scan_netlist.tcl
	@mkdir -p $(POWER_DIR)
	FLOW_INPUT=$(POWER_INPUT) SCAN_NETLIST=$@ $(RUN_NETLIST_WRITE) $(POWER_DIR)/netlist.log scripts/scan_netlist.tcl > /dev/null

# Both windows come from one bench. The idle run repeats the full load, lets it drain and
# then keeps only the clocks running. The activity reader takes escaped dots and dollar signs
# in instance names literally, so they are unescaped before it reads the file.
POWER_WINDOW_NS := 1000
POWER_FROM_NS_full := 1000
POWER_FROM_NS_idle := 2500
POWER_BENCH_ARGS = +full_from_ns=$(POWER_FROM_NS_full) +idle_from_ns=$(POWER_FROM_NS_idle) +window_ns=$(POWER_WINDOW_NS)
POWER_FILES = $(SCAN_CELLS) tb/models/ICGx2_ASAP7_75t_L.sv $(wildcard rtl/macro/*.sv) $(POWER_NETLIST) \
	tb/bracer_tb_pkg.sv tb/power_tb.sv
$(POWER_DIR)/full.saif $(POWER_DIR)/idle.saif: $(POWER_DIR)/%.saif: $(POWER_FILES)
	@mkdir -p $(POWER_DIR)
	@rm -f $@
	$(call RUN_ACTIVITY_SIM,power_tb.dut,$(POWER_DIR)/$*_sim.saif,$$(($(POWER_FROM_NS_$*) * 1000))) power_tb \
	  $(POWER_FILES) +window=$* $(POWER_BENCH_ARGS) > $(POWER_DIR)/$*_sim.log 2>&1 \
	  || { grep '^power_tb:\|ERROR\|rror:' $(POWER_DIR)/$*_sim.log | tail -30; exit 1; }
	@grep -h '^power_tb:' $(POWER_DIR)/$*_sim.log
	@grep -q '^power_tb: PASS' $(POWER_DIR)/$*_sim.log && test -s $(POWER_DIR)/$*_sim.saif
	sed -e 's/\\\././g' -e 's/\\\$$/$$/g' $(POWER_DIR)/$*_sim.saif > $@

POWER_LIBS = $(subst _SS_,_TT_,$(FLOW_CELL_LIBS)) $(MACRO_LIBS)
check-idle-power: $(POWER_DIR)/full.saif $(POWER_DIR)/idle.saif $(POWER_DEF)
	@POWER_DIR=$(POWER_DIR) POWER_DEF=$(POWER_DEF) POWER_LIBS="$(POWER_LIBS)" POWER_SCOPE=power_tb/dut \
	  POWER_FULL_SAIF=$(POWER_DIR)/full.saif POWER_IDLE_SAIF=$(POWER_DIR)/idle.saif \
	  POWER_IDLE_MAX_PCT=$(IDLE_MAX_PCT) POWER_MIN_ANNOTATED_PCT=90 \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/idle_power.tcl > $(POWER_DIR)/power.log 2>&1; \
	  status=$$?; grep -h '^idle_power:\|^Error' $(POWER_DIR)/power.log; \
	  test $$status -eq 0 && grep -q '^idle_power: PASS' $(POWER_DIR)/power.log

# Standard-cell leakage of the routed database at the slow and typical corners, by threshold
# flavour, unit and setup slack, beside the typical power of check-idle-power, whose log and
# full-load activity must be there. LEAKAGE_REFERENCE names the summary of an earlier run to
# compare against.
LEAKAGE_DIR ?= $(CHECKS_DIR)/leakage
LEAKAGE_INPUT ?= $(FLOW_DIR)/6_final.odb
LEAKAGE_SS_LIBS ?= $(FLOW_CELL_LIBS)
LEAKAGE_TT_LIBS ?= $(subst _SS_,_TT_,$(FLOW_CELL_LIBS))
LEAKAGE_REFERENCE ?=
LEAKAGE_MAX_PCT ?= 60
LEAKAGE_SS_MAX_MW ?=
check-leakage: FLOW_THREADS = $(CHECK_THREADS)
check-leakage:
	@mkdir -p $(LEAKAGE_DIR)
	@rm -f $(LEAKAGE_DIR)/leakage.log
	@FLOW_INPUT=$(LEAKAGE_INPUT) LEAKAGE_DIR=$(LEAKAGE_DIR) LEAKAGE_SS_LIBS="$(LEAKAGE_SS_LIBS)" \
	  LEAKAGE_TT_LIBS="$(LEAKAGE_TT_LIBS)" LEAKAGE_ACTIVITY=$(POWER_DIR)/full.saif LEAKAGE_SCOPE=power_tb/dut \
	  LEAKAGE_MIN_ANNOTATED_PCT=90 LEAKAGE_POWER_LOG=$(POWER_DIR)/power.log \
	  LEAKAGE_REFERENCE=$(LEAKAGE_REFERENCE) LEAKAGE_MAX_PCT=$(LEAKAGE_MAX_PCT) LEAKAGE_SS_MAX_MW=$(LEAKAGE_SS_MAX_MW) \
	  $(RUN_LAYOUT_CHECK) $(LEAKAGE_DIR)/leakage.log scripts/leakage.tcl > /dev/null 2>&1; \
	  status=$$?; grep -hs '^check_leakage:' $(LEAKAGE_DIR)/leakage.log; \
	  if ! grep -qs '^check_leakage: \(PASS\|FAIL\)' $(LEAKAGE_DIR)/leakage.log; then \
	    grep -hs '^Error' $(LEAKAGE_DIR)/leakage.log | tail -5; \
	    echo "check_leakage: FAIL, the layout tool stopped with status $$status before a verdict"; exit 1; \
	  fi; \
	  test $$status -eq 0 && grep -q '^check_leakage: PASS' $(LEAKAGE_DIR)/leakage.log

# The bench against a copy of the rtl whose top defaults to LANES = 4, with +lanes=4 so that the
# bench expects that build's latencies. Every run of the design description unless LANES4_TESTS
# names some.
LANES4_DIR = $(CHECKS_DIR)/lanes4
LANES4_RTL = $(addprefix $(LANES4_DIR)/rtl/,$(notdir $(RTL_FILES)))
LANES4_DESIGN ?= design.json
LANES4_BENCH ?= tb/bracer_tb_pkg.sv tb/bracer_ecc_tb.sv
LANES4_TESTS ?= $(shell python3 -c "import json; print(' '.join(a.split('=', 1)[1] for a in json.load(open('$(LANES4_DESIGN)'))['bench']['plusargs']))")
.PHONY: bench-lanes4
bench-lanes4:
	@rm -rf $(LANES4_DIR) && mkdir -p $(LANES4_DIR)/rtl
	cp $(RTL_FILES) $(LANES4_DIR)/rtl/
	sed -i 's/^  parameter int LANES = 3$$/  parameter int LANES = 4/' $(LANES4_DIR)/rtl/bracer_ecc.sv
	@test "$$(diff $(filter %/bracer_ecc.sv,$(RTL_FILES)) $(LANES4_DIR)/rtl/bracer_ecc.sv | grep -c '^> *parameter int LANES = 4$$')" = 1 \
	  || { echo "bench-lanes4: the copy of bracer_ecc.sv does not default to LANES = 4"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 -j $(CHECK_THREADS) \
	  --top-module bracer_ecc_tb -Mdir $(LANES4_DIR)/obj -o bench tb/models/ICGx2_ASAP7_75t_L.sv \
	  $(wildcard rtl/macro/*.sv) $(LANES4_RTL) $(LANES4_BENCH) > $(LANES4_DIR)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(LANES4_DIR)/build.log | head -20; exit 1; }
	@status=0; for test in $(LANES4_TESTS); do \
	  log=$(LANES4_DIR)/$$test.log; \
	  if $(LANES4_DIR)/obj/bench +test=$$test +lanes=4 +period_ns=1 > $$log 2>&1 \
	    && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "bench-lanes4: $$test PASS"; \
	  else \
	    echo "bench-lanes4: $$test FAIL"; grep -m 5 'ERROR\|%Error' $$log; status=1; \
	  fi; \
	done; exit $$status
