# Testbench in Verilator and in Poppy

BENCH_BUILD ?= build/bench
BENCH_THREADS ?= 4
BENCH_TOP ?= kudu_dde_tb
BENCH_PERIOD_NS ?= 0.6666
BENCH_RUNS ?= tb/runs.txt
BENCH_DEFINES ?=
BENCH_RTL ?= rtl/kudu_pkg.sv $(filter-out rtl/kudu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB ?= tb
BENCH_SOURCES = $(BENCH_RTL) $(sort $(wildcard $(BENCH_TB)/models/*.v)) $(BENCH_TB)/kudu_tb_pkg.sv $(BENCH_TB)/kudu_dde_tb.sv
BENCH_VERILATOR = $(BENCH_BUILD)/verilator/$(BENCH_TOP)

.PHONY: bench bench-long bench-lanes bench-poppy bench-model

# Run each line of the run list through a command, keep a log per run, and count the runs that end
# with BENCH PASS. $(1) is the log folder, $(2) the command that takes the plusargs, $(3) options
# added for a run that asks for a random start state (+verilator+rand+reset+2).
define bench_loop
	@total=$$(grep -c . $(BENCH_RUNS)); index=0; passed=0; failed=0; \
	mkdir -p $(1); \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  index=$$((index + 1)); \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  log=$(1)/$$name.log; \
	  extra=; case "$$args" in *rand+reset*) extra="$(3)";; esac; \
	  start=$$(date +%s.%N); \
	  $(2) $$extra $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  grep -h '^FIGURE' $$log | sed 's/^/    /'; \
	  printf 'bench %2d/%d %-60s %s %6.1f s\n' $$index $$total "$$args" $$verdict $$seconds; \
	  [ $$verdict = pass ] || grep -m 5 'BENCH FAIL' $$log | sed 's/^/    /'; \
	done < $(BENCH_RUNS); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# Verilator, built once as the sign-off check builds it
$(BENCH_VERILATOR): $(BENCH_SOURCES)
	@mkdir -p $(@D)
	@echo "bench: building $(BENCH_TOP) in Verilator"
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $(BENCH_DEFINES) \
	  --top-module $(BENCH_TOP) -Mdir $(@D) -o $(BENCH_TOP) $(BENCH_SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

bench: $(BENCH_VERILATOR)
	$(call bench_loop,$(BENCH_BUILD)/verilator/runs,$(BENCH_VERILATOR),)

# Runs too long for the sign-off's time budget, from their own list
BENCH_LONG_RUNS ?= tb/runs_long.txt

bench-long: $(BENCH_VERILATOR)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) BENCH_RUNS=$(BENCH_LONG_RUNS) bench

# The engine at fewer lanes, each count built in its own folder, with the chunk interval of each
BENCH_LANE_COUNTS ?= 1 2 3
BENCH_LANE_RUNS ?= tb/runs_lanes.txt

bench-lanes:
	@status=0; \
	for lanes in $(BENCH_LANE_COUNTS); do \
	  echo "bench-lanes: $$lanes lane(s)"; \
	  rm -rf $(BENCH_BUILD)/lanes$$lanes/verilator/runs; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory BENCH_BUILD=$(BENCH_BUILD)/lanes$$lanes \
	    BENCH_DEFINES=+define+KUDU_NUM_LANES=$$lanes BENCH_RUNS=$(BENCH_LANE_RUNS) bench || status=1; \
	done; \
	for lanes in $(BENCH_LANE_COUNTS); do \
	  figure=$$(cat $(BENCH_BUILD)/lanes$$lanes/verilator/runs/test=workload*.log 2>/dev/null \
	    | sed -n 's/^FIGURE chunk_interval_cycles //p'); \
	  echo "bench-lanes: $$lanes lane(s), chunk interval $${figure:-missing} cycles"; \
	  [ -n "$$figure" ] || status=1; \
	done; \
	exit $$status

# Poppy, four-state, compiling once into its cache
$(BENCH_BUILD)/poppy/files.f: $(BENCH_SOURCES)
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(BENCH_SOURCES)) > $@

bench-poppy: $(BENCH_BUILD)/poppy/files.f
	$(call bench_loop,$(BENCH_BUILD)/poppy/runs,poppy sim -f $(BENCH_BUILD)/poppy/files.f --top $(BENCH_TOP) \
	  --timescale 1ns/1ps --threads $(BENCH_THREADS) --cache $(BENCH_BUILD)/poppy/cache,--two-state=random:8 \
	  --two-state-module kudu_dde)

# Reference model self test, and the fingerprints that the Verilator runs printed
bench-model:
	python3 model/kudu_model.py
	python3 model/kudu_model.py --check-log $(wildcard $(BENCH_BUILD)/verilator/runs/test=latency*.log) \
	  $(wildcard $(BENCH_BUILD)/verilator/runs/test=dedup*.log)
