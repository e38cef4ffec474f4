# -----------------------------------------------------------------------------
# model.mk
# Murphi protocol models, run outside CI
# -----------------------------------------------------------------------------

MODEL_DIR     := build/model
MODEL_NAMES   := aob_messages aob_pipeline aob_registers
MODEL_THREADS := 2
MODEL_SECONDS := 300

.PHONY: model

# Each checker must end with a verdict inside the time limit, because a run
# that is cut short proves nothing.
model:
	@mkdir -p $(MODEL_DIR)
	@set -e; \
	for name in $(MODEL_NAMES); do \
	  rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c model/$$name.m; \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    tail -n 60 $(MODEL_DIR)/$$name.log; \
	    echo "model $$name: FAIL (exit $$status, log $(MODEL_DIR)/$$name.log)"; \
	    exit 1; \
	  fi; \
	done
	@for name in $(MODEL_NAMES); do \
	  printf '%-14s %s\n' $$name "$$(grep -E '^[[:space:]]*[0-9]+ states,' $(MODEL_DIR)/$$name.log | sed 's/^[[:space:]]*//')"; \
	done
