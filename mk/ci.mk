# ------------------------------------------------------------------------------
# ci.mk
# What continuous integration runs on every landing
# ------------------------------------------------------------------------------

CI_DIR     := $(BUILD)/ci
CI_THREADS ?= 8
CI_JOBS    ?= 4

# Each step is one test: it passes when its command exits 0. The function
# checks run beside the flow, on four cores of their own, and the B1 bench
# and four-state check on the patched copy run beside both on two more,
# followed by the unit tests of the B1 tie-net pruning and corner spacing
# mend, the release checksums and the period analysis (seconds). The tool
# check that make signoff runs first, and its test, come before them all.
CI_STEPS := tools tools-test function place early floorplan bench-b1 four-state-b1 prune-tie-wire corner-extension release-sums period-analysis

.PHONY: ci

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory tools > $(CI_DIR)/tools.log 2>&1; echo $$? > $(CI_DIR)/tools.rc
	@$(MAKE) --no-print-directory tools-test > $(CI_DIR)/tools-test.log 2>&1; echo $$? > $(CI_DIR)/tools-test.rc
	@( signoff run signoff/aob.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants \
	     --out $(BUILD)/signoff/ci-function > $(CI_DIR)/function.log 2>&1; \
	   echo $$? > $(CI_DIR)/function.rc ) & \
	( $(MAKE) --no-print-directory ci-place THREADS=$(CI_THREADS) > $(CI_DIR)/place.log 2>&1; echo $$? > $(CI_DIR)/place.rc; \
	  if [ "$$(cat $(CI_DIR)/place.rc)" = 0 ]; then \
	    signoff run signoff/aob.toml -j $(CI_THREADS) --early $(FLOW_BUILD)/global_place.odb \
	      > $(CI_DIR)/early.log 2>&1; echo $$? > $(CI_DIR)/early.rc; \
	    $(MAKE) --no-print-directory check-floorplan-targets ODB=$(FLOW_BUILD)/global_place.odb \
	      > $(CI_DIR)/floorplan.log 2>&1; echo $$? > $(CI_DIR)/floorplan.rc; \
	  else \
	    echo 1 > $(CI_DIR)/early.rc; echo 1 > $(CI_DIR)/floorplan.rc; \
	  fi ) & \
	( $(MAKE) --no-print-directory bench-b1 BENCH_JOBS=2 > $(CI_DIR)/bench-b1.log 2>&1; echo $$? > $(CI_DIR)/bench-b1.rc; \
	  $(MAKE) --no-print-directory check-four-state REV=b1 > $(CI_DIR)/four-state-b1.log 2>&1; \
	  echo $$? > $(CI_DIR)/four-state-b1.rc; \
	  openroad -no_init -no_splash -exit tests/prune_tie_wire_test.tcl > $(CI_DIR)/prune-tie-wire.log 2>&1; \
	  echo $$? > $(CI_DIR)/prune-tie-wire.rc; \
	  openroad -no_init -no_splash -exit tests/corner_extension_test.tcl > $(CI_DIR)/corner-extension.log 2>&1; \
	  echo $$? > $(CI_DIR)/corner-extension.rc; \
	  python3 tests/release_sums_test.py > $(CI_DIR)/release-sums.log 2>&1; \
	  echo $$? > $(CI_DIR)/release-sums.rc; \
	  python3 tests/period_analysis_test.py > $(CI_DIR)/period-analysis.log 2>&1; \
	  echo $$? > $(CI_DIR)/period-analysis.rc ) & \
	wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  rc=$$(cat $(CI_DIR)/$$step.rc 2>/dev/null || echo 1); \
	  tail -n 3 $(CI_DIR)/$$step.log 2>/dev/null | sed "s/^/$$step: /"; \
	  if [ "$$rc" = 0 ]; then passed=$$((passed + 1)); echo "$$step: pass"; \
	  else failed=$$((failed + 1)); echo "$$step: FAIL (exit $$rc, log $(CI_DIR)/$$step.log)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
