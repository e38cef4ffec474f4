# ------------------------------------------------------------------------------
# signoff.mk
# Sign-off of every level from a clean checkout
# ------------------------------------------------------------------------------

.PHONY: signoff

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

# The A0 layout, its hand-off views, the sign-off command, the project's own
# checks and the read-back of the views, in that order; then the B1 respin
# from that layout with its sign-off and checks (mk/b1.mk), and B1's views
# and their read-back. Every step runs even after a failed one, and the
# target fails if any step does. Each verdict is its sign-off command's last
# line.
signoff: layout handoff
	rc=0; \
	signoff run signoff/aob.toml -j $(THREADS) -D rev=$(REV) $(SIGNOFF_FLAGS) || rc=$$?; \
	$(MAKE) --no-print-directory -k checks SPARES_ODB=$(FLOW_BUILD)/final.odb CLOCK_ODB=$(FLOW_BUILD)/final.odb \
	    CLOCK_SPEF=$(FLOW_BUILD)/final.spef FLOORPLAN_ODB=$(FLOW_BUILD)/final.odb SCAN_NETLIST=$(FLOW_BUILD)/final.v \
	    || rc=1; \
	$(MAKE) --no-print-directory readback || rc=1; \
	$(MAKE) --no-print-directory readback-test || rc=1; \
	$(MAKE) --no-print-directory signoff-b1 || rc=1; \
	$(MAKE) --no-print-directory handoff REV=b1 || rc=1; \
	$(MAKE) --no-print-directory readback REV=b1 || rc=1; \
	$(MAKE) --no-print-directory readback-test REV=b1 || rc=1; \
	exit $$rc
