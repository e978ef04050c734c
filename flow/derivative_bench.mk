# the bench built as for sign-off, with the clock-gate model and the macro models
BENCH_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 -j $(CHECK_THREADS) \
	--top-module bracer_ecc_tb -o bench tb/models/ICGx2_ASAP7_75t_L.sv $(wildcard rtl/macro/*.sv)

# a run passes when the bench ends on BENCH PASS and the simulator reports no error
BENCH_PASSED = { grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL\|%Error' $(1); }
BENCH_FIRST_ERROR = grep -m 1 '^ERROR\|%Error' $(1)

.PHONY: bench-6400-arrival check-late-copy

# Reads at the longest DFI arrival time, clean and with every read retried, in both modes.
# The lost-irq bench gets its own copy, so the locked copy in the source folder stays as it is.
ARRIVAL_DIR = $(DERIV_DIR)/arrival
ARRIVAL_CHECKS = $(DERIV_DIR)/checks/arrival
ARRIVAL_PATCH = derivative/$(DERIV_NAME)/arrival_tb.patch
ARRIVAL_BENCH = $(ARRIVAL_DIR)/tb/bracer_tb_pkg.sv $(ARRIVAL_DIR)/tb/bracer_ecc_tb.sv
ARRIVAL_RUNS := normal lockstep normal_retried lockstep_retried
ARRIVAL_MIN_GBPS := 51.2

bench-6400-arrival: derivative-src
	rm -rf $(ARRIVAL_DIR) $(ARRIVAL_CHECKS)
	mkdir -p $(ARRIVAL_DIR) $(ARRIVAL_CHECKS)
	cp -r $(DERIV_SRC)/tb $(ARRIVAL_DIR)/
	patch -s -p1 -d $(ARRIVAL_DIR) < $(ARRIVAL_PATCH)
	$(BENCH_BUILD) -Mdir $(ARRIVAL_CHECKS)/obj $(DERIV_RTL) $(ARRIVAL_BENCH) > $(ARRIVAL_CHECKS)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(ARRIVAL_CHECKS)/build.log | head -20; exit 1; }
	@status=0; for run in $(ARRIVAL_RUNS); do \
	  log=$(ARRIVAL_CHECKS)/$$run.log; \
	  case $$run in *_retried) load=retried; bound=none;; *) load=clean; bound=$(ARRIVAL_MIN_GBPS);; esac; \
	  $(ARRIVAL_CHECKS)/obj/bench +test=arrival_$$run +lanes=4 +period_ns=1 > $$log 2>&1; code=$$?; \
	  gbps=$$(awk '$$1 == "FIGURE" && $$2 == "read_gbps" { print $$3 }' $$log); \
	  reads=$$(sed -n 's/^arrival: //p' $$log); \
	  if [ $$code -ne 0 ] || ! $(call BENCH_PASSED,$$log); then \
	    verdict="FAIL, $$($(call BENCH_FIRST_ERROR,$$log) || tail -1 $$log)"; \
	  elif [ -z "$$gbps" ]; then \
	    verdict="FAIL, no read_gbps figure"; \
	  elif [ $$bound != none ] && awk -v x=$$gbps -v y=$$bound 'BEGIN { exit !(x < y) }'; then \
	    verdict="FAIL, below $$bound GB/s"; \
	  else \
	    verdict=PASS; \
	  fi; \
	  case $$verdict in PASS) ;; *) status=1;; esac; \
	  echo "$${run%_retried} $$load: $${reads:-no read count}, read_gbps $${gbps:-none}, bound $$bound, $$verdict" \
	    | tee -a $(ARRIVAL_CHECKS)/summary.txt; \
	done; exit $$status

# The history copy delayed by one cycle on its way to the slot table. The derivative must pass
# every locked run with it, and release 1.1's rtl at four lanes must fail, through the fetch
# assertion or a wrong return, because that rtl has no margin left in normal mode.
LATE_COPY_PATCH ?= derivative/$(DERIV_NAME)/late_copy.patch
LATE_COPY_DIR = $(DERIV_DIR)/checks/late_copy
LATE_COPY_CAUSE := copy_before_fetch\|return [0-9]*: \(data differs\|status [0-9]\)

check-late-copy: derivative-src eco-src
	rm -rf $(LATE_COPY_DIR)
	mkdir -p $(LATE_COPY_DIR)/derivative $(LATE_COPY_DIR)/release
	python3 -c "import json, sys; runs = json.load(open('derivative/$(DERIV_NAME)/design.json'))['bench']['plusargs']; \
	  sys.exit('no run at +lanes=4') if not runs or any('+lanes=4' not in r.split() for r in runs) else print('\n'.join(runs))" \
	  > $(LATE_COPY_DIR)/runs.txt

# derivative
	cp -r $(DERIV_SRC)/rtl $(LATE_COPY_DIR)/derivative/
	patch -s -p1 -d $(LATE_COPY_DIR)/derivative < $(LATE_COPY_PATCH)
	$(BENCH_BUILD) -Mdir $(LATE_COPY_DIR)/derivative/obj $(addprefix $(LATE_COPY_DIR)/derivative/,$(RTL_FILES)) \
	  $(DERIV_SRC)/tb/bracer_tb_pkg.sv $(DERIV_SRC)/tb/bracer_ecc_tb.sv > $(LATE_COPY_DIR)/derivative/build.log 2>&1 \
	  || { grep -A4 '%Error' $(LATE_COPY_DIR)/derivative/build.log | head -20; exit 1; }

# release 1.1 at four lanes
	cp -r $(ECO_SRC)/rtl $(LATE_COPY_DIR)/release/
	sed -i 's/^  parameter int LANES = 3$$/  parameter int LANES = 4/' $(LATE_COPY_DIR)/release/rtl/bracer_ecc.sv
	grep -qx '  parameter int LANES = 4' $(LATE_COPY_DIR)/release/rtl/bracer_ecc.sv \
	  || { echo 'check-late-copy: the copy of release 1.1 does not default to LANES = 4'; exit 1; }
	patch -s -p1 -d $(LATE_COPY_DIR)/release < $(LATE_COPY_PATCH)
	$(BENCH_BUILD) -Mdir $(LATE_COPY_DIR)/release/obj $(addprefix $(LATE_COPY_DIR)/release/,$(RTL_FILES)) \
	  $(ECO_SRC)/tb/bracer_tb_pkg.sv $(ECO_SRC)/tb/bracer_ecc_tb.sv > $(LATE_COPY_DIR)/release/build.log 2>&1 \
	  || { grep -A4 '%Error' $(LATE_COPY_DIR)/release/build.log | head -20; exit 1; }

# Every run on both copies. The derivative passes only if all of its runs pass, and the release
# only if one run fails and every failure starts with the assertion or a wrong return.
	@for side in derivative release; do \
	  runs=0; failed=0; other=0; \
	  while read -r args; do \
	    name=$${args%% *}; name=$${name#+test=}; log=$(LATE_COPY_DIR)/$$side/$$name.log; runs=$$((runs + 1)); \
	    $(LATE_COPY_DIR)/$$side/obj/bench $$args +period_ns=1 < /dev/null > $$log 2>&1; code=$$?; \
	    if [ $$code -eq 0 ] && $(call BENCH_PASSED,$$log); then \
	      echo "$$side $$name: PASS"; \
	    else \
	      failed=$$((failed + 1)); \
	      first=$$($(call BENCH_FIRST_ERROR,$$log) || tail -1 $$log); \
	      echo "$$first" | grep -q '$(LATE_COPY_CAUSE)' || other=$$((other + 1)); \
	      echo "$$side $$name: FAIL, $$first"; \
	    fi; \
	  done < $(LATE_COPY_DIR)/runs.txt; \
	  if [ $$side = derivative ]; then \
	    [ $$failed -eq 0 ] && verdict=PASS || verdict=FAIL; \
	    echo "derivative with the late copy: $$verdict, $$failed of $$runs runs failed"; \
	  else \
	    [ $$failed -ne 0 ] && [ $$other -eq 0 ] && verdict=PASS || verdict=FAIL; \
	    echo "release 1.1 at four lanes with the late copy: $$verdict, $$failed of $$runs runs failed, $$other for another cause"; \
	  fi; \
	done | tee $(LATE_COPY_DIR)/summary.txt; \
	if grep -q 'with the late copy: FAIL' $(LATE_COPY_DIR)/summary.txt; then echo 'check-late-copy: FAIL'; exit 1; fi; \
	grep -c 'with the late copy: PASS' $(LATE_COPY_DIR)/summary.txt | grep -qx 2 || { echo 'check-late-copy: FAIL, no verdict'; exit 1; }; \
	echo 'check-late-copy: PASS'
