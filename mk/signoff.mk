# ------------------------------------------------------------------------------
# signoff.mk
# Sign-off of both revisions from a clean checkout
# ------------------------------------------------------------------------------

.PHONY: signoff

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=
SIGNOFF_B1_LOG = $(BUILD)/flow/b1-respin.log

# Once the A0 layout is built, the B1 respin routes beside A0's views,
# sign-off, own checks and read-back, since the respin's router and the
# sign-off together fit the machine's cores and memory. B1's sign-off,
# checks, views and read-back follow. Every step runs even after a failed
# one, and the target fails if any step does. Each verdict is its sign-off
# command's last line.
signoff: layout
	rc=0; \
	mkdir -p $(BUILD)/flow; \
	$(MAKE) --no-print-directory b1 > $(SIGNOFF_B1_LOG) 2>&1 & respin=$$!; \
	$(MAKE) --no-print-directory handoff || rc=1; \
	signoff run signoff/aob.toml -j $(THREADS) -D rev=$(REV) $(SIGNOFF_FLAGS) || rc=1; \
	$(MAKE) --no-print-directory -k checks SPARES_ODB=$(FLOW_BUILD)/final.odb CLOCK_ODB=$(FLOW_BUILD)/final.odb \
	    CLOCK_SPEF=$(FLOW_BUILD)/final.spef FLOORPLAN_ODB=$(FLOW_BUILD)/final.odb SCAN_NETLIST=$(FLOW_BUILD)/final.v \
	    || rc=1; \
	$(MAKE) --no-print-directory readback || rc=1; \
	$(MAKE) --no-print-directory readback-test || rc=1; \
	wait $$respin || { echo "B1 respin failed (see $(SIGNOFF_B1_LOG))"; rc=1; }; \
	$(MAKE) --no-print-directory signoff-b1 || rc=1; \
	$(MAKE) --no-print-directory handoff REV=b1 || rc=1; \
	$(MAKE) --no-print-directory readback REV=b1 || rc=1; \
	$(MAKE) --no-print-directory readback-test REV=b1 || rc=1; \
	exit $$rc
