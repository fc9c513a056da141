# Formal proofs

FORMAL_BUILD ?= build/formal
FORMAL_TIME_LIMIT ?= 3600
RELEASE_SBY = tests/formal/ingress_release.sby
PROBE_SBY = tests/formal/lane_probe.sby
WRITEBACK_SBY = tests/formal/table_writeback.sby

.PHONY: proof proof-fail proof-probe proof-probe-fail proof-release proof-release-fail proof-writeback \
  proof-writeback-fail

# Run task $(2) of proof file $(1) and require the verdict $(3). Prints the verdict lines and the wall time. A
# time-out, an undecided proof or a tool error is never taken for the verdict asked for.
define sby_expect
	@mkdir -p $(FORMAL_BUILD)
	@echo "proof: $(2) of $(notdir $(1)), expecting $(3)"; \
	start=$$(date +%s); \
	timeout $(FORMAL_TIME_LIMIT) sby -f -d $(FORMAL_BUILD)/$(2) $(1) $(2) > $(FORMAL_BUILD)/$(2).log 2>&1; \
	grep -E 'summary: (engine|  failed)|DONE' $(FORMAL_BUILD)/$(2).log | sed 's/^SBY *[0-9:]* *\[[^]]*\] *//'; \
	verdict=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(FORMAL_BUILD)/$(2).log | tail -n 1); \
	echo "proof: $(2) $${verdict:-no verdict} after $$(( $$(date +%s) - start )) s"; \
	[ "$$verdict" = "$(3)" ] || { echo "proof: $(2) FAILED, expected $(3)"; exit 1; }
endef

# The ordering unit takes every probe result, so no lane finishes a chunk while its last probe still waits.
proof-probe:
	$(call sby_expect,$(PROBE_SBY),order,PASS)
	$(call sby_expect,$(PROBE_SBY),lane,PASS)

# Wrong expectations: results taken in the reset cycle, and every probe taken in the cycle it is offered.
proof-probe-fail:
	$(call sby_expect,$(PROBE_SBY),order_wrong,FAIL)
	$(call sby_expect,$(PROBE_SBY),lane_wrong,FAIL)

# A closing slot never releases itself, so the slot_closing term of the release is redundant. Each stage assumes
# the invariants of the stages before it.
proof-release:
	$(call sby_expect,$(RELEASE_SBY),release_fifo,PASS)
	$(call sby_expect,$(RELEASE_SBY),release_lba,PASS)
	$(call sby_expect,$(RELEASE_SBY),release_compare,PASS)
	$(call sby_expect,$(RELEASE_SBY),release_unique,PASS)
	$(call sby_expect,$(RELEASE_SBY),release_flight,PASS)
	$(call sby_expect,$(RELEASE_SBY),release,PASS)

# Wrong expectation: a written open chunk is never older than an unwritten one.
proof-release-fail:
	$(call sby_expect,$(RELEASE_SBY),wrong,FAIL)

# A table bank never reads a bucket ahead of the write-back of the insert before it, and every insert writes its
# tag, reference and age 1 to the probed bucket in the cycle after the miss result.
proof-writeback:
	$(call sby_expect,$(WRITEBACK_SBY),writeback,PASS)

# Wrong expectation: a bank is never granted in the cycle after its take.
proof-writeback-fail:
	$(call sby_expect,$(WRITEBACK_SBY),writeback_wrong,FAIL)

proof: proof-probe proof-release proof-writeback

proof-fail: proof-probe-fail proof-release-fail proof-writeback-fail
