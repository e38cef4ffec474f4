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

# ---------------------------------------------------------------- B1 and C0 source
# B1 is the A0 source with the patches of eco/ applied to a copy, and C0 the
# same with its own patches of eco/c0/ after them. Each design.json names
# the patched files, counted from the project root.
B1_DIR     = $(BUILD)/b1
B1_SOURCE  = $(B1_DIR)/src
B1_DESIGN  = $(B1_DIR)/design.json
B1_PATCHES = $(sort $(wildcard eco/*.patch))

C0_DIR     = $(BUILD)/c0
C0_SOURCE  = $(C0_DIR)/src
C0_DESIGN  = $(C0_DIR)/design.json
C0_PATCHES = $(B1_PATCHES) $(sort $(wildcard eco/c0/*.patch))
C0_PERIOD  = 0.909

.PHONY: b1-source c0-source

# $(1) is the stepping, $(2) its copy, $(3) its design.json, $(4) its patches
# and $(5) its clk_core period in ns, where it differs from A0's
define patched_source
	@test -n "$(B1_PATCHES)" || { echo "$(1)-source: no patches in eco/"; exit 1; }
	@rm -rf $(2) $(3)
	@mkdir -p $(2)
	@cp -R rtl tb $(2)/
	@for patch in $(4); do \
	  patch -p1 -s -N -F0 --no-backup-if-mismatch -d $(2) < $$patch \
	    || { echo "$(1)-source: $$patch does not apply"; exit 1; }; \
	done
	@python3 -c 'import json, os; \
	  design = json.load(open("design.json")); \
	  copy = os.path.relpath("$(2)"); \
	  moved = lambda path: os.path.join(copy, path) if path.split("/")[0] in ("rtl", "tb") else path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["model"] = moved(design["model"]); \
	  $(if $(5),core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"][0]; \
	  core.update(period_ns=$(5), target_ns=$(5));) \
	  open("$(3)", "w").write(json.dumps(design, indent=2) + "\n"); \
	  print("$(1)-source: %d patches applied in %s" % (len("$(4)".split()), copy))'
endef

b1-source:
	$(call patched_source,b1,$(B1_SOURCE),$(B1_DESIGN),$(B1_PATCHES))

c0-source:
	$(call patched_source,c0,$(C0_SOURCE),$(C0_DESIGN),$(C0_PATCHES),$(C0_PERIOD))

# ---------------------------------------------------------------- build and run
# $(1) is the stepping.
define bench_run
	@mkdir -p $(BENCH_DIR)/$(1)
	@echo "bench $(1): building $(BENCH_TOP) from $(DESIGN_JSON)"
	@verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --top-module $(BENCH_TOP) \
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
	$(call bench_run,a0)

bench-b1: DESIGN_JSON = $(B1_DESIGN)
bench-b1: b1-source
	$(call bench_run,b1)
