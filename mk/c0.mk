# ------------------------------------------------------------------------------
# c0.mk
# Build and sign-off of the C0 speed grade
# ------------------------------------------------------------------------------

.PHONY: signoff-c0 c0-checks

C0_SIGNOFF_FLAGS ?= --release
C0_STEPS          = $(BUILD)/flow/c0/step_memory.txt
C0_STEP           = python3 mk/step_memory.py --log $(C0_STEPS)
C0_MAKE           = $(MAKE) --no-print-directory REV=c0

# C0 starts from A0's floorplan, whose outline and pins it copies, so A0's
# synthesis and floorplan are built first (minutes). Then C0 from synthesis
# to GDS, its views, its sign-off, its own checks, the read-back and the
# checksums of its release. Every later step runs even after a failed one,
# and the target fails if any step does.
signoff-c0: tools
	rc=0; \
	mkdir -p $(BUILD)/flow/c0; \
	rm -f $(C0_STEPS); \
	$(C0_STEP) a0-floorplan $(MAKE) --no-print-directory floorplan REV=a0 || exit 1; \
	$(C0_STEP) layout $(C0_MAKE) layout || exit 1; \
	$(C0_STEP) handoff $(C0_MAKE) handoff || rc=1; \
	$(C0_STEP) signoff-run signoff run signoff/aob-c0.toml -j $(THREADS) -D build=$(BUILD) \
	    --out $(BUILD)/signoff/aob-c0 $(C0_SIGNOFF_FLAGS) || rc=1; \
	$(C0_STEP) checks $(C0_MAKE) -k c0-checks || rc=1; \
	$(C0_STEP) readback $(C0_MAKE) readback || rc=1; \
	$(C0_STEP) readback-test $(C0_MAKE) readback-test || rc=1; \
	$(MAKE) --no-print-directory release-sums SUMS_REVS=c0 RELEASE_SUMS=$(BUILD)/flow/c0/release_sums.txt || rc=1; \
	cat $(C0_STEPS); \
	exit $$rc

# The project's own checks on C0's final database and netlist
c0-checks:
	$(MAKE) --no-print-directory -k checks REV=c0 SPARES_ODB=$(FLOW_BUILD)/final.odb \
	    CLOCK_ODB=$(FLOW_BUILD)/final.odb CLOCK_SPEF=$(FLOW_BUILD)/final.spef FLOORPLAN_ODB=$(FLOW_BUILD)/final.odb \
	    SCAN_NETLIST=$(FLOW_BUILD)/final.v VT_DESIGN=$(FLOW_BUILD)/final.odb

# Arrivals of clk_core at gated and free registers at the slow corner, on a
# stage's database: BRANCHES_STAGE=cts (placement estimates), global_route,
# or final (the routed wires' extraction)
BRANCHES_STAGE ?= cts
BRANCHES_PARASITICS = $(if $(filter cts,$(BRANCHES_STAGE)),placement,$(if $(filter global_route,$(BRANCHES_STAGE)),global_routing,$(FLOW_BUILD)/final.spef))
.PHONY: clock-branches
clock-branches:
	@test -f $(FLOW_BUILD)/$(BRANCHES_STAGE).odb || { echo "clock-branches: $(FLOW_BUILD)/$(BRANCHES_STAGE).odb is missing"; exit 1; }
	set -o pipefail; BRANCHES_ODB=$(FLOW_BUILD)/$(BRANCHES_STAGE).odb BRANCHES_PARASITICS=$(BRANCHES_PARASITICS) \
	    BRANCHES_OUT=$(FLOW_BUILD)/reports/clock_branches_$(BRANCHES_STAGE).txt \
	    $(OPENROAD) flow/clock_branches.tcl 2>&1 | grep -v '^\[WARNING STA-1' | tail -n 3

# A layout timed at C0's period: ANALYSIS_ODB and ANALYSIS_SPEF name the
# database and its parasitics (A0's final database and sign-off SS
# parasitics by default)
ANALYSIS_ODB  ?= $(BUILD)/flow/a0/final.odb
ANALYSIS_SPEF ?= $(BUILD)/signoff/aob-a0/parasitics/SS.spef
ANALYSIS_OUT  ?= $(BUILD)/checks/period_analysis
.PHONY: period-analysis
period-analysis:
	@mkdir -p $(ANALYSIS_OUT)
	python3 constraints/c0_sdc.py constraints/aob.sdc $(ANALYSIS_OUT)/aob-c0.sdc
	ANALYSIS_ODB=$(ANALYSIS_ODB) ANALYSIS_SPEF=$(ANALYSIS_SPEF) ANALYSIS_SDC=$(ANALYSIS_OUT)/aob-c0.sdc \
	    ANALYSIS_OUT=$(ANALYSIS_OUT) openroad -no_init -no_splash -exit -threads 4 flow/period_analysis.tcl \
	    > $(ANALYSIS_OUT)/run.log 2>&1 || { tail -n 5 $(ANALYSIS_OUT)/run.log; exit 1; }
	python3 flow/period_analysis.py $(ANALYSIS_OUT) | tee $(ANALYSIS_OUT)/report.txt
