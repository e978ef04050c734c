# Tests of release 3.1's port registers and of its history copy timing, on the grade's patched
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

# The history copy one cycle late on its way to the slot table, and the copy margins measured.
# With the copy-valid wait the grade must pass every locked run and the copy search of the
# grade's bench patch with the late copy. Without the wait the same late copy must break a run,
# through the fetch assertion or a wrong return, because the specification leaves normal mode no
# margin. Then the grade's own RTL, with a monitor that only simulation reads, runs the copy
# search and gives for each mode the least margin between a read's copy and its check, by what
# was ahead of its lookup at acceptance: nothing waiting, a waiting lookup, or the skid entry.
# The first two must equal the margins that the specification derives (reached, and never
# less), and the third may not fall below the bound of a copy 25 cycles after its lookup.
# A scan of copy delays with the hold's counters, this check's earlier form, cannot tell these
# classes apart: the skid entry's late copies raise the hold at every delay.
GRADE_LATE_COPY_PATCH ?= derivative/$(GRADE_NAME)/late_copy.patch
GRADE_NO_COPY_WAIT_PATCH ?= derivative/$(GRADE_NAME)/no_copy_wait.patch
GRADE_LATE_COPY_HOLD_PATCH ?= derivative/$(GRADE_NAME)/late_copy_hold.patch
GRADE_LATE_COPY_HOLD_TB_PATCH ?= derivative/$(DERIV_NAME)/late_copy_hold_tb.patch
GRADE_COPY_SEARCH_TB_PATCH ?= derivative/$(GRADE_NAME)/copy_search_tb.patch
GRADE_COPY_MARGIN_PATCH ?= derivative/$(GRADE_NAME)/copy_margin.patch
GRADE_COPY_SEARCH_RUN = +test=copy_search +lanes=4 +period_ns=$(GRADE_PERIOD_NS) +rounds=6000 +lockstep_rounds=32000 +limit_us=5000
GRADE_LATE_COPY_DIR = $(GRADE_DIR)/checks/late_copy
# mode:class:least, class 0 nothing waiting ahead (exact), 1 a waiting lookup ahead (exact),
# 2 the skid entry (bound)
GRADE_COPY_MARGINS ?= normal:0:0 normal:1:0 normal:2:-11 lockstep:0:2 lockstep:1:1 lockstep:2:-10

grade-late-copy: grade-src
	rm -rf $(GRADE_LATE_COPY_DIR)
	mkdir -p $(GRADE_LATE_COPY_DIR)
	$(GRADE_LOCKED_RUNS) > $(GRADE_LATE_COPY_DIR)/runs.txt
	echo "$(GRADE_COPY_SEARCH_RUN)" >> $(GRADE_LATE_COPY_DIR)/runs.txt

# the bench copy with the hold counters' reset run and the copy search
	cp -r $(GRADE_SRC)/tb $(GRADE_LATE_COPY_DIR)/
	patch -s -p1 -d $(GRADE_LATE_COPY_DIR) < $(GRADE_LATE_COPY_HOLD_TB_PATCH)
	patch -s -p1 -d $(GRADE_LATE_COPY_DIR) < $(GRADE_COPY_SEARCH_TB_PATCH)

# grade and grade without the copy wait, both with the late copy, and the grade with the monitor,
# built side by side
	for side in grade no_wait margin; do \
	  mkdir -p $(GRADE_LATE_COPY_DIR)/$$side; cp -r $(GRADE_SRC)/rtl $(GRADE_LATE_COPY_DIR)/$$side/; \
	done
	patch -s -p1 -d $(GRADE_LATE_COPY_DIR)/grade < $(GRADE_LATE_COPY_PATCH)
	patch -s -p1 -d $(GRADE_LATE_COPY_DIR)/no_wait < $(GRADE_LATE_COPY_PATCH)
	patch -s -p1 -d $(GRADE_LATE_COPY_DIR)/no_wait < $(GRADE_NO_COPY_WAIT_PATCH)
	patch -s -p1 -d $(GRADE_LATE_COPY_DIR)/margin < $(GRADE_COPY_MARGIN_PATCH)
	@status=0; pids=; for side in grade no_wait margin; do \
	  { $(BENCH_BUILD) -Mdir $(GRADE_LATE_COPY_DIR)/$$side/obj $(addprefix $(GRADE_LATE_COPY_DIR)/$$side/,$(RTL_FILES)) \
	      $(GRADE_LATE_COPY_DIR)/tb/bracer_tb_pkg.sv $(GRADE_LATE_COPY_DIR)/tb/bracer_ecc_tb.sv \
	      > $(GRADE_LATE_COPY_DIR)/$$side/build.log 2>&1 \
	    || { grep -A4 '%Error' $(GRADE_LATE_COPY_DIR)/$$side/build.log | head -20; exit 1; }; } & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { echo 'grade-late-copy: FAIL, a bench does not build'; exit 1; }

# The grade passes only if all of its runs pass, and without the wait only if a run fails and
# every failure starts with the assertion or a wrong return. The two sides and the copy search
# with the monitor run side by side.
	@summary=$(GRADE_LATE_COPY_DIR)/summary.txt; log=$(GRADE_LATE_COPY_DIR)/margin/copy_search.log; \
	{ timeout 900 $(GRADE_LATE_COPY_DIR)/margin/obj/bench $(GRADE_COPY_SEARCH_RUN) < /dev/null > $$log 2>&1; \
	  echo $$? > $(GRADE_LATE_COPY_DIR)/margin/exit; } & \
	for side in grade no_wait; do \
	  ( runs=0; failed=0; other=0; \
	    while read -r args; do \
	      name=$${args%% *}; name=$${name#+test=}; log=$(GRADE_LATE_COPY_DIR)/$$side/$$name.log; runs=$$((runs + 1)); \
	      timeout 600 $(GRADE_LATE_COPY_DIR)/$$side/obj/bench $$args < /dev/null > $$log 2>&1; code=$$?; \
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
	      [ $$failed -eq 0 ] && verdict=PASS || verdict=FAIL; \
	      echo "grade with the late copy: $$verdict, $$failed of $$runs runs failed"; \
	    else \
	      [ $$failed -ne 0 ] && [ $$other -eq 0 ] && verdict=PASS || verdict=FAIL; \
	      echo "grade without the copy wait, with the late copy: $$verdict, $$failed of $$runs runs failed, $$other for another cause"; \
	    fi ) > $(GRADE_LATE_COPY_DIR)/$$side/summary.txt & \
	done; wait; \
	cat $(GRADE_LATE_COPY_DIR)/grade/summary.txt $(GRADE_LATE_COPY_DIR)/no_wait/summary.txt > $$summary; \
	status=0; \
	grep -qx 'grade with the late copy: PASS, .*' $$summary || status=1; \
	grep -qx 'grade without the copy wait, with the late copy: PASS, .*' $$summary || status=1; \
	echo >> $$summary; \
	code=$$(cat $(GRADE_LATE_COPY_DIR)/margin/exit 2> /dev/null || echo none); \
	if [ "$$code" = 0 ] && $(call BENCH_PASSED,$$log); then \
	  echo "copy search with the margin monitor: PASS" >> $$summary; \
	else \
	  echo "copy search with the margin monitor: FAIL, $$($(call BENCH_FIRST_ERROR,$$log) || tail -1 $$log)" >> $$summary; status=1; \
	fi; \
	for item in $(GRADE_COPY_MARGINS); do \
	  mode=$${item%%:*}; rest=$${item#*:}; class=$${rest%%:*}; bound=$${rest#*:}; \
	  line=$$(grep "^copy margin: *$$mode class $$class reads " $$log); \
	  reads=$$(echo "$$line" | sed -n 's/.* reads \([0-9]*\) least \(-*[0-9]*\) at least \([0-9]*\),.*/\1/p'); \
	  least=$$(echo "$$line" | sed -n 's/.* reads \([0-9]*\) least \(-*[0-9]*\) at least \([0-9]*\),.*/\2/p'); \
	  if [ -z "$$reads" ] || [ -z "$$least" ]; then \
	    echo "$$mode class $$class: FAIL, no margin line" >> $$summary; status=1; continue; \
	  fi; \
	  if [ $$reads -eq 0 ]; then \
	    verdict="FAIL, no read"; status=1; \
	  elif [ $$least -lt $$bound ]; then \
	    verdict="FAIL, below $$bound"; status=1; \
	  elif [ $$class -ne 2 ] && [ $$least -ne $$bound ]; then \
	    verdict="FAIL, $$bound not reached"; status=1; \
	  else \
	    verdict=PASS; \
	  fi; \
	  echo "$$mode class $$class, derived $$bound: $$verdict; $$(echo "$$line" | sed 's/^copy margin: *//')" >> $$summary; \
	done; \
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
