# Rate runs of release 3.1 at its own mclk period against the DDR5-7200 channel, on the grade's
# patched copy, with the benches and formulas of the four-lane derivative
GRADE_PERIOD_NS = $(shell python3 -c "import json; print(next(c['period_ns'] for c in \
	json.load(open('derivative/$(GRADE_NAME)/design.json'))['clocks'] if c['port'] == 'mclk'))")
GRADE_CHANNEL_GBPS := 57.6

.PHONY: grade-arrival grade-rate

# longest arrival time
GRADE_ARRIVAL_SRC = $(GRADE_SRC)
GRADE_ARRIVAL_RTL = $(GRADE_RTL)
GRADE_ARRIVAL_DIR = $(GRADE_DIR)/arrival
GRADE_ARRIVAL_CHECKS = $(GRADE_DIR)/checks/arrival
GRADE_ARRIVAL_PATCHES = derivative/6400/arrival_tb.patch
GRADE_ARRIVAL_PERIOD_NS = $(GRADE_PERIOD_NS)
GRADE_ARRIVAL_MIN_GBPS = $(GRADE_CHANNEL_GBPS)

grade-arrival: grade-src
	$(call arrival_runs,GRADE_ARRIVAL)

# Retry shares and history changes. The bound 64 / (1 + 2c) B per cycle of one table meets the
# channel at c = 0.117, so the claim on one table stops at 0.11 and 0.125 runs unclaimed.
GRADE_RATE_SRC = $(GRADE_SRC)
GRADE_RATE_RTL = $(GRADE_RTL)
GRADE_RATE_DIR = $(GRADE_DIR)/rate
GRADE_RATE_CHECKS = $(GRADE_DIR)/checks/rate
GRADE_RATE_PATCHES = $(GRADE_ARRIVAL_PATCHES) derivative/6400-spare/rate_tb.patch
GRADE_RATE_PERIOD_NS = $(GRADE_PERIOD_NS)
GRADE_RATE_RUNS := retry_normal:0.05:64 retry_lockstep:0.05:64 retry_normal:0.2:64 retry_lockstep:0.2:64 \
	retry_normal:0.25:64 retry_lockstep:0.25:64 retry_normal:0.2:52 retry_lockstep:0.2:52 \
	change_spread:0.625:32 change_spread:0.75:32 change_spread:1:32 \
	change_table:0.11:32 change_table:0.125:32 change_table:0.25:32
GRADE_RATE_CLAIMED := retry_normal:0.2:52 retry_lockstep:0.2:52 change_spread:0.625:32 change_spread:0.75:32 \
	change_spread:1:32 change_table:0.11:32
GRADE_RATE_CHANNEL_GBPS = $(GRADE_CHANNEL_GBPS)

grade-rate: grade-src
	$(call rate_runs,GRADE_RATE)
