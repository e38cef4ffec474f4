# ------------------------------------------------------------------------------
# handoff.mk
# Views for chip integration and their read-back, per stepping
# ------------------------------------------------------------------------------

HANDOFF_DIR      = $(BUILD)/handoff/$(REV)
HANDOFF_INPUTS   = $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift

# Extraction and the timing model gain little from threads
HANDOFF_THREADS  = 2

READBACK_WORK    = $(BUILD)/checks/$(REV)/readback
READBACK_SIGNOFF ?= $(BUILD)/signoff/aob-$(REV)
READBACK_LEF     ?= $(HANDOFF_DIR)/aob.lef
READBACK_CASES   = tests/cases/readback_pin_renamed.sed tests/cases/readback_pin_moved.sed

.PHONY: handoff readback readback-test port-slack

# ---------------------------------------------------------------- views

# The folder is emptied first, so no view of an earlier database survives.
# Each corner is written in an OpenROAD session of its own.
handoff: private STAGE_THREADS = $(HANDOFF_THREADS)
handoff:
	@for input in $(HANDOFF_INPUTS); do \
	  test -f $$input || { echo "handoff: $$input is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/eco
	cp $(FLOW_BUILD)/final.gds $(HANDOFF_DIR)/aob.gds
	cp $(FLOW_BUILD)/final.v $(HANDOFF_DIR)/aob.v
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(OPENROAD) flow/handoff.tcl > $(HANDOFF_DIR)/logs/handoff_$$corner.log 2>&1 || \
	    { tail -n 5 $(HANDOFF_DIR)/logs/handoff_$$corner.log; exit 1; }; \
	done
	for mode in $(HANDOFF_MODES); do \
	  { echo "set ::env(SIGNOFF_MODE) $$mode"; echo "set ::clock_tree_built 1"; cat $(FLOW_SDC); } \
	    > $(HANDOFF_DIR)/aob_$$mode.sdc; \
	done
	shopt -s nullglob; respin=($(if $(C0),,eco/*.tcl eco/*.patch)); \
	if [ $${#respin[@]} -gt 0 ]; then cp $${respin[@]} $(HANDOFF_DIR)/eco/; \
	elif [ $(REV) = b1 ]; then echo "handoff: B1 needs its respin scripts, and eco/ has none"; exit 1; fi
	@for view in aob.gds aob.lef aob.v $(foreach corner,$(HANDOFF_CORNERS),aob_$(corner).lib aob_$(corner).spef) \
	             $(foreach mode,$(HANDOFF_MODES),aob_$(mode).sdc); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view was not written"; exit 1; }; \
	done
	ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/eco

# ---------------------------------------------------------------- read-back

# The views against the block's DEF and its sign-off run, at a chip level
readback:
	mkdir -p $(READBACK_WORK)
	set -o pipefail; checks/readback.py --views $(HANDOFF_DIR) --lef $(READBACK_LEF) \
	    --def $(FLOW_BUILD)/final.def --signoff $(READBACK_SIGNOFF) --work $(READBACK_WORK) \
	    2>&1 | tee $(READBACK_WORK)/readback.log

# Each case edits one pin of the abstract, and the read-back must fail on it
# and name that pin.
readback-test:
	mkdir -p $(READBACK_WORK)
	@failed=0; \
	for case in $(READBACK_CASES); do \
	  name=$$(basename $$case .sed); \
	  pin=$$(sed -n 's/^# pin //p' $$case); \
	  sed -f $$case $(HANDOFF_DIR)/aob.lef > $(READBACK_WORK)/$$name.lef; \
	  if cmp -s $(HANDOFF_DIR)/aob.lef $(READBACK_WORK)/$$name.lef; then \
	    echo "$$name: the case changed nothing in aob.lef: FAIL"; failed=1; continue; \
	  fi; \
	  checks/readback.py --views $(HANDOFF_DIR) --lef $(READBACK_WORK)/$$name.lef \
	      --def $(FLOW_BUILD)/final.def --signoff $(READBACK_SIGNOFF) --work $(READBACK_WORK)/$$name \
	      > $(READBACK_WORK)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -F -q "$$pin" <(grep ' FAIL$$' $(READBACK_WORK)/$$name.log); then \
	    echo "$$name: read-back failed on $$pin: pass"; \
	  else \
	    echo "$$name: read-back exit $$status, $$pin not named in a failing line: FAIL"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ---------------------------------------------------------------- interface slack

# Least setup and hold slack of each port interface at each corner, on the
# final database with the sign-off run's parasitics, for the integration
# notes. One session a corner.
PORT_SLACK_DIR = $(BUILD)/checks/$(REV)/port_slack

port-slack: private STAGE_THREADS = $(HANDOFF_THREADS)
port-slack:
	mkdir -p $(PORT_SLACK_DIR)
	for corner in $(HANDOFF_CORNERS); do \
	  PORT_SLACK_CORNER=$$corner PORT_SLACK_SPEF=$(READBACK_SIGNOFF)/parasitics/$$corner.spef \
	  PORT_SLACK_OUT=$(PORT_SLACK_DIR)/$$corner.txt \
	    $(OPENROAD) flow/port_slack.tcl > $(PORT_SLACK_DIR)/$$corner.log 2>&1 || \
	    { tail -n 5 $(PORT_SLACK_DIR)/$$corner.log; exit 1; }; \
	done
	cat $(PORT_SLACK_DIR)/SS.txt $(PORT_SLACK_DIR)/TT.txt $(PORT_SLACK_DIR)/FF.txt
