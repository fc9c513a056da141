# Murphi protocol models

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/murphi
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MURPHI_MODELS := kudu_messages kudu_probe

RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck

# Each line is a model, a sed edit that breaks one rule, and the error that
# the broken model must report.
define MURPHI_FAULTS
kudu_messages|s/PER_LBA_COMMIT: true/PER_LBA_COMMIT: false/|commit passes an older write of its LBA
kudu_messages|s/PER_LBA_COMMIT: true/PER_LBA_COMMIT: false/;s/if older_in_flight(c) then/if false then/|every LBA holds its last write
kudu_messages|s/COMMIT_IN_RESULT_ORDER: false/COMMIT_IN_RESULT_ORDER: true/|commit passes an older write of its LBA
kudu_messages|s/RESULT_ORDER_EGRESS: true/RESULT_ORDER_EGRESS: false/|verify names an unknown reference
kudu_messages|s/PER_LBA_EGRESS: false/PER_LBA_EGRESS: true/|deadlock
kudu_messages|s/EPOCH_RULE: true/EPOCH_RULE: false/|verify response taken by another chunk
kudu_messages|s/VERIFY_HOLD: true/VERIFY_HOLD: false/|descriptor names a reclaimed chunk
kudu_messages|s/UNIQUE_HOLD: true/UNIQUE_HOLD: false/|descriptor names a reclaimed chunk
kudu_messages|s/EARLY_BINDING: true/EARLY_BINDING: false/|verify names an unknown reference
kudu_probe|s/BUCKET_LOCK: true/BUCKET_LOCK: false/|no insert lost
kudu_probe|s/BUCKET_LOCK: true/BUCKET_LOCK: false/;s/input - 1;/l;/|no insert lost
kudu_probe|s/RANKED_ALLOCATION: true/RANKED_ALLOCATION: false/|one reference handed out twice
kudu_probe|s/!take\[b\];/!(take[b] \& !now[b].hit);/|result for a lane that is not waiting on this bank
endef
export MURPHI_FAULTS

.PHONY: model model-faults

# check every model as written
model:
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in $(MURPHI_MODELS); do \
	  echo "model: $$name: generating the verifier"; \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$$name.c $(MURPHI_DIR)/$$name.m; \
	  echo "model: $$name: compiling"; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  echo "model: $$name: checking, limit $(MODEL_TIME_LIMIT) s, log $(MODEL_BUILD)/$$name.log"; \
	  status=0; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep -E 'cover|states, ' $(MODEL_BUILD)/$$name.log | sed "s/^[[:space:]]*/model: $$name: /"; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name: FAIL, time-out after $(MODEL_TIME_LIMIT) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log || true; \
	    echo "model: $$name: FAIL, exit status $$status"; exit 1; \
	  fi; \
	  echo "model: $$name: pass"; \
	done

# Break each rule in turn and expect its check to fail. One thread keeps the
# search order fixed, so each run reports the same first error.
model-faults:
	@mkdir -p $(MODEL_BUILD)/faults
	@set -e; printf '%s\n' "$$MURPHI_FAULTS" | { count=0; failed=0; \
	while IFS='|' read -r name edit expected; do \
	  [ -n "$$name" ] || continue; \
	  count=$$((count + 1)); \
	  base=$(MODEL_BUILD)/faults/$$name.$$count; \
	  echo "model-faults: $$count: $$name: $$edit"; \
	  sed -e "$$edit" $(MURPHI_DIR)/$$name.m > $$base.m; \
	  if cmp -s $$base.m $(MURPHI_DIR)/$$name.m; then \
	    echo "model-faults: $$count: FAIL, the edit changed nothing"; failed=$$((failed + 1)); continue; \
	  fi; \
	  rumur --threads 1 --deadlock-detection stuck --output $$base.c $$base.m; \
	  cc -O2 -mcx16 -o $$base $$base.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_TIME_LIMIT) $$base > $$base.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -A2 'error trace for' $$base.log | grep -qF "$$expected"; then \
	    echo "model-faults: $$count: caught: $$expected ($$(grep -o '[0-9]* states' $$base.log | tail -1))"; \
	  else \
	    echo "model-faults: $$count: FAIL, exit status $$status, expected: $$expected"; \
	    grep -A2 'error trace for' $$base.log || true; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "model-faults: $$((count - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]; }
