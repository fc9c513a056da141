# kudu_dde clock, slack and floorplan checks

# Timing reports read this stage, and the final stage's extracted parasitics when they are for it
TIMING_STAGE ?= 13_final
export TIMING_STAGE
ifeq ($(TIMING_STAGE),13_final)
timing_spef = $(BUILD_DIR)/final.spef
endif

.PHONY: clock-report clock-report-fail bank-slack check-floorplan-bad hold-buffers hold-buffers-fail farthest-banks \
  farthest-banks-fail route-checks-fail

# Limits of release 1.1: clk insertion at SS at the latest register (ps), and hold buffers in all and on
# register-to-register paths inside clk
CLOCK_INSERTION_LIMIT ?= 300
HOLD_BUFFER_LIMIT ?= 6000
HOLD_BUFFER_CLOCK_LIMIT ?= 2000
export CLOCK_INSERTION_LIMIT HOLD_BUFFER_LIMIT HOLD_BUFFER_CLOCK_LIMIT

# A check over its limit passes on only as a miss listed in signoff/pending under its own key
listed_miss = grep -q "^$(1) " signoff/pending 2>/dev/null

# The routed stages stop on router violations (router_drc) and wiring faults (wiring) unless signoff/pending lists
# them, and run again when these rows come or go
LISTED_ROUTING_MISSES := $(shell grep -oE '^(router_drc|wiring) ' signoff/pending 2>/dev/null)

# Farthest buffer and table banks from the south port registers, which the latency run of the testbench must measure,
# both in its own run list and in the sign-off's
farthest-banks: $(BUILD_DIR)/$(TIMING_STAGE).odb
	@mkdir -p $(BUILD_DIR)/logs
	@for runs in tb/runs.txt design.json; do \
	  echo "farthest banks: latency run of $$runs"; \
	  BENCH_RUNS=$$runs $(layout_run) -log $(BUILD_DIR)/logs/farthest_banks.log flow/farthest_banks.tcl > /dev/null 2>&1 \
	    || { grep -E "farthest|Error" $(BUILD_DIR)/logs/farthest_banks.log; exit 1; }; \
	  grep "farthest" $(BUILD_DIR)/logs/farthest_banks.log; \
	done

# The same check against a run list that names the nearest banks, which it must reject
farthest-banks-fail: $(BUILD_DIR)/$(TIMING_STAGE).odb
	@mkdir -p $(BUILD_DIR)/logs
	@echo "+test=latency +buffer_bank=3 +table_bank=3 +seed=3" > $(BUILD_DIR)/logs/runs_nearest.txt
	@if BENCH_RUNS=$(BUILD_DIR)/logs/runs_nearest.txt $(layout_run) -log $(BUILD_DIR)/logs/farthest_banks_fail.log \
	  flow/farthest_banks.tcl > /dev/null 2>&1; then \
	  echo "farthest-banks-fail: the check passed a run list with the nearest banks"; exit 1; \
	fi
	@grep -o "the latency run measures .*" $(BUILD_DIR)/logs/farthest_banks_fail.log | head -1
	@echo "farthest-banks-fail: the check failed as it must"


# Clock insertion, port register skew and SRAM clock lead, one session for each mode and corner
clock-report: $(BUILD_DIR)/$(TIMING_STAGE).odb
	@mkdir -p $(BUILD_DIR)/logs
	@for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "clock report: $$mode mode, $$corner corner"; \
	    log=$(BUILD_DIR)/logs/clock_$${mode}_$$corner.log; \
	    MODE=$$mode CORNER=$$corner TIMING_SPEF=$(timing_spef) \
	      $(layout_run) -log $$log flow/clock_report.tcl > /dev/null 2>&1 || \
	      if grep -q "over the limit" $$log && $(call listed_miss,clock_insertion); then \
	        echo "clock report: insertion over the limit, a miss listed in signoff/pending"; \
	      else tail -30 $$log; exit 1; fi; \
	    cat $(BUILD_DIR)/reports/clock_$${mode}_$$corner.txt; \
	  done; \
	done

# The insertion limit on the same layout with a limit of 100 ps, which it must fail
clock-report-fail: $(BUILD_DIR)/$(TIMING_STAGE).odb
	@mkdir -p $(BUILD_DIR)/logs
	@if MODE=func CORNER=slow TIMING_SPEF=$(timing_spef) CLOCK_INSERTION_LIMIT=100 $(layout_run) \
	  -log $(BUILD_DIR)/logs/clock_report_fail.log flow/clock_report.tcl > /dev/null 2>&1; then \
	  echo "clock-report-fail: the report passed a limit of 100 ps"; exit 1; \
	fi
	@grep -o "clk insertion of .*" $(BUILD_DIR)/logs/clock_report_fail.log | head -1
	@echo "clock-report-fail: the report failed as it must"

# Worst setup slack into and out of every bank and macro, slow corner, functional mode
# The record names the run (RUN_NAME, such as r3) and the commit of the checkout.
RUN_NAME ?=
RUN_COMMIT := $(shell git describe --always --dirty 2>/dev/null)
bank-slack: $(BUILD_DIR)/$(TIMING_STAGE).odb
	@test -n "$(RUN_NAME)" || { echo "bank-slack: give the run's name, as in make bank-slack RUN_NAME=r3"; exit 1; }
	@test -n "$(RUN_COMMIT)" || { echo "bank-slack: the checkout has no commit"; exit 1; }
	@mkdir -p $(BUILD_DIR)/logs
	corner=slow; MODE=func CORNER=$$corner TIMING_SPEF=$(timing_spef) RUN_NAME=$(RUN_NAME) RUN_COMMIT=$(RUN_COMMIT) \
	  $(layout_run) -log $(BUILD_DIR)/logs/bank_slack.log flow/bank_slack.tcl > /dev/null 2>&1 \
	  || { tail -30 $(BUILD_DIR)/logs/bank_slack.log; exit 1; }
	@grep -E "^(bank slack|worst)" $(BUILD_DIR)/logs/bank_slack.log
	@cat $(BUILD_DIR)/reports/bank_slack.rst

# The floorplan check on bad copies of a stage's DEF, each of which it must reject
# Given the abstract (PIN_ABSTRACT), it also gets a pin table with two bus bits swapped.
BAD_COPY_STAGE ?= 7_resize
check-floorplan-bad: $(BUILD_DIR)/$(BAD_COPY_STAGE).odb
	python3 scripts/check_floorplan_bad.py --def $(BUILD_DIR)/$(BAD_COPY_STAGE).def --jobs $(THREADS) \
	  --config flow/config.mk --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  $(if $(PIN_ABSTRACT),--abstract $(PIN_ABSTRACT))

# Hold buffers of the final database by the class of path they serve
hold-buffers: $(BUILD_DIR)/$(TIMING_STAGE).odb
	@mkdir -p $(BUILD_DIR)/logs
	@CORNER=slow $(layout_run) -log $(BUILD_DIR)/logs/hold_buffers.log flow/hold_buffers.tcl > /dev/null 2>&1 || \
	  if grep -q "over the limits" $(BUILD_DIR)/logs/hold_buffers.log && $(call listed_miss,hold_buffers); then \
	    echo "hold buffers: over the limits, a miss listed in signoff/pending"; \
	  else tail -30 $(BUILD_DIR)/logs/hold_buffers.log; exit 1; fi
	@cat $(BUILD_DIR)/reports/hold_buffers.txt

# The same count with limits of 100, which it must fail
hold-buffers-fail: $(BUILD_DIR)/$(TIMING_STAGE).odb
	@mkdir -p $(BUILD_DIR)/logs
	@if CORNER=slow HOLD_BUFFER_LIMIT=100 HOLD_BUFFER_CLOCK_LIMIT=100 $(layout_run) \
	  -log $(BUILD_DIR)/logs/hold_buffers_fail.log flow/hold_buffers.tcl > /dev/null 2>&1; then \
	  echo "hold-buffers-fail: the count passed limits of 100"; exit 1; \
	fi
	@grep -o "[0-9]* hold buffers, .* are over the limits" $(BUILD_DIR)/logs/hold_buffers_fail.log | head -1
	@echo "hold-buffers-fail: the count failed as it must"

# The routed stages' check of router violations and wiring on the route stage's database, clean and with bad inputs:
# a router report with one violation, none, one in another form, and one net's wiring removed, each of which it must
# reject
ROUTE_CHECK_STAGE ?= 11_route
route-checks-fail: $(BUILD_DIR)/$(ROUTE_CHECK_STAGE).odb
	@mkdir -p $(BUILD_DIR)/logs
	@ROUTE_CHECK_STAGE=$(ROUTE_CHECK_STAGE) $(layout_run) -log $(BUILD_DIR)/logs/route_checks_fail.log \
	  flow/route_checks_fail.tcl > /dev/null 2>&1 || { tail -30 $(BUILD_DIR)/logs/route_checks_fail.log; exit 1; }
	@grep -E "^(routed stage, clean report|one violation|no report|report in another form|wiring of .* removed): " \
	  $(BUILD_DIR)/logs/route_checks_fail.log
	@echo "route-checks-fail: the routing check failed on each bad input as it must"
