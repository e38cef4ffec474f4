# ------------------------------------------------------------------------------
# signoff.mk
# Sign-off of every level from a clean checkout
# ------------------------------------------------------------------------------

.PHONY: signoff

# The layout, its hand-off views, the sign-off command and the project's own
# checks, in that order. The verdict is the command's last line.
signoff: layout handoff
	signoff run signoff/aob.toml -j $(THREADS) -D rev=$(REV)
	$(MAKE) --no-print-directory checks SPARES_ODB=$(FLOW_BUILD)/final.odb CLOCK_ODB=$(FLOW_BUILD)/final.odb \
	    CLOCK_SPEF=$(FLOW_BUILD)/final.spef FLOORPLAN_ODB=$(FLOW_BUILD)/final.odb SCAN_NETLIST=$(FLOW_BUILD)/final.v
