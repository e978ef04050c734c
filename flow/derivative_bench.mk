# the bench built as for sign-off, with the clock-gate model and the macro models
BENCH_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 -j $(CHECK_THREADS) \
	--top-module bracer_ecc_tb -o bench tb/models/ICGx2_ASAP7_75t_L.sv $(wildcard rtl/macro/*.sv)

# a run passes when the bench ends on BENCH PASS and the simulator reports no error
BENCH_PASSED = { grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL\|%Error' $(1); }
BENCH_FIRST_ERROR = grep -m 1 '^ERROR\|%Error' $(1)

.PHONY: bench-6400-arrival bench-6400-rate check-late-copy

# Reads at the longest DFI arrival time, clean and with every read retried, in both modes.
# The lost-irq bench gets its own copy, so the locked copy in the source folder stays as it is.
# A release names its runs by a prefix: PREFIX_SRC (patched rtl and tb), PREFIX_RTL, PREFIX_DIR
# for the bench copy, PREFIX_CHECKS for the results, PREFIX_PATCHES for the bench,
# PREFIX_PERIOD_NS and PREFIX_MIN_GBPS, the channel's rate that clean reads must reach.
ARRIVAL_SRC = $(DERIV_SRC)
ARRIVAL_RTL = $(DERIV_RTL)
ARRIVAL_DIR = $(DERIV_DIR)/arrival
ARRIVAL_CHECKS = $(DERIV_DIR)/checks/arrival
ARRIVAL_PATCH = derivative/$(DERIV_NAME)/arrival_tb.patch
ARRIVAL_PATCHES = $(ARRIVAL_PATCH)
ARRIVAL_PERIOD_NS := 1
ARRIVAL_RUNS := normal lockstep normal_retried lockstep_retried
ARRIVAL_MIN_GBPS := 51.2

define arrival_runs
	rm -rf $($(1)_DIR) $($(1)_CHECKS)
	mkdir -p $($(1)_DIR) $($(1)_CHECKS)
	cp -r $($(1)_SRC)/tb $($(1)_DIR)/
	for patch in $($(1)_PATCHES); do patch -s -p1 -d $($(1)_DIR) < $$patch || exit 1; done
	$(BENCH_BUILD) -Mdir $($(1)_CHECKS)/obj $($(1)_RTL) $($(1)_DIR)/tb/bracer_tb_pkg.sv $($(1)_DIR)/tb/bracer_ecc_tb.sv \
	  > $($(1)_CHECKS)/build.log 2>&1 || { grep -A4 '%Error' $($(1)_CHECKS)/build.log | head -20; exit 1; }
	@status=0; for run in $(ARRIVAL_RUNS); do \
	  log=$($(1)_CHECKS)/$$run.log; \
	  case $$run in *_retried) load=retried; bound=none;; *) load=clean; bound=$($(1)_MIN_GBPS);; esac; \
	  $($(1)_CHECKS)/obj/bench +test=arrival_$$run +lanes=4 +period_ns=$($(1)_PERIOD_NS) > $$log 2>&1; code=$$?; \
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
	    | tee -a $($(1)_CHECKS)/summary.txt; \
	done; exit $$status
endef

bench-6400-arrival: derivative-src
	$(call arrival_runs,ARRIVAL)

# Rate against retry share and against the history changes queued, one run per entry of
# PREFIX_RUNS (run:share:arrival time), named by a prefix as the arrival runs are. Each line
# gives the measured share and rate beside the specification's bound at the measured share, and
# for retries the rate of retried reads one ring of slots apart, all in GB/s at PREFIX_PERIOD_NS.
# A run fails on a share more than RATE_SHARE_TOLERANCE off its own, a rate more than 2% over
# the bound, or, for a run in PREFIX_CLAIMED, a rate below the channel's PREFIX_CHANNEL_GBPS.
# The change runs use 32 cycles of arrival time, at which the slots carry 64 x 64 / 43 B per
# cycle, well clear of the lanes' 64.
RATE_SRC = $(DERIV_SRC)
RATE_RTL = $(DERIV_RTL)
RATE_DIR = $(DERIV_DIR)/rate
RATE_CHECKS = $(DERIV_DIR)/checks/rate
RATE_PATCH = derivative/$(SPARE_NAME)/rate_tb.patch
RATE_PATCHES = $(ARRIVAL_PATCH) $(RATE_PATCH)
RATE_PERIOD_NS := 1
RATE_RUNS := retry_normal:0.05:64 retry_lockstep:0.05:64 retry_normal:0.2:64 retry_lockstep:0.2:64 \
	retry_normal:0.25:64 retry_lockstep:0.25:64 retry_normal:0.2:52 retry_lockstep:0.2:52 \
	change_spread:0.625:32 change_spread:0.75:32 change_spread:1:32 change_table:0.125:32 change_table:0.25:32
RATE_CLAIMED := retry_normal:0.2:52 retry_lockstep:0.2:52 change_spread:0.625:32 change_spread:0.75:32 \
	change_spread:1:32 change_table:0.125:32
RATE_CHANNEL_GBPS := 51.2
RATE_SHARE_TOLERANCE := 0.01
RATE_OVER_BOUND := 1.02

# bound in GB/s for a run, share, arrival time and period, and with $(4) set to ring, the rate
# with retried reads one ring apart
RATE_FORMULA = awk -v run=$(1) -v s=$(2) -v d=$(3) -v ring=$(4) -v p=$(5) 'function min(a, b) { return a < b ? a : b } BEGIN { \
	  extra = ring == "ring" && s > 0; \
	  if (run == "retry_normal") r = min(64 / (1 + s), 4096 / (d + 11 + (extra ? 9 : 9 * s))); \
	  else if (run == "retry_lockstep") r = min(64 / (1 + s), 4096 / (d + 12 + (extra ? 10 : 10 * s))); \
	  else if (ring == "ring") exit 0; \
	  else if (run == "change_spread" && s > 0) r = min(min(64, 4096 / (d + 11)), 64 / s); \
	  else if (run == "change_table") r = min(min(64, 4096 / (d + 11)), 64 / (1 + 2 * s)); \
	  else exit 1; \
	  printf "%.2f", r / p }'

define rate_runs
	rm -rf $($(1)_DIR) $($(1)_CHECKS)
	mkdir -p $($(1)_DIR) $($(1)_CHECKS)
	cp -r $($(1)_SRC)/tb $($(1)_DIR)/
	for patch in $($(1)_PATCHES); do patch -s -p1 -d $($(1)_DIR) < $$patch || exit 1; done
	$(BENCH_BUILD) -Mdir $($(1)_CHECKS)/obj $($(1)_RTL) $($(1)_DIR)/tb/bracer_tb_pkg.sv $($(1)_DIR)/tb/bracer_ecc_tb.sv \
	  > $($(1)_CHECKS)/build.log 2>&1 || { grep -A4 '%Error' $($(1)_CHECKS)/build.log | head -20; exit 1; }
	@status=0; for entry in $($(1)_RUNS); do \
	  run=$${entry%%:*}; share=$${entry#*:}; arrival=$${share#*:}; share=$${share%%:*}; \
	  case $$run in retry_*) symbol=q;; *) symbol=c;; esac; \
	  case " $($(1)_CLAIMED) " in *" $$entry "*) claim=$($(1)_CHANNEL_GBPS);; *) claim=none;; esac; \
	  log=$($(1)_CHECKS)/$$run-$$share-$$arrival.log; \
	  timeout 600 $($(1)_CHECKS)/obj/bench +test=rate_$$run +share=$$share +arrival=$$arrival +lanes=4 \
	    +period_ns=$($(1)_PERIOD_NS) < /dev/null > $$log 2>&1; code=$$?; \
	  gbps=$$(awk '$$1 == "FIGURE" && $$2 == "read_gbps" { print $$3 }' $$log); \
	  measured=$$(awk '$$1 == "FIGURE" && $$2 == "share" { print $$3 }' $$log); \
	  formula=$$($(call RATE_FORMULA,$$run,$${measured:-$$share},$$arrival,bound,$($(1)_PERIOD_NS))); \
	  ring=$$($(call RATE_FORMULA,$$run,$${measured:-$$share},$$arrival,ring,$($(1)_PERIOD_NS))); \
	  if [ $$code -ne 0 ] || ! $(call BENCH_PASSED,$$log); then \
	    verdict="FAIL, $$($(call BENCH_FIRST_ERROR,$$log) || tail -1 $$log)"; \
	  elif [ -z "$$gbps" ] || [ -z "$$measured" ]; then \
	    verdict="FAIL, no read_gbps or share figure"; \
	  elif [ -z "$$formula" ]; then \
	    verdict="FAIL, no bound for $$run"; \
	  elif awk -v x=$$measured -v y=$$share -v t=$(RATE_SHARE_TOLERANCE) 'BEGIN { exit !(x - y > t || y - x > t) }'; then \
	    verdict="FAIL, share $$measured is off $$share by more than $(RATE_SHARE_TOLERANCE)"; \
	  elif [ $$claim != none ] && awk -v x=$$gbps -v y=$$claim 'BEGIN { exit !(x < y) }'; then \
	    verdict="FAIL, below $$claim GB/s"; \
	  elif awk -v x=$$gbps -v y=$$formula -v k=$(RATE_OVER_BOUND) 'BEGIN { exit !(x > y * k) }'; then \
	    verdict="FAIL, more than 2% over the bound"; \
	  else \
	    verdict=PASS; \
	  fi; \
	  case $$verdict in PASS) ;; *) status=1;; esac; \
	  echo "$$run $$symbol $$share at $$arrival cycles: share $${measured:-none}, read_gbps $${gbps:-none}, bound $${formula:-none}$${ring:+, ring $$ring}, claim $$claim, $$verdict" \
	    | tee -a $($(1)_CHECKS)/summary.txt; \
	done; exit $$status
endef

bench-6400-rate: derivative-src
	$(call rate_runs,RATE)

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

# The history copy delayed 13 cycles, past the margins of both modes, so that the hold rises for
# it. At 13 the hold rises in seven of the locked runs, one of them with rr_ready low, and every
# first pass stays within the 10-cycle bound, which 15 cycles break in the latency run. Counters
# in the scratch copy print how long the hold stood for a late copy and in which corners.
# Every run but review_timing must pass, review_timing must fail on its exact F1 latency and
# nothing else, copy_before_fetch must never fire, and every corner must be reached.
#
# Both returns of a lockstep read carry the slot of its first half, and the first return is
# checked a cycle ahead of the second, so a second return is never itself late. Its corner is
# therefore the hold with the second return waiting in stage 5 behind the held first return, and
# a second return held for its own copy must never be counted.
#
# No locked run resets mclk near the hold, so the check adds a run of its own, late_copy_reset,
# from a patch to its copy of the bench. The run sets a configuration, drives mrst_n low for 64
# cycles in the first held cycle of a read at DFI latency 8, in each mode, and checks that the
# reads in flight never return, that bursts during the reset and in the cycle after it are
# ignored, and that a lookup offered in that cycle waits for the clear and the reload and returns
# in the restored mode.
.PHONY: check-late-copy-hold

LATE_COPY_HOLD_PATCH ?= derivative/$(DERIV_NAME)/late_copy_hold.patch
LATE_COPY_HOLD_TB_PATCH ?= derivative/$(DERIV_NAME)/late_copy_hold_tb.patch
LATE_COPY_HOLD_DIR = $(DERIV_DIR)/checks/late_copy_hold
LATE_COPY_HOLD_RESET_RUN := +test=late_copy_reset +lanes=4
LATE_COPY_HOLD_F1 := no normal-mode copy race kept lk_ready low 11 cycles with the lookup issued at once
LATE_COPY_HOLD_FETCH := copy_before_fetch\|fetched the history copy before
HOLD_COUNT = sed -n "s/^late copy hold: .*, $(2) \([0-9]*\).*/\1/p" $(1)

check-late-copy-hold: derivative-src
	rm -rf $(LATE_COPY_HOLD_DIR)
	mkdir -p $(LATE_COPY_HOLD_DIR)
	python3 -c "import json, sys; runs = json.load(open('derivative/$(DERIV_NAME)/design.json'))['bench']['plusargs']; \
	  sys.exit('no run at +lanes=4') if not runs or any('+lanes=4' not in r.split() for r in runs) else print('\n'.join(runs))" \
	  > $(LATE_COPY_HOLD_DIR)/runs.txt
	echo '$(LATE_COPY_HOLD_RESET_RUN)' >> $(LATE_COPY_HOLD_DIR)/runs.txt

	cp -r $(DERIV_SRC)/rtl $(DERIV_SRC)/tb $(LATE_COPY_HOLD_DIR)/
	patch -s -p1 -d $(LATE_COPY_HOLD_DIR) < $(LATE_COPY_HOLD_PATCH)
	patch -s -p1 -d $(LATE_COPY_HOLD_DIR) < $(LATE_COPY_HOLD_TB_PATCH)
	$(BENCH_BUILD) -Mdir $(LATE_COPY_HOLD_DIR)/obj $(addprefix $(LATE_COPY_HOLD_DIR)/,$(RTL_FILES)) \
	  $(LATE_COPY_HOLD_DIR)/tb/bracer_tb_pkg.sv $(LATE_COPY_HOLD_DIR)/tb/bracer_ecc_tb.sv > $(LATE_COPY_HOLD_DIR)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(LATE_COPY_HOLD_DIR)/build.log | head -20; exit 1; }

# runs
	@summary=$(LATE_COPY_HOLD_DIR)/summary.txt; status=0; \
	cycles=0; lockstep=0; ready=0; waiting=0; held=0; reset=0; bypass=0; \
	printf '%-24s %7s %7s %9s %9s %8s %7s %7s %7s  %s\n' run cycles raised lockstep rr_ready waiting held mrst_n bypass verdict > $$summary; \
	while read -r args; do \
	  name=$${args%% *}; name=$${name#+test=}; log=$(LATE_COPY_HOLD_DIR)/$$name.log; \
	  timeout 300 $(LATE_COPY_HOLD_DIR)/obj/bench $$args +period_ns=1 < /dev/null > $$log 2>&1; code=$$?; \
	  counted=$$($(call HOLD_COUNT,$$log,cycles)); \
	  if grep -q '$(LATE_COPY_HOLD_FETCH)' $$log; then \
	    verdict="FAIL, $$(grep -m 1 '$(LATE_COPY_HOLD_FETCH)' $$log)"; \
	  elif [ -z "$$counted" ]; then \
	    verdict="FAIL, no counts, $$($(call BENCH_FIRST_ERROR,$$log) || tail -1 $$log)"; \
	  elif [ $$name != review_timing ]; then \
	    if [ $$code -eq 0 ] && $(call BENCH_PASSED,$$log); then \
	      verdict=PASS; \
	    else \
	      verdict="FAIL, $$($(call BENCH_FIRST_ERROR,$$log) || tail -1 $$log)"; \
	    fi; \
	  else \
	    shown=$$(grep -c '^ERROR at' $$log); \
	    reported=$$(sed -n 's/^\([0-9]*\) errors$$/\1/p' $$log); \
	    other=$$(grep '^ERROR\|%Error' $$log | grep -vc '$(LATE_COPY_HOLD_F1)'); \
	    if [ $$code -eq 0 ] && $(call BENCH_PASSED,$$log); then \
	      verdict="FAIL, passed, so the hold did not delay the F1 reference read"; \
	    elif [ $$code -ne 0 ] || ! grep -qx 'BENCH FAIL' $$log || [ "$$reported" != "$$shown" ] || [ $$other -ne 0 ]; then \
	      verdict="FAIL, $$(grep '^ERROR\|%Error' $$log | grep -v -m 1 '$(LATE_COPY_HOLD_F1)' || tail -1 $$log)"; \
	    else \
	      verdict="PASS, fails on the F1 latency alone"; \
	    fi; \
	  fi; \
	  case $$verdict in PASS*) ;; *) status=1;; esac; \
	  row="$$counted"; \
	  for field in raised 'in lockstep' 'rr_ready low' 'second waiting' 'second held' mrst_n bypass; do \
	    row="$$row $$($(call HOLD_COUNT,$$log,$$field))"; \
	  done; \
	  set -- $$row; \
	  printf '%-24s %7s %7s %9s %9s %8s %7s %7s %7s  %s\n' $$name $${1:--} $${2:--} $${3:--} $${4:--} $${5:--} $${6:--} $${7:--} $${8:--} "$$verdict" >> $$summary; \
	  cycles=$$((cycles + $${1:-0})); lockstep=$$((lockstep + $${3:-0})); ready=$$((ready + $${4:-0})); \
	  waiting=$$((waiting + $${5:-0})); held=$$((held + $${6:-0})); reset=$$((reset + $${7:-0})); bypass=$$((bypass + $${8:-0})); \
	done < $(LATE_COPY_HOLD_DIR)/runs.txt; \
	failed=$$(grep -c '  FAIL' $$summary); \
	delay=$$(sed -n 's/^late copy hold: delay \([0-9]*\),.*/\1/p' $(LATE_COPY_HOLD_DIR)/*.log | sort -u | paste -sd ' '); \
	echo >> $$summary; \
	echo "copy delay in cycles: $${delay:-unknown}" >> $$summary; \
	missed=0; \
	for corner in "hold in normal mode:$$((cycles - lockstep))" "hold in lockstep:$$lockstep" \
	  "hold with rr_ready low:$$ready" "hold with a lockstep second return waiting behind the first:$$waiting" \
	  "mrst_n during or right after the hold:$$reset"; do \
	    count=$${corner##*:}; \
	    if [ $$count -gt 0 ]; then \
	      echo "$${corner%:*}: reached, cycles $$count" >> $$summary; \
	    else \
	      echo "$${corner%:*}: not reached" >> $$summary; missed=$$((missed + 1)); status=1; \
	    fi; \
	done; \
	if [ $$held -ne 0 ]; then \
	  echo "second return held for its own copy: FAIL, cycles $$held" >> $$summary; status=1; \
	else \
	  echo "second return held for its own copy: never" >> $$summary; \
	fi; \
	echo "same-edge bypass of check_written: cycles $$bypass" >> $$summary; \
	[ $$status -eq 0 ] && verdict=PASS || verdict="FAIL, failed runs: $$failed, corners not reached: $$missed"; \
	echo "check-late-copy-hold: $$verdict" >> $$summary; \
	cat $$summary; exit $$status
