# kudu_dde release 1.2 ECO

ECO_DIR ?= build/kudu_dde_eco
ECO_PATCHES = eco/rtl.patch eco/tb.patch eco/model.patch
eco_src = $(ECO_DIR)/src
eco_stamps = $(ECO_DIR)/stamps
ECO_RTL_FILES = $(addprefix $(eco_src)/,$(RTL_FILES))
ECO_CONFIG = signoff/kudu_dde_eco.toml

# New cells: LVT flops and logic as in the rest of the design, and SLVT gates on each bank's hit, whose path into the
# bucket's clock gate has the least slack of the change
export ECO_FLOP = SDFHx1_ASAP7_75t_L
export ECO_FLAVOUR = L
export ECO_HIT_AND = AND2x4_ASAP7_75t_SL
export ECO_HIT_OR = OR2x4_ASAP7_75t_SL
export ECO_HOLD_MARGIN = 15
export ECO_NETLIST_FLOP = DFFHQNx1_ASAP7_75t_L

# Sub-make on the ECO's build folder, with the patched sources and the constraints of both releases. The ECO's
# final database stands in for the flow's last stage, which it must not rebuild there.
eco_make = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
  RESET_X_BAD_FILE=$(eco_src)/rtl/kudu_order.sv \
  FUNC_SDC=$(ECO_DIR)/kudu_dde.func.sdc SHIFT_SDC=$(ECO_DIR)/kudu_dde.shift.sdc SCAN_NETLIST_VIEW=$(ECO_DIR)/final.v \
  -o $(ECO_DIR)/13_final.odb

# The sub-make works on the ECO's folder as its build folder, where these rules would clash with the flow's own
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(ECO_DIR)))

.PHONY: eco-src eco-synth eco-netlist eco-layout eco-banks eco-equiv eco-bench eco-checks eco-image eco-bench-more eco-proof eco-ci eco-signoff

$(eco_stamps):
	mkdir -p $@

# Content stamps of the ECO's stages
define eco_stamp
$(eco_stamps)/$(1).sha: $(2) FORCE | $(eco_stamps)
	@{ sha256sum $(2); $(foreach name,$(3),echo '$(name)=$($(name))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: eco $(1)"; fi
endef
$(eval $(call eco_stamp,src,$(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.txt) model/kudu_model.py))
$(eval $(call eco_stamp,netlist,flow/eco_dedup.tcl $(layout_corners) $(BUILD_DIR)/synth/kudu_dde.v,LAYOUT_VERSION \
  ECO_NETLIST_FLOP ECO_FLAVOUR ECO_HIT_AND ECO_HIT_OR))
$(eval $(call eco_stamp,layout,flow/eco_dedup.tcl $(layout_corners) $(ROUTE_CHECKS_TCL) $(ECO_DIR)/kudu_dde.func.sdc \
  constraints/kudu_dde_eco.func.sdc \
  $(ECO_DIR)/kudu_dde.shift.sdc $(BUILD_DIR)/13_final.odb,LAYOUT_VERSION ECO_FLOP ECO_FLAVOUR ECO_HIT_AND ECO_HIT_OR \
  ECO_HOLD_MARGIN RCX_RULES FILL_CELLS LISTED_ROUTING_MISSES))

# Copy the sources and apply the patches
eco-src: $(eco_src)/applied
$(eco_src)/applied: $(eco_stamps)/src.sha
	rm -rf $(eco_src)
	mkdir -p $(eco_src)
	cp -r rtl tb model $(eco_src)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(eco_src) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

# Constraints of release 1.1 followed by the ECO's own, one file for each mode
$(ECO_DIR)/kudu_dde.%.sdc: constraints/kudu_dde.%.sdc constraints/kudu_dde_eco.%.sdc | $(eco_stamps)
	cat $^ > $@

# Synthesize the patched RTL, the reference of the ECO's equivalence
eco-synth: eco-src $(ECO_DIR)/kudu_dde.func.sdc $(ECO_DIR)/kudu_dde.shift.sdc
	$(eco_make) synth

# Apply the same change to the synthesized netlist of release 1.1, for the sign-off's proof of the ECO's layout
# A fresh synthesis of the patched RTL draws the lanes' XOR trees anew, and the sign-off's proof against the layout,
# whose lanes come from release 1.1, leaves a CRC register undecided. This netlist keeps the cells of release 1.1, and
# make eco-equiv proves it equal to the patched RTL. It takes the hints of release 1.1 for that proof.
eco-netlist: $(ECO_DIR)/netlist/synth/kudu_dde.v
$(ECO_DIR)/netlist/synth/kudu_dde.v: $(eco_stamps)/netlist.sha
	@mkdir -p $(@D) $(ECO_DIR)/logs
	ECO_DIR=$(ECO_DIR)/netlist ECO_NETLIST=$(BUILD_DIR)/synth/kudu_dde.v ECO_NETLIST_OUT=$@ $(layout_run) \
	  -log $(ECO_DIR)/logs/netlist.log flow/eco_dedup.tcl > /dev/null 2>&1 || { tail -30 $(ECO_DIR)/logs/netlist.log; exit 1; }
	@grep "^cells added" $(ECO_DIR)/logs/netlist.log
	rm -rf $(@D)/hints
	cp -r $(BUILD_DIR)/synth/hints $(@D)/hints

# Apply the ECO to the final database of release 1.1
eco-layout: $(ECO_DIR)/13_final.odb
$(ECO_DIR)/13_final.odb: $(eco_stamps)/layout.sha
	@echo "layout: eco"
	ECO_DIR=$(ECO_DIR) ECO_FUNC_SDC=$(ECO_DIR)/kudu_dde.func.sdc ECO_CONSTRAINTS=constraints/kudu_dde_eco.func.sdc \
	  $(layout_run) -log $(ECO_DIR)/logs/13_final.log \
	  flow/eco_dedup.tcl > /dev/null 2>&1 \
	  || { tail -30 $(ECO_DIR)/logs/13_final.log; exit 1; }
	@grep -E "^(cells|scan chain|router DRC|ECO run)" $(ECO_DIR)/logs/13_final.log
	@for mode in func shift; do \
	  log=$(ECO_DIR)/logs/eco_report_$$mode.log; \
	  ECO_DIR=$(ECO_DIR) ECO_SDC=$(ECO_DIR)/kudu_dde.$$mode.sdc $(layout_run) -log $$log flow/eco_report.tcl \
	    > /dev/null 2>&1 || { tail -30 $$log; exit 1; }; \
	  echo "eco: $$mode mode, $$(grep -E '^worst slack (max|min)' $$log | tr '\n' ' ')"; \
	  if grep -qE '^worst slack (max|min) -' $$log; then echo "eco: negative slack in $$mode mode"; exit 1; fi; \
	done
$(eco_stamps)/layout.sha: | $(ECO_DIR)/logs
$(ECO_DIR)/logs:
	mkdir -p $@

# Setup slack of each table bank's hit, on release 1.1 and on the ECO
eco-banks: eco-layout
	@for dir in $(BUILD_DIR) $(ECO_DIR); do \
	  log=$(ECO_DIR)/logs/eco_banks_$$(basename $$dir).log; \
	  ECO_DIR=$$dir ECO_SDC=$(ECO_DIR)/kudu_dde.func.sdc $(layout_run) -log $$log flow/eco_report.tcl > /dev/null 2>&1 \
	    || { tail -30 $$log; exit 1; }; \
	  echo "eco banks: $$dir"; \
	  grep "^table bank" $$log; \
	done

# Prove the synthesized netlists and the ECO's netlist equal to the patched RTL, and reject it with a gate copy rewired
eco-equiv: eco-synth eco-netlist eco-layout
	$(eco_make) equiv equiv-final equiv-final-fail
	$(equiv_run) $(ECO_DIR)/netlist $(THREADS) $(ECO_RTL_FILES)

# The patched testbench on the patched RTL
eco-bench: eco-src
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(ECO_DIR)/signoff_function

# Picture of the ECO's layout with the cells coloured by unit and the change's cells marked
eco-image: $(ECO_DIR)/kudu_dde_eco.png
$(ECO_DIR)/kudu_dde_eco.png: $(ECO_DIR)/13_final.odb scripts/unit_picture.py
	$(PYTHON_EXE) scripts/unit_picture.py --def $(ECO_DIR)/final.def --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --units $(IMAGE_UNITS) --mark $(ECO_DIR)/reports/eco_cells.txt --width 800 --out $@

# The project's own checks on the ECO's design
eco-checks: eco-synth eco-netlist eco-layout eco-image
	$(eco_make) gds image-routed image-units views
	$(eco_make) check-floorplan check-floorplan-bad BAD_COPY_STAGE=13_final PIN_TABLE=$(ECO_DIR)/views/south_pins.csv \
	  PIN_ABSTRACT=$(ECO_DIR)/views/kudu_dde.lef
	$(eco_make) reset-x reset-x-fail scan-shift scan-shift-fail equiv equiv-final equiv-final-fail
	$(equiv_run) $(ECO_DIR)/netlist $(THREADS) $(ECO_RTL_FILES)
	$(eco_make) clock-report clock-report-fail bank-slack hold-buffers hold-buffers-fail farthest-banks farthest-banks-fail

# The long and reduced-lane runs of the patched testbench on the patched RTL
eco-bench-more: eco-src
	$(MAKE) -f tools/bench.mk bench-long bench-lanes BENCH_THREADS=$(THREADS) BENCH_BUILD=$(ECO_DIR)/bench \
	  BENCH_RTL="$(ECO_RTL_FILES)" BENCH_TB=$(eco_src)/tb

# The proofs on the patched RTL, from copies of the proof files that name the patched sources
eco_formal = $(ECO_DIR)/formal_src
eco_proofs = ingress_release lane_probe table_writeback
eco-proof: eco-src
	@mkdir -p $(eco_formal)
	@for proof in $(eco_proofs); do \
	  sed -e 's#^rtl/#$(abspath $(eco_src))/rtl/#' -e 's#^tb/#$(abspath $(eco_src))/tb/#' \
	    -e 's#^tests/formal/#$(abspath tests/formal)/#' tests/formal/$$proof.sby > $(eco_formal)/$$proof.sby; \
	done
	$(MAKE) -f tests/formal/formal.mk proof proof-fail FORMAL_BUILD=$(ECO_DIR)/formal \
	  RELEASE_SBY=$(eco_formal)/ingress_release.sby PROBE_SBY=$(eco_formal)/lane_probe.sby \
	  WRITEBACK_SBY=$(eco_formal)/table_writeback.sby

# The continuous integration's share of the ECO
eco-ci: eco-src eco-synth eco-netlist eco-layout
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(ECO_DIR)/signoff_function
	python3 model/kudu_model.py
	python3 $(eco_src)/model/kudu_model.py
	$(eco_make) reset-x reset-x-fail equiv equiv-final check-floorplan scan-shift scan-shift-fail
	$(equiv_run) $(ECO_DIR)/netlist $(THREADS) $(ECO_RTL_FILES)
	signoff run $(ECO_CONFIG) -j $(THREADS) --only $(CI_LAYOUT_CHECKS) --out $(ECO_DIR)/signoff_layout

# The whole sign-off of the ECO: its own checks, then every check of the sign-off on its configuration
eco-signoff: eco-checks eco-bench-more eco-proof
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff

endif
