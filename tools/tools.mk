# synthesis: gatesyn, layout: laypnr, simulation: poppy, equivalence: eqcheck

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

FLOW_THREADS ?= 6
SYNTH_EFFORT ?= medium
EQUIV_WALL_S ?= 1800

# the synthesis script reads its settings from the environment
export FLOW_THREADS SYNTH_EFFORT

# lvt is the main flavour, so leakage gets no price in synthesis; the mix is trimmed by
# slack in layout
SYNTH_LEAK_PRICE ?= 0
SYNTH_SCRIPTS := tools/synth.tcl
RUN_SYNTH = SYNTH_RTL_LIST=$(FLOW_DIR)/rtl.f SYNTH_SDC=$(FLOW_SDC) SYNTH_NETLIST=$@ \
	SYNTH_CELL_LIBS="$(FLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_MACRO_LEFS="$(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_STAGES=$(FLOW_DIR)/stages SYNTH_REPORTS=$(FLOW_REPORTS) \
	$(SYNTH_TOOL) tools/synth.tcl
# laypnr runs OpenROAD's Tcl; each stage writes its own log
RUN_LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -threads $(FLOW_THREADS) -exit -log $(FLOW_LOGS)/$(notdir $(basename $@)).log
# the same for a check, followed by its log and script
RUN_LAYOUT_CHECK = $(LAYOUT_TOOL) -no_init -no_splash -threads $(FLOW_THREADS) -exit -log

# log lines that fail a check: an object that is not found, a constraint left with nothing,
# an unconstrained endpoint
LAYOUT_FAULT_LINES := 'STA-036[3-9]|STA-0473|[1-9][0-9]* unconstrained endpoint'

# equivalence of the last netlist of the layout flow against the RTL
# eqcheck refuses inputs in its working folder and paths through links, so it runs
# in the real folder with its inputs one folder below.
# The scan outputs are taken off both designs, and scan_en is held at 0.
EQUIV_DIR = $(FLOW_DIR)/equiv
EQUIV_REF = $(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(FLOW_CELL_LIBS) $(MACRO_LIBS)) \
	--ignore-assertions --remove-port scan_out --threads $(FLOW_THREADS) -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES)
# the synthesized netlist as a design for either side, without the scan outputs
EQUIV_SYNTH = $(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(FLOW_CELL_LIBS) $(MACRO_LIBS)) \
	--remove-port scan_out --threads $(FLOW_THREADS) -o $(1) $(SYNTH_NETLIST)
EQUIV_INPUT = $(PLACED)
EQUIV_NETLIST = FLOW_INPUT=$(EQUIV_INPUT) EQUIV_OUTPUT=$(EQUIV_DIR)/in/netlist.v \
	$(LAYOUT_TOOL) -no_init -no_splash -exit -log $(EQUIV_DIR)/netlist.log tools/equiv_netlist.tcl
EQUIV_JOB = sed -e 's|DESIGN_TOP|$(DESIGN_TOP)|g' -e 's|LIBERTY_FILES|$(subst $(eval) ,$(comma) ,$(FLOW_CELL_LIBS) $(MACRO_LIBS))|' \
	-e 's|WALL_S|$(EQUIV_WALL_S)|' -e 's|THREADS|$(FLOW_THREADS)|' tools/equiv_job.yaml.in > $(EQUIV_DIR)/job.yaml
RUN_EQUIV = cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_TOOL) --config job.yaml
# the same job for two netlists, which need no hints of the synthesis steps
EQUIV_JOB_NETLISTS = $(EQUIV_JOB) && sed -i '/^hints:/d' $(EQUIV_DIR)/job.yaml

# repair on extracted wires after detailed routing, which the layout tool does in a command
# of its own; flow/scripts/drt.tcl sources this file
FLOW_ROUTED_REPAIR := tools/routed_repair.tcl
export FLOW_ROUTED_REPAIR

# timer settings of the hand-off Liberty and of its check against the routed database;
# flow/scripts/views.tcl and scripts/check_liberty.tcl source this file
FLOW_VIEW_TIMING := tools/view_timing.tcl
export FLOW_VIEW_TIMING

# the project's own checks: simulations by poppy, the netlist of the placed database by laypnr
SIM_TOOL := poppy
CHECK_THREADS ?= 4
RUN_SIM_CHECK = $(SIM_TOOL) sim --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS) \
	--build-threads $(CHECK_THREADS) --top
RUN_NETLIST_WRITE = $(LAYOUT_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit -log

# gate-level activity of one window as SAIF: scope, output, window start in ps, then the top
RUN_ACTIVITY_SIM = $(SIM_TOOL) sim --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS) \
	--build-threads $(CHECK_THREADS) --activity-scope $(1) --activity $(2) --activity-from $(3) --top
