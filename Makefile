# kudu_dde build

BUILD_DIR ?= build/kudu_dde
FUNC_SDC = constraints/kudu_dde.func.sdc
SHIFT_SDC = constraints/kudu_dde.shift.sdc

include tools/tools.mk
include flow/config.mk
include flow/checks.mk
include tools/sim.mk

export BUILD_DIR
export FUNC_SDC
export SHIFT_SDC

# RTL sources, in the order design.json lists them
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= rtl/kudu_pkg.sv $(filter-out rtl/kudu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

.PHONY: all testbench synth floorplan macros pins grid scan place resize stitch cts groute route eco shift_eco hold_fast gds views equiv equiv-final equiv-final-fail report image image-routed image-units image-clock early check-floorplan ci signoff clean FORCE
.DELETE_ON_ERROR:

all: resize

stamps = $(BUILD_DIR)/stamps
logs = $(BUILD_DIR)/logs

$(stamps) $(logs):
	mkdir -p $@

# Content stamps
# A stamp holds the sums of a stage's files and the values of its settings. It is rewritten only when these change, so
# a stage runs again when the content of its inputs changes, never because a file was only touched.
define stamp
$(stamps)/$(1).sha: $(2) FORCE | $(stamps)
	@{ sha256sum $(2); $(foreach name,$(3),echo '$(name)=$($(name))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $(1)"; fi
endef

layout_common = flow/common.tcl flow/procs.tcl

$(eval $(call stamp,synth,tools/synth.tcl $(FUNC_SDC) $(RTL_FILES),SYNTH_VERSION SLOW_LIB_FILES MACRO_LIB_FILES \
  SYNTH_DONT_USE_CELLS CLOCK_GATE_CELL TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT))
$(eval $(call stamp,floorplan,$(layout_common) flow/floorplan.tcl $(BUILD_DIR)/synth/kudu_dde.v,LAYOUT_VERSION \
  TECH_LEF SC_LEF ADDITIONAL_LEFS CORE_UTILIZATION CORE_ASPECT_RATIO CELL_AREA_ESTIMATE CORE_MARGIN PLACE_SITE))
$(eval $(call stamp,macros,$(layout_common) flow/macros.tcl $(BUILD_DIR)/1_floorplan.odb,SOUTH_BAND_HEIGHT MACRO_CHANNEL \
  MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y))
$(eval $(call stamp,pins,$(layout_common) flow/pins.tcl $(BUILD_DIR)/2_macros.odb,IO_PLACER_H IO_PLACER_V SOUTH_PIN_PITCH \
  WEST_PIN_PITCH PDN_M5_STRAPS PDN_M6_STRAPS PDN_M7_STRAPS))
$(eval $(call stamp,grid,$(layout_common) flow/grid.tcl $(BUILD_DIR)/3_pins.odb,TAP_CELL_NAME TAPCELL_DISTANCE \
  MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PDN_M5_STRAPS PDN_M6_STRAPS PDN_M7_STRAPS PDN_M8_STRAPS PDN_M9_STRAPS \
  PDN_MACRO_M5_STRAPS MACRO_GRID_HALO))
$(eval $(call stamp,scan,$(layout_common) flow/scan.tcl $(BUILD_DIR)/4_grid.odb,SCAN_FLOP_MAP))
$(eval $(call stamp,place,$(layout_common) flow/place.tcl $(FUNC_SDC) $(BUILD_DIR)/5_scan.odb,PLACE_DENSITY \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS))
$(eval $(call stamp,resize,$(layout_common) flow/resize.tcl $(FUNC_SDC) $(BUILD_DIR)/6_place.odb,DONT_USE_CELLS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER))
$(eval $(call stamp,stitch,$(layout_common) flow/stitch.tcl $(FUNC_SDC) $(BUILD_DIR)/7_resize.odb,SCAN_CHAINS \
  SCAN_BAND_HEIGHT SCAN_PORT_BUFFER SCAN_ENABLE_LEAF_BUFFER SCAN_ENABLE_LEAF_FANOUT SCAN_ENABLE_TRUNK_BUFFER \
  SCAN_ENABLE_TRUNK_FANOUT))
layout_corners = flow/corners.tcl flow/procs.tcl
$(eval $(call stamp,cts,$(layout_corners) flow/cts.tcl $(FUNC_SDC) $(BUILD_DIR)/8_stitch.odb,FAST_LIB_FILES \
  CTS_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW CTS_CLUSTER_SIZE CTS_NDR SRAM_CLOCK_LEAD SRAM_CLOCK_REACH \
  SRAM_CLOCK_TAP_BUFFER SRAM_CLOCK_BUFFER SRAM_CLOCK_BUFFER_DELAY PORT_CLOCK_LEAD SCAN_CHAINS SCAN_BAND_HEIGHT HOLD_SLACK_MARGIN \
  HOLD_CELLS CLOCK_GATE_CLUSTER_SIZE CLOCK_GATE_CLUSTER_SPAN CLOCK_GATE_SIZE CLOCK_GATE_DONT_USE))
$(eval $(call stamp,groute,$(layout_corners) flow/groute.tcl $(FUNC_SDC) $(BUILD_DIR)/9_cts.odb,HOLD_SLACK_MARGIN HOLD_CELLS \
  CLOCK_GATE_DONT_USE))
$(eval $(call stamp,route,$(layout_corners) flow/route.tcl $(ROUTE_CHECKS_TCL) $(ROUTE_FINISH_TCL) $(FUNC_SDC) $(BUILD_DIR)/10_groute.odb,FILL_CELLS \
  CLOCK_GATE_DONT_USE LISTED_ROUTING_MISSES))
$(eval $(call stamp,eco,$(layout_corners) flow/eco.tcl $(ROUTED_REPAIR_TCL) $(ROUTE_CHECKS_TCL) $(FUNC_SDC) \
  $(BUILD_DIR)/11_route.odb,RCX_RULES CLOCK_GATE_DONT_USE GATE_ENABLE_SLACK LISTED_ROUTING_MISSES))
$(eval $(call stamp,shift_eco,$(layout_corners) flow/shift_eco.tcl $(ROUTED_REPAIR_TCL) $(ROUTE_CHECKS_TCL) $(SHIFT_SDC) \
  $(BUILD_DIR)/12_eco.odb,RCX_RULES CLOCK_GATE_DONT_USE LISTED_ROUTING_MISSES))
$(eval $(call stamp,hold_fast,$(layout_corners) flow/hold_fast.tcl $(ROUTED_HOLD_REPAIR_TCL) $(ROUTE_CHECKS_TCL) \
  $(FUNC_SDC) $(BUILD_DIR)/13_shift.odb,RCX_RULES CLOCK_GATE_DONT_USE LISTED_ROUTING_MISSES))

# Testbench of release 1.2
# The testbench of release 1.1 is locked, so the tests that release 1.2 adds are a patch that make applies to a copy.
TESTBENCH_DIR = $(BUILD_DIR)/testbench
TESTBENCH_FILES = $(sort $(wildcard tb/*.sv tb/*.txt))
$(eval $(call stamp,testbench,eco/tb.patch $(TESTBENCH_FILES)))

testbench: $(TESTBENCH_DIR)/applied
$(TESTBENCH_DIR)/applied: $(stamps)/testbench.sha
	rm -rf $(TESTBENCH_DIR)
	mkdir -p $(TESTBENCH_DIR)
	cp -r tb $(TESTBENCH_DIR)/
	patch -d $(TESTBENCH_DIR) -p1 --no-backup-if-mismatch -s < eco/tb.patch
	touch $@

# Synthesis
synth: $(BUILD_DIR)/synth/kudu_dde.v
$(BUILD_DIR)/synth/kudu_dde.v: $(stamps)/synth.sha | $(logs)
	@echo "synthesis: $(words $(RTL_FILES)) files"
	$(synth_run) $(BUILD_DIR)/synth $(FUNC_SDC) $(RTL_FILES) > $(logs)/0_synth.log 2>&1 || { tail -30 $(logs)/0_synth.log; exit 1; }
	@grep -i "cells" $(BUILD_DIR)/synth/synth_results.txt | head -5

# Layout stages, each from the database of the one before
define layout_stage
$(1): $(BUILD_DIR)/$(2).odb
$(BUILD_DIR)/$(2).odb: $(stamps)/$(1).sha | $(logs)
	@echo "layout: $(1)"
	$(layout_run) -log $(logs)/$(2).log flow/$(1).tcl > /dev/null 2>&1 || { tail -30 $(logs)/$(2).log; exit 1; }
endef
$(eval $(call layout_stage,floorplan,1_floorplan))
$(eval $(call layout_stage,macros,2_macros))
$(eval $(call layout_stage,pins,3_pins))
$(eval $(call layout_stage,grid,4_grid))
$(eval $(call layout_stage,scan,5_scan))
$(eval $(call layout_stage,place,6_place))
$(eval $(call layout_stage,resize,7_resize))
$(eval $(call layout_stage,stitch,8_stitch))
$(eval $(call layout_stage,cts,9_cts))
$(eval $(call layout_stage,groute,10_groute))
$(eval $(call layout_stage,route,11_route))
$(eval $(call layout_stage,eco,12_eco))
$(eval $(call layout_stage,shift_eco,13_shift))
$(eval $(call layout_stage,hold_fast,13_final))

# Merged GDS of the routed design
# The SRAMs and register files have no layout, so their cells stay empty in the GDS.
gds: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/13_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(BUILD_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=kudu_dde -rd in_def=$(BUILD_DIR)/final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(logs)/gds.log 2>&1 || { tail -20 $(logs)/gds.log; exit 1; }
	@echo "GDS: $@"

# Hand-off views: GDS, abstract, a timing model for each corner, netlist, parasitics and constraints
SCAN_NETLIST_VIEW ?= $(BUILD_DIR)/8_stitch.v
# The constraints of each mode and corner are written in the timer that the sign-off uses, so that their port
# budgets count from the same clock arrival as there.
views: $(BUILD_DIR)/final.gds
	@for corner in slow fast; do \
	  log=$(logs)/views_$$corner.log; \
	  CORNER=$$corner $(layout_run) -log $$log flow/views.tcl > /dev/null 2>&1 || { tail -30 $$log; exit 1; }; \
	  for mode in func shift; do \
	    log=$(logs)/view_sdc_$${mode}_$$corner.log; \
	    MODE=$$mode CORNER=$$corner openroad -threads $(THREADS) -no_init -no_splash -exit -log $$log flow/view_sdc.tcl \
	      > /dev/null 2>&1 || { tail -30 $$log; exit 1; }; \
	    grep "ps$$" $$log; \
	  done; \
	done
	cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef $(BUILD_DIR)/views/
	cp $(SCAN_NETLIST_VIEW) $(BUILD_DIR)/views/kudu_dde_scan.v
	python3 scripts/scan_chains.py --netlist $(BUILD_DIR)/final.v --liberty $(SLOW_LIB_FILES) --chains $(SCAN_CHAINS) \
	  --table $(BUILD_DIR)/views/scan_chains.txt
	python3 scripts/pin_table.py --lef $(BUILD_DIR)/views/kudu_dde.lef --out $(BUILD_DIR)/views/south_pins.csv
	@ls $(BUILD_DIR)/views

# Equivalence of the synthesized netlist with the RTL
equiv: $(BUILD_DIR)/synth/kudu_dde.v
	$(equiv_run) $(BUILD_DIR) $(THREADS) $(RTL_FILES)

# Equivalence of the routed netlist with the RTL, with scan held off
equiv-final: $(BUILD_DIR)/13_final.odb
	EQUIV_NETLIST=$(BUILD_DIR)/final.v EQUIV_WORK=equiv_final $(equiv_run) $(BUILD_DIR) $(THREADS) $(RTL_FILES)

# The same proof on copies of the routed netlist with one gate copy rewired, which it must reject: the clock from
# another gate's output, and the enable of another gate
equiv-final-fail: $(BUILD_DIR)/13_final.odb
	@for pin in CLK ENA; do \
	  python3 scripts/break_gate_copy.py $(BUILD_DIR)/final.v $(BUILD_DIR)/final_bad_$$pin.v --pin $$pin; \
	  if EQUIV_NETLIST=$(BUILD_DIR)/final_bad_$$pin.v EQUIV_WORK=equiv_final_bad_$$pin $(equiv_run) $(BUILD_DIR) $(THREADS) \
	    $(RTL_FILES) > $(logs)/equiv_final_bad_$$pin.log 2>&1; then \
	    echo "equiv-final-fail: the proof passed a netlist with the $$pin of a gate copy rewired"; exit 1; \
	  fi; \
	  grep -h "gate copies: .* faults\|Verdict" $(logs)/equiv_final_bad_$$pin.log $(BUILD_DIR)/equiv_final_bad_$$pin/run.log \
	    2>/dev/null | cut -c1-160; \
	done
	@echo "equiv-final-fail: the proof failed on both as it must"

# Timing, congestion and flavour report of the placed design
report: $(BUILD_DIR)/7_resize.odb
	$(layout_run) -log $(logs)/report.log flow/report.tcl > /dev/null 2>&1 || { tail -30 $(logs)/report.log; exit 1; }
	@grep -A12 "^worst slack max" $(logs)/report.log
	@grep -A3 "Final congestion report" $(logs)/report.log || true

# Picture of the placed layout
image: $(BUILD_DIR)/kudu_dde_placed.png
$(BUILD_DIR)/kudu_dde_placed.png: $(BUILD_DIR)/7_resize.odb flow/image.tcl
	IMAGE_DEF=$(BUILD_DIR)/7_resize.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -log $(logs)/image.log flow/image.tcl > /dev/null 2>&1 \
	  || { tail -20 $(logs)/image.log; exit 1; }
	@echo "picture: $@"

# Picture of the routed layout
image-routed: $(BUILD_DIR)/kudu_dde_routed.png
$(BUILD_DIR)/kudu_dde_routed.png: $(BUILD_DIR)/13_final.odb flow/image.tcl
	IMAGE_DEF=$(BUILD_DIR)/final.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.6 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -log $(logs)/image_routed.log flow/image.tcl > /dev/null 2>&1 \
	  || { tail -20 $(logs)/image_routed.log; exit 1; }
	@echo "picture: $@"

# Picture of the routed design's cells, coloured by the unit whose registers they are, with macros and pins
PYTHON_EXE ?= /opt/eda/bin/python3
IMAGE_UNITS = u_ingress g_lane u_buffer u_table u_egress u_order u_ring
image-units: $(BUILD_DIR)/kudu_dde_units.png
$(BUILD_DIR)/kudu_dde_units.png: $(BUILD_DIR)/13_final.odb scripts/unit_picture.py
	$(PYTHON_EXE) scripts/unit_picture.py --def $(BUILD_DIR)/final.def --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --units $(IMAGE_UNITS) --width 800 --out $@

# Picture of the routed design's clk registers, coloured by their arrival at SS in func mode (midway between early and
# late), with the clock gates in red and the macros in grey
CLOCK_PICTURE_LOW ?= 320
CLOCK_PICTURE_HIGH ?= 400
image-clock: $(BUILD_DIR)/kudu_dde_clock.png
$(BUILD_DIR)/kudu_dde_clock.png: $(BUILD_DIR)/13_final.odb flow/clock_picture.tcl scripts/clock_picture.py
	@mkdir -p $(BUILD_DIR)/reports
	MODE=func CORNER=slow TIMING_STAGE=13_final TIMING_SPEF=$(BUILD_DIR)/final.spef \
	  CLOCK_TABLE=$(BUILD_DIR)/reports/clock_picture.txt $(layout_run) -log $(logs)/clock_picture.log \
	  flow/clock_picture.tcl > /dev/null 2>&1 || { tail -20 $(logs)/clock_picture.log; exit 1; }
	$(PYTHON_EXE) scripts/clock_picture.py --def $(BUILD_DIR)/final.def --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --table $(BUILD_DIR)/reports/clock_picture.txt --low $(CLOCK_PICTURE_LOW) --high $(CLOCK_PICTURE_HIGH) \
	  --width 800 --out $@

# Floorplan and scan targets, on the routed design
# Given the pin table of the abstract (PIN_TABLE), it is held to the frozen order too.
check-floorplan: $(BUILD_DIR)/13_final.odb
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/final.def --config flow/config.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(if $(PIN_TABLE),--pin-table $(PIN_TABLE))

# Constraints and taps on the placed design
early: $(BUILD_DIR)/7_resize.odb
	signoff run signoff/kudu_dde.toml -j $(THREADS) --early $(BUILD_DIR)/7_resize.def --out $(BUILD_DIR)/signoff_early

# Continuous integration
# The function checks, the reference model, the reset check, the flow at full size through routing and its repair,
# the project's layout and scan checks, the early sign-off on the placed design (which covers unconstrained
# endpoints and constraints that match nothing), equivalence of both netlists with the RTL, and the sign-off's
# structure check. Its other checks of the routed design (layout, slack, electrical, constraints and clocks) take
# over an hour, so they run under make signoff only.
ci:
	$(MAKE) testbench
	signoff run signoff/kudu_dde.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD_DIR)/signoff_function
	python3 model/kudu_model.py
	$(MAKE) reset-x reset-x-fail
	$(MAKE) hold_fast
	$(MAKE) route-checks-fail
	$(MAKE) check-floorplan check-floorplan-bad
	$(MAKE) early
	$(MAKE) equiv equiv-final
	$(MAKE) scan-shift scan-shift-fail
	signoff run signoff/kudu_dde.toml -j $(THREADS) --only $(CI_LAYOUT_CHECKS) --out $(BUILD_DIR)/signoff_layout

# Whole sign-off
# Rebuilds everything to GDS from the sources, runs the project's own checks and reports, then every check of the
# sign-off on the routed design. It runs outside CI.
signoff:
	@test -n "$(RUN_NAME)" || { echo "signoff: give the run's name, as in make signoff RUN_NAME=r3"; exit 1; }
	$(MAKE) testbench
	$(MAKE) gds image-routed image-units views
	$(MAKE) check-floorplan check-floorplan-bad PIN_TABLE=$(BUILD_DIR)/views/south_pins.csv \
	  PIN_ABSTRACT=$(BUILD_DIR)/views/kudu_dde.lef
	$(MAKE) reset-x reset-x-fail scan-shift scan-shift-fail equiv equiv-final equiv-final-fail
	$(MAKE) clock-report clock-report-fail bank-slack hold-buffers hold-buffers-fail farthest-banks farthest-banks-fail
	$(MAKE) -f tools/bench.mk bench-long bench-lanes BENCH_THREADS=$(THREADS) BENCH_TB=$(TESTBENCH_DIR)/tb \
	  BENCH_LANE_RUNS=$(TESTBENCH_DIR)/tb/runs_lanes.txt
	$(MAKE) -f tests/formal/formal.mk proof proof-fail
	signoff run signoff/kudu_dde.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff

CI_LAYOUT_CHECKS = structure

# Options of the whole sign-off run: --record renews runs/signoff.csv, and --release applies the release bars and
# compares the figures with that record. The sign-off takes only one of the two in a run, so a release needs a recorded
# run of the same layout first.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= $(THREADS)

clean:
	rm -rf $(BUILD_DIR)
