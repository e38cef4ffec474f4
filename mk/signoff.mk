# ------------------------------------------------------------------------------
# signoff.mk
# Sign-off of every stepping from a clean checkout
# ------------------------------------------------------------------------------

.PHONY: signoff signoff-respin release-sums

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=
SIGNOFF_B1_LOG = $(BUILD)/flow/b1-respin.log
SIGNOFF_STEPS  = $(BUILD)/flow/step_memory.txt
SIGNOFF_STEP   = python3 mk/step_memory.py --log $(SIGNOFF_STEPS)

# The tool check comes first, so a missing program stops the target before
# anything is built, and nothing else runs when the A0 layout fails. Every
# step then has the machine to itself. The layout peaks at about 33 GB, and
# each sign-off run and the respin, whose rule check is bounded to boxes
# around the touched nets, at about 22 GB.
# A0's views, sign-off run, own checks and read-back come first, then the
# respin, and B1's sign-off, checks, views and read-back, then C0
# (signoff-c0, in c0.mk) with the same sign-off flags. Every later step
# runs even after a failed one, and the target fails if any step does.
# Each verdict is its sign-off command's last line, and each step's wall
# time and peak memory are added to $(SIGNOFF_STEPS), C0's to its own list.
signoff: tools
	rc=0; \
	mkdir -p $(BUILD)/flow; \
	rm -f $(SIGNOFF_STEPS); \
	$(SIGNOFF_STEP) layout $(MAKE) --no-print-directory layout || exit 1; \
	$(SIGNOFF_STEP) handoff $(MAKE) --no-print-directory handoff || rc=1; \
	$(SIGNOFF_STEP) signoff-run signoff run signoff/aob.toml -j $(THREADS) -D rev=$(REV) $(SIGNOFF_FLAGS) || rc=1; \
	$(SIGNOFF_STEP) checks $(MAKE) --no-print-directory -k checks VT_DESIGN=$(FLOW_BUILD)/final.odb \
	    SPARES_ODB=$(FLOW_BUILD)/final.odb CLOCK_ODB=$(FLOW_BUILD)/final.odb CLOCK_SPEF=$(FLOW_BUILD)/final.spef FLOORPLAN_ODB=$(FLOW_BUILD)/final.odb \
	    SCAN_NETLIST=$(FLOW_BUILD)/final.v || rc=1; \
	$(SIGNOFF_STEP) readback $(MAKE) --no-print-directory readback || rc=1; \
	$(SIGNOFF_STEP) readback-test $(MAKE) --no-print-directory readback-test || rc=1; \
	$(MAKE) --no-print-directory signoff-respin || rc=1; \
	$(MAKE) --no-print-directory release-sums || rc=1; \
	$(MAKE) --no-print-directory signoff-c0 C0_SIGNOFF_FLAGS=$(SIGNOFF_FLAGS) || rc=1; \
	exit $$rc

# The B1 half of make signoff, on the A0 database that the build holds: the
# respin, B1's sign-off, views and read-back. B1's steps run only after a
# respin that wrote its database, since the sign-off's first act would be
# the same respin again (close-7 spent its last minutes so). Run alone, the
# target adds its steps to those of the last make signoff in
# $(SIGNOFF_STEPS).
signoff-respin: tools
	rc=0; \
	test -f $(B1_START) || { echo "signoff-respin: the A0 database $(B1_START) is missing"; exit 1; }; \
	if $(SIGNOFF_STEP) respin $(MAKE) --no-print-directory b1 > $(SIGNOFF_B1_LOG) 2>&1; then \
	  $(SIGNOFF_STEP) signoff-b1 $(MAKE) --no-print-directory signoff-b1 || rc=1; \
	  $(SIGNOFF_STEP) handoff-b1 $(MAKE) --no-print-directory handoff REV=b1 || rc=1; \
	  $(SIGNOFF_STEP) readback-b1 $(MAKE) --no-print-directory readback REV=b1 || rc=1; \
	  $(SIGNOFF_STEP) readback-test-b1 $(MAKE) --no-print-directory readback-test REV=b1 || rc=1; \
	else \
	  echo "B1 respin failed (see $(SIGNOFF_B1_LOG)); B1's sign-off, views and read-back not run"; rc=1; \
	fi; \
	cat $(SIGNOFF_STEPS); \
	exit $$rc

# The SHA-256 of each released stage database, GDS (less its dates) and
# hand-off view of both steppings, written to $(RELEASE_SUMS) and printed.
# SUMS_COMPARE names a recorded list, such as a release's under runs/, and
# the target then fails on any file that differs from it.
RELEASE_SUMS ?= $(BUILD)/flow/release_sums.txt
SUMS_REVS    ?= a0 b1
SUMS_COMPARE ?=
release-sums:
	set -o pipefail; python3 checks/release_sums.py --build $(BUILD) $(foreach rev,$(SUMS_REVS),--rev $(rev)) \
	    $(if $(SUMS_COMPARE),--compare $(SUMS_COMPARE)) | tee $(RELEASE_SUMS)
