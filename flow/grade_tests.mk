# Tests of release 3.0's port registers and of its history copy timing, on the grade's patched
# copy at its own mclk period. Each bench copy is patched in a folder of its own, so the locked
# bench in the source folder stays as it is.
PORTS_BENCH_PATCH := derivative/$(GRADE_NAME)/ports_tb.patch
PORTS_BENCH_RUNS := skid_changes skid_pair port_config port_reset
PORTS_BENCH_DIR = $(GRADE_DIR)/checks/ports_bench
PORTS_MUTANTS = $(sort $(wildcard derivative/$(GRADE_NAME)/port_mutants/*.patch))
PORTS_MUTANTS_DIR = $(GRADE_DIR)/checks/ports_mutants

.PHONY: grade-ports-bench grade-ports-mutants grade-late-copy grade-late-copy-hold

# the locked runs of the grade's configuration, one per line
GRADE_LOCKED_RUNS = python3 -c "import json, sys; runs = json.load(open('$(GRADE_BENCH_DESIGN)'))['bench']['plusargs']; \
	sys.exit('no run in $(GRADE_BENCH_DESIGN)') if not runs or any('+lanes=4' not in r.split() for r in runs) \
	else print('\n'.join(runs))"

# bench of folder $(1) (tb/ inside) on the rtl files $(2), built in $(3)
define grade_bench_build
	$(BENCH_BUILD) -Mdir $(3) $(2) $(1)/tb/bracer_tb_pkg.sv $(1)/tb/bracer_ecc_tb.sv > $(3).log 2>&1 \
	  || { grep -A4 '%Error' $(3).log | head -20; exit 1; }
endef

# new runs first, then the locked ones
define ports_run_list
	for run in $(PORTS_BENCH_RUNS); do echo "+test=$$run +lanes=4 +period_ns=$(GRADE_PERIOD_NS)"; done > $(1)
	$(GRADE_LOCKED_RUNS) >> $(1)
endef

# the new runs and the locked runs on the grade's rtl; every run must end in BENCH PASS
grade-ports-bench: grade-src
	rm -rf $(PORTS_BENCH_DIR)
	mkdir -p $(PORTS_BENCH_DIR)
	cp -r $(GRADE_SRC)/tb $(PORTS_BENCH_DIR)/
	patch -s -p1 -d $(PORTS_BENCH_DIR) < $(PORTS_BENCH_PATCH)
	$(call grade_bench_build,$(PORTS_BENCH_DIR),$(GRADE_RTL),$(PORTS_BENCH_DIR)/obj)
	$(call ports_run_list,$(PORTS_BENCH_DIR)/runs.txt)
	@status=0; while read -r args; do \
	  name=$${args%% *}; name=$${name#+test=}; log=$(PORTS_BENCH_DIR)/$$name.log; \
	  timeout 600 $(PORTS_BENCH_DIR)/obj/bench $$args < /dev/null > $$log 2>&1; code=$$?; \
	  figures=$$(awk '$$1 == "FIGURE" && $$2 != "cycles" { printf ", %s %s", $$2, $$3 }' $$log); \
	  if [ $$code -eq 0 ] && $(call BENCH_PASSED,$$log); then \
	    verdict=PASS; \
	  else \
	    verdict="FAIL, $$($(call BENCH_FIRST_ERROR,$$log) || tail -1 $$log)"; \
	    status=1; \
	  fi; \
	  echo "$$name at $(GRADE_PERIOD_NS) ns: $$verdict$$figures" | tee -a $(PORTS_BENCH_DIR)/summary.txt; \
	done < $(PORTS_BENCH_DIR)/runs.txt; \
	if [ $$status -ne 0 ]; then echo 'grade-ports-bench: FAIL'; exit 1; fi; \
	echo 'grade-ports-bench: PASS'

# Each mutant of the port logic on a copy of the grade's rtl, with the same runs. A mutant is
# caught when one of the new runs fails; the locked runs are reported beside them.
grade-ports-mutants: grade-src
	rm -rf $(PORTS_MUTANTS_DIR)
	mkdir -p $(PORTS_MUTANTS_DIR)
	@[ -n "$(PORTS_MUTANTS)" ] || { echo 'grade-ports-mutants: no mutant in derivative/$(GRADE_NAME)/port_mutants'; exit 1; }
	cp -r $(GRADE_SRC)/tb $(PORTS_MUTANTS_DIR)/
	patch -s -p1 -d $(PORTS_MUTANTS_DIR) < $(PORTS_BENCH_PATCH)
	$(call ports_run_list,$(PORTS_MUTANTS_DIR)/runs.txt)
	@status=0; for patch in $(PORTS_MUTANTS); do \
	  mutant=$$(basename $$patch .patch); dir=$(PORTS_MUTANTS_DIR)/$$mutant; \
	  mkdir -p $$dir; cp -r $(GRADE_SRC)/rtl $$dir/; \
	  if ! patch -s -p1 -d $$dir < $$patch; then \
	    echo "$$mutant: FAIL, the patch does not apply" | tee -a $(PORTS_MUTANTS_DIR)/summary.txt; status=1; continue; \
	  fi; \
	  if ! $(BENCH_BUILD) -Mdir $$dir/obj $(addprefix $$dir/,$(RTL_FILES)) $(PORTS_MUTANTS_DIR)/tb/bracer_tb_pkg.sv \
	    $(PORTS_MUTANTS_DIR)/tb/bracer_ecc_tb.sv > $$dir/build.log 2>&1; then \
	    echo "$$mutant: FAIL, the bench does not build" | tee -a $(PORTS_MUTANTS_DIR)/summary.txt; status=1; continue; \
	  fi; \
	  new=0; locked=0; first=; \
	  while read -r args; do \
	    name=$${args%% *}; name=$${name#+test=}; log=$$dir/$$name.log; \
	    timeout 600 $$dir/obj/bench $$args < /dev/null > $$log 2>&1; code=$$?; \
	    if [ $$code -eq 0 ] && $(call BENCH_PASSED,$$log); then continue; fi; \
	    case " $(PORTS_BENCH_RUNS) " in \
	      *" $$name "*) new=$$((new + 1)); \
	        [ -n "$$first" ] || first="$$name, $$($(call BENCH_FIRST_ERROR,$$log) || tail -1 $$log)";; \
	      *) locked=$$((locked + 1));; \
	    esac; \
	  done < $(PORTS_MUTANTS_DIR)/runs.txt; \
	  if [ $$new -gt 0 ]; then verdict="caught by $$first"; else verdict="FAIL, no new run fails"; status=1; fi; \
	  echo "$$mutant: $$verdict; new runs failed $$new of $(words $(PORTS_BENCH_RUNS)), locked runs failed $$locked" \
	    | tee -a $(PORTS_MUTANTS_DIR)/summary.txt; \
	done; \
	if [ $$status -ne 0 ]; then echo 'grade-ports-mutants: FAIL'; exit 1; fi; \
	echo 'grade-ports-mutants: PASS'

# The history copy one cycle late on its way to the slot table. With the copy-valid wait the
# grade must pass every locked run. Without it the same late copy must break a run, through the
# fetch assertion or a wrong return, because the specification leaves normal mode no margin. The
# counters of the hold patch then give, for each mode, the first copy delay at which the hold
# rises for a late copy: one more than the margin (0 in normal mode, 2 in lockstep), and never
# at or below it.
GRADE_LATE_COPY_PATCH ?= derivative/$(GRADE_NAME)/late_copy.patch
GRADE_NO_COPY_WAIT_PATCH ?= derivative/$(GRADE_NAME)/no_copy_wait.patch
GRADE_LATE_COPY_HOLD_PATCH ?= derivative/$(GRADE_NAME)/late_copy_hold.patch
GRADE_LATE_COPY_HOLD_TB_PATCH ?= derivative/$(DERIV_NAME)/late_copy_hold_tb.patch
GRADE_LATE_COPY_DIR = $(GRADE_DIR)/checks/late_copy
GRADE_COPY_MARGIN_NORMAL := 0
GRADE_COPY_MARGIN_LOCKSTEP := 2
GRADE_COPY_SCAN := 1 2 3 4

grade-late-copy: grade-src
	rm -rf $(GRADE_LATE_COPY_DIR)
	mkdir -p $(GRADE_LATE_COPY_DIR)
	$(GRADE_LOCKED_RUNS) > $(GRADE_LATE_COPY_DIR)/runs.txt

# grade and grade without the copy wait, both with the late copy
	for side in grade no_wait; do \
	  mkdir -p $(GRADE_LATE_COPY_DIR)/$$side; cp -r $(GRADE_SRC)/rtl $(GRADE_LATE_COPY_DIR)/$$side/; \
	  patch -s -p1 -d $(GRADE_LATE_COPY_DIR)/$$side < $(GRADE_LATE_COPY_PATCH) || exit 1; \
	done
	patch -s -p1 -d $(GRADE_LATE_COPY_DIR)/no_wait < $(GRADE_NO_COPY_WAIT_PATCH)
	for side in grade no_wait; do \
	  $(BENCH_BUILD) -Mdir $(GRADE_LATE_COPY_DIR)/$$side/obj $(addprefix $(GRADE_LATE_COPY_DIR)/$$side/,$(RTL_FILES)) \
	    $(GRADE_SRC)/tb/bracer_tb_pkg.sv $(GRADE_SRC)/tb/bracer_ecc_tb.sv > $(GRADE_LATE_COPY_DIR)/$$side/build.log 2>&1 \
	    || { grep -A4 '%Error' $(GRADE_LATE_COPY_DIR)/$$side/build.log | head -20; exit 1; }; \
	done

# copy delays of the scan, each in a copy with the hold counters
	cp -r $(GRADE_SRC)/tb $(GRADE_LATE_COPY_DIR)/
	patch -s -p1 -d $(GRADE_LATE_COPY_DIR) < $(GRADE_LATE_COPY_HOLD_TB_PATCH)
	for delay in $(GRADE_COPY_SCAN); do \
	  dir=$(GRADE_LATE_COPY_DIR)/delay_$$delay; mkdir -p $$dir; cp -r $(GRADE_SRC)/rtl $$dir/; \
	  patch -s -p1 -d $$dir < $(GRADE_LATE_COPY_HOLD_PATCH) || exit 1; \
	  sed -i "s/^  localparam int COPY_DELAY = [0-9]*;$$/  localparam int COPY_DELAY = $$delay;/" $$dir/rtl/bracer_ecc.sv; \
	  grep -qx "  localparam int COPY_DELAY = $$delay;" $$dir/rtl/bracer_ecc.sv || { echo "grade-late-copy: no delay $$delay"; exit 1; }; \
	  $(BENCH_BUILD) -Mdir $$dir/obj $(addprefix $$dir/,$(RTL_FILES)) $(GRADE_LATE_COPY_DIR)/tb/bracer_tb_pkg.sv \
	    $(GRADE_LATE_COPY_DIR)/tb/bracer_ecc_tb.sv > $$dir/build.log 2>&1 \
	    || { grep -A4 '%Error' $$dir/build.log | head -20; exit 1; }; \
	done

# The grade passes only if all of its runs pass, and without the wait only if a run fails and
# every failure starts with the assertion or a wrong return.
	@summary=$(GRADE_LATE_COPY_DIR)/summary.txt; status=0; \
	for side in grade no_wait; do \
	  runs=0; failed=0; other=0; \
	  while read -r args; do \
	    name=$${args%% *}; name=$${name#+test=}; log=$(GRADE_LATE_COPY_DIR)/$$side/$$name.log; runs=$$((runs + 1)); \
	    timeout 300 $(GRADE_LATE_COPY_DIR)/$$side/obj/bench $$args < /dev/null > $$log 2>&1; code=$$?; \
	    if [ $$code -eq 0 ] && $(call BENCH_PASSED,$$log); then \
	      echo "$$side $$name: PASS"; \
	    else \
	      failed=$$((failed + 1)); \
	      first=$$($(call BENCH_FIRST_ERROR,$$log) || tail -1 $$log); \
	      echo "$$first" | grep -q '$(LATE_COPY_CAUSE)' || other=$$((other + 1)); \
	      echo "$$side $$name: FAIL, $$first"; \
	    fi; \
	  done < $(GRADE_LATE_COPY_DIR)/runs.txt; \
	  if [ $$side = grade ]; then \
	    [ $$failed -eq 0 ] && verdict=PASS || { verdict=FAIL; status=1; }; \
	    echo "grade with the late copy: $$verdict, $$failed of $$runs runs failed"; \
	  else \
	    [ $$failed -ne 0 ] && [ $$other -eq 0 ] && verdict=PASS || { verdict=FAIL; status=1; }; \
	    echo "grade without the copy wait, with the late copy: $$verdict, $$failed of $$runs runs failed, $$other for another cause"; \
	  fi; \
	done > $$summary; \
	echo >> $$summary; \
	printf '%-6s %14s %15s %10s %s\n' delay 'normal cycles' 'lockstep cycles' assertion runs >> $$summary; \
	first_normal=none; first_lockstep=none; fired=0; \
	for delay in $(GRADE_COPY_SCAN); do \
	  dir=$(GRADE_LATE_COPY_DIR)/delay_$$delay; normal=0; lockstep=0; assertion=0; failed=; \
	  while read -r args; do \
	    name=$${args%% *}; name=$${name#+test=}; log=$$dir/$$name.log; \
	    timeout 300 $$dir/obj/bench $$args < /dev/null > $$log 2>&1; code=$$?; \
	    cycles=$$($(call HOLD_COUNT,$$log,cycles)); in_lockstep=$$($(call HOLD_COUNT,$$log,in lockstep)); \
	    [ -n "$$cycles" ] || { failed="$$failed $$name(no counts)"; continue; }; \
	    normal=$$((normal + cycles - in_lockstep)); lockstep=$$((lockstep + in_lockstep)); \
	    grep -q '$(LATE_COPY_HOLD_FETCH)' $$log && assertion=$$((assertion + 1)); \
	    { [ $$code -eq 0 ] && $(call BENCH_PASSED,$$log); } || failed="$$failed $$name"; \
	  done < $(GRADE_LATE_COPY_DIR)/runs.txt; \
	  [ $$normal -gt 0 ] && [ $$first_normal = none ] && first_normal=$$delay; \
	  [ $$lockstep -gt 0 ] && [ $$first_lockstep = none ] && first_lockstep=$$delay; \
	  fired=$$((fired + assertion)); \
	  printf '%-6s %14s %15s %10s %s\n' $$delay $$normal $$lockstep $$assertion "$${failed:- all pass}" >> $$summary; \
	done; \
	echo >> $$summary; \
	for mode in normal:$(GRADE_COPY_MARGIN_NORMAL) lockstep:$(GRADE_COPY_MARGIN_LOCKSTEP); do \
	  name=$${mode%%:*}; margin=$${mode#*:}; \
	  [ $$name = normal ] && first=$$first_normal || first=$$first_lockstep; \
	  if [ $$first = none ]; then \
	    echo "$$name mode, margin $$margin: FAIL, no hold up to delay $(lastword $(GRADE_COPY_SCAN))" >> $$summary; status=1; \
	  elif [ $$first -le $$margin ]; then \
	    echo "$$name mode, margin $$margin: FAIL, hold at delay $$first, within the margin" >> $$summary; status=1; \
	  elif [ $$first -gt $$((margin + 1)) ]; then \
	    echo "$$name mode, margin $$margin: FAIL, first hold at delay $$first, so no run reaches the latest copy" >> $$summary; status=1; \
	  else \
	    echo "$$name mode, margin $$margin: PASS, first hold at delay $$first" >> $$summary; \
	  fi; \
	done; \
	if [ $$fired -ne 0 ]; then echo "fetch assertion with the copy wait: FAIL, $$fired runs" >> $$summary; status=1; fi; \
	[ $$status -eq 0 ] && echo 'grade-late-copy: PASS' >> $$summary || echo 'grade-late-copy: FAIL' >> $$summary; \
	cat $$summary; exit $$status

# The history copy delayed 12 cycles, past the margins of both modes. The copy comes one edge
# later than in release 2.0, so 12 puts it as far past the fetch as 13 did there, and every first
# pass stays within the 10-cycle bound. The verdicts, corners and counters are those of
# check-late-copy-hold, at the grade's period, with the reset run of its bench patch.
GRADE_LATE_COPY_HOLD_DIR = $(GRADE_DIR)/checks/late_copy_hold

grade-late-copy-hold: grade-src
	rm -rf $(GRADE_LATE_COPY_HOLD_DIR)
	mkdir -p $(GRADE_LATE_COPY_HOLD_DIR)
	$(GRADE_LOCKED_RUNS) > $(GRADE_LATE_COPY_HOLD_DIR)/runs.txt
	echo '$(LATE_COPY_HOLD_RESET_RUN) +period_ns=$(GRADE_PERIOD_NS)' >> $(GRADE_LATE_COPY_HOLD_DIR)/runs.txt

	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_LATE_COPY_HOLD_DIR)/
	patch -s -p1 -d $(GRADE_LATE_COPY_HOLD_DIR) < $(GRADE_LATE_COPY_HOLD_PATCH)
	patch -s -p1 -d $(GRADE_LATE_COPY_HOLD_DIR) < $(GRADE_LATE_COPY_HOLD_TB_PATCH)
	$(call grade_bench_build,$(GRADE_LATE_COPY_HOLD_DIR),$(addprefix $(GRADE_LATE_COPY_HOLD_DIR)/,$(RTL_FILES)),$(GRADE_LATE_COPY_HOLD_DIR)/obj)

# runs
	@summary=$(GRADE_LATE_COPY_HOLD_DIR)/summary.txt; status=0; \
	cycles=0; lockstep=0; ready=0; waiting=0; held=0; reset=0; bypass=0; \
	printf '%-24s %7s %7s %9s %9s %8s %7s %7s %7s  %s\n' run cycles raised lockstep rr_ready waiting held mrst_n bypass verdict > $$summary; \
	while read -r args; do \
	  name=$${args%% *}; name=$${name#+test=}; log=$(GRADE_LATE_COPY_HOLD_DIR)/$$name.log; \
	  timeout 300 $(GRADE_LATE_COPY_HOLD_DIR)/obj/bench $$args < /dev/null > $$log 2>&1; code=$$?; \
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
	done < $(GRADE_LATE_COPY_HOLD_DIR)/runs.txt; \
	failed=$$(grep -c '  FAIL' $$summary); \
	delay=$$(sed -n 's/^late copy hold: delay \([0-9]*\),.*/\1/p' $(GRADE_LATE_COPY_HOLD_DIR)/*.log | sort -u | paste -sd ' '); \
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
	echo "grade-late-copy-hold: $$verdict" >> $$summary; \
	cat $$summary; exit $$status
