# ------------------------------------------------------------------------------
# handoff.mk
# Views for chip integration, for one stepping
# ------------------------------------------------------------------------------

HANDOFF_DIR := $(BUILD)/handoff/$(REV)

.PHONY: handoff

# Each corner is written in a session of its own. The constraints of each mode
# are those that were signed off, copied with the mode fixed.
handoff: $(FLOW_BUILD)/final.odb
	mkdir -p $(HANDOFF_DIR)
	for corner in TT SS FF; do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(OPENROAD) flow/handoff.tcl > $(HANDOFF_DIR)/handoff_$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift; do \
	  { echo "set ::env(SIGNOFF_MODE) $$mode"; cat constraints/aob.sdc; } > $(HANDOFF_DIR)/aob_$$mode.sdc; \
	done
	ls -l $(HANDOFF_DIR)
