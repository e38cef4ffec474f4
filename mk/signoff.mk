# ------------------------------------------------------------------------------
# signoff.mk
# Sign-off of every level from a clean checkout
# ------------------------------------------------------------------------------

.PHONY: signoff

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

# The layout, its hand-off views, the sign-off command, the project's own
# checks and the read-back of the views, in that order. The checks run even
# after a failed sign-off, and the target fails if any step does. The
# verdict is the sign-off command's last line.
signoff: layout handoff
	rc=0; \
	signoff run signoff/aob.toml -j $(THREADS) -D rev=$(REV) $(SIGNOFF_FLAGS) || rc=$$?; \
	$(MAKE) --no-print-directory -k checks SPARES_ODB=$(FLOW_BUILD)/final.odb CLOCK_ODB=$(FLOW_BUILD)/final.odb \
	    CLOCK_SPEF=$(FLOW_BUILD)/final.spef FLOORPLAN_ODB=$(FLOW_BUILD)/final.odb SCAN_NETLIST=$(FLOW_BUILD)/final.v \
	    || rc=1; \
	$(MAKE) --no-print-directory readback || rc=1; \
	$(MAKE) --no-print-directory readback-test || rc=1; \
	exit $$rc
