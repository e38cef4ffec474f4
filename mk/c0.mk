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
