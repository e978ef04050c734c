# The locked runs of release 3.1 with mclk at 1.0 ns in place of the grade's own period, on the
# grade's patched copy and its copy of the bench. Every run must end in BENCH PASS.
GRADE_BENCH_DESIGN ?= derivative/$(GRADE_NAME)/design.json
GRADE_BENCH_DIR ?= $(GRADE_DIR)/checks/bench_1ns
GRADE_BENCH_PERIOD_NS := 1

.PHONY: grade-bench-1ns

grade-bench-1ns: grade-src
	rm -rf $(GRADE_BENCH_DIR)
	mkdir -p $(GRADE_BENCH_DIR)
	python3 -c "import json, re, sys; runs = json.load(open('$(GRADE_BENCH_DESIGN)'))['bench']['plusargs']; \
	  sys.exit('no run in $(GRADE_BENCH_DESIGN)') if not runs else None; \
	  sys.exit('a run without +period_ns') if any('+period_ns=' not in r for r in runs) else None; \
	  print('\n'.join(re.sub(r'\+period_ns=\S+', '+period_ns=$(GRADE_BENCH_PERIOD_NS)', r) for r in runs))" \
	  > $(GRADE_BENCH_DIR)/runs.txt
	$(BENCH_BUILD) -Mdir $(GRADE_BENCH_DIR)/obj $(GRADE_RTL) $(GRADE_SRC)/tb/bracer_tb_pkg.sv $(GRADE_SRC)/tb/bracer_ecc_tb.sv \
	  > $(GRADE_BENCH_DIR)/build.log 2>&1 || { grep -A4 '%Error' $(GRADE_BENCH_DIR)/build.log | head -20; exit 1; }
	@status=0; while read -r args; do \
	  name=$${args%% *}; name=$${name#+test=}; log=$(GRADE_BENCH_DIR)/$$name.log; \
	  $(GRADE_BENCH_DIR)/obj/bench $$args < /dev/null > $$log 2>&1; code=$$?; \
	  figures=$$(awk '$$1 == "FIGURE" && $$2 != "cycles" { printf ", %s %s", $$2, $$3 }' $$log); \
	  if [ $$code -eq 0 ] && $(call BENCH_PASSED,$$log); then \
	    verdict=PASS; \
	  else \
	    verdict="FAIL, $$($(call BENCH_FIRST_ERROR,$$log) || tail -1 $$log)"; \
	    status=1; \
	  fi; \
	  echo "$$name at $(GRADE_BENCH_PERIOD_NS) ns: $$verdict$$figures" | tee -a $(GRADE_BENCH_DIR)/summary.txt; \
	done < $(GRADE_BENCH_DIR)/runs.txt; \
	if [ $$status -ne 0 ]; then echo 'grade-bench-1ns: FAIL'; exit 1; fi; \
	echo 'grade-bench-1ns: PASS'
