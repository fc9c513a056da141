# Scan shift and four-state reset simulations in Poppy

BUILD_DIR ?= build/kudu_dde
SIM_THREADS ?= 4
SIM_MODELS = $(sort $(wildcard tb/models/*.v))
sim_run = poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS)

scan_dir = $(BUILD_DIR)/scan
reset_dir = $(BUILD_DIR)/reset

.PHONY: scan-shift scan-shift-fail reset-x reset-x-fail

# Cell models from the slow Liberty, for the cells that a netlist uses
# $(1) is the netlist, $(2) the model file.
define cell_models
	@mkdir -p $(dir $(2))
	python3 scripts/cell_models.py --liberty $(SLOW_LIB_FILES) --netlist $(1) --models $(SIM_MODELS) \
	  --empty $(TAP_CELL_NAME) $(FILL_CELLS) --out $(2)
endef

# Scan shift
# Trace the chains of netlist $(1), shift a pattern through all of them in folder $(2), and pass only when the trace
# finds no fault and the simulation ends with SCAN PASS.
scan_check = mkdir -p $(2); \
  python3 scripts/scan_chains.py --netlist $(1) --liberty $(SLOW_LIB_FILES) --chains $(SCAN_CHAINS) \
    --table $(2)/chains.txt; trace=$$?; \
  printf '%s\n' $(abspath $(3) $(SIM_MODELS) $(1) tb/scan/kudu_scan_shift_tb.sv) > $(2)/files.f; \
  echo "scan shift: simulating $(1)"; \
  start=$$(date +%s); \
  $(sim_run) -f $(2)/files.f --top kudu_scan_shift_tb +chains=$(2)/chains.txt > $(2)/sim.log 2>&1; sim=$$?; \
  cat $(2)/sim.log; \
  echo "scan shift: simulation took $$(( $$(date +%s) - start )) s"; \
  [ $$trace -eq 0 ] && [ $$sim -eq 0 ] && grep -qx 'SCAN PASS' $(2)/sim.log

# The chains are reordered after the clock tree, so the check reads the final netlist, which the final stage writes.
SCAN_NETLIST ?= $(BUILD_DIR)/final.v
$(BUILD_DIR)/final.v: $(BUILD_DIR)/13_final.odb ;

$(scan_dir)/cells.v: $(SCAN_NETLIST) scripts/cell_models.py
	$(call cell_models,$<,$@)

scan-shift: $(SCAN_NETLIST) $(scan_dir)/cells.v
	@$(call scan_check,$(SCAN_NETLIST),$(scan_dir),$(scan_dir)/cells.v)

# Two links exchanged between chains, which both chains must report
SCAN_SHIFT_SWAP = 5 12

$(scan_dir)/swapped/netlist.v: $(SCAN_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py --netlist $< --liberty $(SLOW_LIB_FILES) --chains $(SCAN_CHAINS) \
	  --swap $(SCAN_SHIFT_SWAP) --out $@

scan-shift-fail: $(scan_dir)/swapped/netlist.v $(scan_dir)/cells.v
	@if ( $(call scan_check,$<,$(scan_dir)/swapped,$(scan_dir)/cells.v) ); then \
	  echo "scan-shift-fail: the check passed on a netlist with links exchanged"; exit 1; \
	fi; \
	for chain in $(SCAN_SHIFT_SWAP); do \
	  grep -q "SCAN FAIL chain $$chain:" $(scan_dir)/swapped/sim.log \
	    || { echo "scan-shift-fail: chain $$chain was not reported"; exit 1; }; \
	done; \
	echo "scan-shift-fail: the check failed on chains $(word 1,$(SCAN_SHIFT_SWAP)) and $(word 2,$(SCAN_SHIFT_SWAP)) as it must"

# Four-state reset
# Simulate sources $(1) from an unknown state in folder $(2), and pass only on RESET-X PASS.
reset_check = mkdir -p $(2); \
  printf '%s\n' $(abspath $(1) $(SIM_MODELS) tb/reset/kudu_reset_x_tb.sv) > $(2)/files.f; \
  echo "reset-x: simulating $(3)"; \
  $(sim_run) -f $(2)/files.f --top kudu_reset_x_tb > $(2)/sim.log 2>&1; sim=$$?; \
  cat $(2)/sim.log; \
  [ $$sim -eq 0 ] && grep -q '^RESET-X PASS' $(2)/sim.log

$(reset_dir)/netlist/cells.v: $(BUILD_DIR)/synth/kudu_dde.v scripts/cell_models.py
	$(call cell_models,$<,$@)

reset-x: $(BUILD_DIR)/synth/kudu_dde.v $(reset_dir)/netlist/cells.v
	@$(call reset_check,$(RTL_FILES),$(reset_dir)/rtl,the RTL)
	@$(call reset_check,$(reset_dir)/netlist/cells.v $(BUILD_DIR)/synth/kudu_dde.v,$(reset_dir)/netlist,the synthesized netlist)

# One control register left without reset, in a copy of its file
RESET_X_BAD_FILE = rtl/kudu_order.sv
RESET_X_BAD_REGISTER = descriptor_valid_q
RESET_X_BAD_OUTPUT = descriptor_tvalid
dropped_file = $(reset_dir)/dropped/rtl/$(notdir $(RESET_X_BAD_FILE))
dropped_rtl = $(patsubst $(RESET_X_BAD_FILE),$(dropped_file),$(RTL_FILES))

reset-x-fail:
	python3 scripts/drop_reset.py --file $(RESET_X_BAD_FILE) --register $(RESET_X_BAD_REGISTER) \
	  --out-dir $(dir $(dropped_file))
	@if ( $(call reset_check,$(dropped_rtl),$(reset_dir)/dropped,the RTL without the reset of $(RESET_X_BAD_REGISTER)) ); then \
	  echo "reset-x-fail: the check passed on RTL without the reset of $(RESET_X_BAD_REGISTER)"; exit 1; \
	fi; \
	grep -q "RESET-X FAIL $(RESET_X_BAD_OUTPUT) unknown" $(reset_dir)/dropped/sim.log \
	  || { echo "reset-x-fail: $(RESET_X_BAD_OUTPUT) was not reported"; exit 1; }; \
	echo "reset-x-fail: the check failed on $(RESET_X_BAD_OUTPUT) as it must"
