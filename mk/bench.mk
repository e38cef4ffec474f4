# ------------------------------------------------------------------------------
# bench.mk
# Testbench build and runs under Verilator
# ------------------------------------------------------------------------------

DESIGN_JSON   ?= design.json
BENCH_DIR     ?= $(BUILD)/tb
BENCH_JOBS    ?= 2
BENCH_TIMEOUT ?= 300

design_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')

BENCH_RTL    = $(call design_field," ".join(d["files"]))
BENCH_FILES  = $(call design_field," ".join(d["bench"]["files"]))
BENCH_TOP    = $(call design_field,d["bench"]["top"])
BENCH_PERIOD = $(call design_field,d["clocks"][0]["period_ns"])
BENCH_MODELS = $(wildcard sim/*.v)

# ---------------------------------------------------------------- build and run
# $(1) is the stepping, $(2) the extra Verilator options.
define bench_run
	@mkdir -p $(BENCH_DIR)/$(1)
	@echo "bench $(1): building $(BENCH_TOP)"
	@verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) $(2) --top-module $(BENCH_TOP) \
	    --Mdir $(BENCH_DIR)/$(1)/obj -o $(BENCH_TOP) \
	    $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/$(1)/build.log 2>&1 \
	  || { grep '%Error' $(BENCH_DIR)/$(1)/build.log | head -20; echo "bench $(1): build failed"; exit 1; }
	@passed=0; failed=0; \
	while IFS= read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(BENCH_DIR)/$(1)/$$name.log; \
	  start=$$(date +%s%N); \
	  timeout $(BENCH_TIMEOUT) $(BENCH_DIR)/$(1)/obj/$(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  figures=$$(grep '^FIGURE' $$log | grep -v '_ns ' | cut -d' ' -f2- | tr '\n' ' '); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result="FAIL (exit $$code)"; \
	  fi; \
	  printf '%-24s %-16s %4d.%d s  %s\n' "$$name" "$$result" $$((tenths / 10)) $$((tenths % 10)) "$$figures"; \
	done < <(python3 -c 'import json; [print(p) for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]'); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

.PHONY: bench bench-b1

bench:
	$(call bench_run,a0,)

bench-b1:
	$(call bench_run,b1,+define+AOB_B1)
