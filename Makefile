TOP     := bracer_ecc
CONFIG  := signoff/$(TOP).toml
BUILD   := build
JOBS    ?= 8

# the installed flow platforms and kits, unless the environment names them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT


.PHONY: all test ci model cases model-test lock function early signoff clean

all: place

test: ci

include flow/flow.mk

# reference model and protocol models

cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# history_ports is the history model with release 3.0's lookup port
model: model-test
	mkdir -p $(BUILD)/model/murphi
	sed 's/^  PORT_REGISTERS: false;/  PORT_REGISTERS: true;/' model/murphi/history_pipeline.m \
	  > $(BUILD)/model/murphi/history_ports.m
	grep -q '^  PORT_REGISTERS: true;' $(BUILD)/model/murphi/history_ports.m
	for m in model/murphi/read_protocol.m model/murphi/history_pipeline.m \
	         $(BUILD)/model/murphi/history_ports.m; do \
	  n=$(BUILD)/model/murphi/$$(basename $$m .m); \
	  rumur --threads 2 $$m -o $$n.c && \
	  cc -O2 -mcx16 -o $$n $$n.c -lpthread && \
	  $$n > $$n.log \
	  || { tail -40 $$n.log; exit 1; }; \
	done

# sign-off runs

lock:
	signoff lock

function:
	signoff run $(CONFIG) --only $(FUNCTION_CHECKS) -j $(JOBS) --out $(BUILD)/signoff/function

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(JOBS) --out $(BUILD)/signoff/early

# the whole sign-off: layout to GDS and views, the own checks on the routed design and the
# views, the command itself, the same for the ECOs of releases 1.1, 1.3 and 1.4, for the
# four-lane derivative of release 2.0, for its layout with spare cells of release 2.2 and for the
# 0.9 ns grade of release 3.1, then the hand-off of all seven. Three chains run side by side:
# release 1.0 and its ECOs, releases 2.0 and 2.2, and release 3.1. Each chain keeps its own
# order, and the sign-off runs take turns, since each one takes much of the machine's memory.
SIGNOFF_LOCK = $(BUILD)/signoff.lock
RUN_SIGNOFF = flock $(SIGNOFF_LOCK) signoff run

.PHONY: signoff-release signoff-chain-release signoff-chain-derivative signoff-chain-grade
signoff: derivative-src spare-src grade-src eco-later-src
	$(MAKE) -j 3 signoff-chain-release signoff-chain-derivative signoff-chain-grade
	$(MAKE) -j 1 handoff

signoff-chain-release:
	$(MAKE) -j 1 signoff-release
	$(MAKE) -j 1 eco-signoff
	$(MAKE) -j 1 eco-leakage-signoff
	$(MAKE) -j 1 eco-later-signoff

signoff-chain-derivative:
	$(MAKE) -j 1 derivative-signoff
	$(MAKE) -j 1 spare-signoff

signoff-chain-grade:
	$(MAKE) -j 1 grade-signoff

signoff-release: final gds views
	$(MAKE) check-gating check-vt CHECK_DEF=$(FLOW_DIR)/6_final.def
	$(MAKE) check-scan SCAN_INPUT=$(FLOW_DIR)/6_final.odb SCAN_DIR=$(BUILD)/checks/scan_final
	$(MAKE) check-xprop check-idle-power check-leakage
	$(MAKE) check-views
	$(RUN_SIGNOFF) $(CONFIG) -j $(JOBS)

# continuous integration: function checks of every release, mutants of the derivative too, the
# parent check of the committed views of releases 1.2, 1.3, 1.4, 2.0, 2.2 and 3.1, the flow through
# placement, equivalence of its netlist, early constraint checks, the floorplan check and the
# own checks

ci: model-test lock function eco-function eco-leakage-function eco-later-function derivative-function \
	spare-function grade-function ci-parent eco-leakage-ci-parent eco-later-ci-parent derivative-ci-parent \
	spare-ci-parent grade-ci-parent \
	ci-flow ci-equiv early floorplan-check own-checks

clean:
	rm -rf $(BUILD)/*

include flow/checks.mk
include flow/handoff.mk

include flow/eco.mk
include flow/eco_leakage.mk
include flow/eco_later.mk
include flow/parent.mk
include flow/derivative.mk
include flow/derivative_bench.mk
include flow/spare.mk
include flow/grade.mk
include flow/grade_bench.mk
include flow/grade_rate.mk
include flow/grade_tests.mk
