# ------------------------------------------------------------------------------
# b1.mk
# Metal-only B1 respin from the routed A0 layout
# ------------------------------------------------------------------------------

# B1 starts from the A0 database of the same build, which is also the start
# that its sign-off compares with. B1_START may name another routed A0, and
# A0 is then not built here. The synthesis for the equivalence proof is the
# flow's synth with REV=b1, in the same folder.
B1_BUILD     := $(BUILD)/flow/b1
B1_STAMPS    := $(B1_BUILD)/stamps
B1_LOGS      := $(B1_BUILD)/logs
B1_START     ?= $(BUILD)/flow/a0/final.odb
B1_START_GDS  = $(B1_START:.odb=.gds)
B1_START_DEF  = $(B1_START:.odb=.def)
B1_A0_STAGE  := $(if $(filter command line environment,$(origin B1_START)),,finish)
B1_CHECKS    := $(BUILD)/checks/b1
B1_SIGNOFF   := $(BUILD)/signoff/aob-b1
B1_SCRIPTS   := eco/b1.tcl eco/rewire.tcl eco/credit_reserve.tcl eco/completer_abort.tcl \
                eco/held_route.tcl eco/splice.tcl eco/wires.tcl eco/rule_check.tcl eco/box_check.tcl \
                flow/routing.tcl flow/common.tcl

# The thread count is pinned, because the router repeats a result exactly
# only at the same count.
B1_THREADS   := 8
B1_OPENROAD   = SIGNOFF_MODE=flow FLOW_BUILD=$(B1_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
                openroad -no_init -no_splash -exit -threads $(B1_THREADS)

# The hashes are taken when a recipe runs, because the start database may
# only be written by an earlier step of the same make. Each stage is
# therefore reached through a second make that is handed the stamp's full
# name. The eco hash covers the respin's scripts and the start database.
B1_ECO_HASH    = $(call stage_hash,b1,$(B1_SCRIPTS) $(B1_START))
B1_FINISH_HASH = $(call stage_hash,$(B1_ECO_HASH),flow/finish.tcl flow/corners.tcl flow/common.tcl constraints/aob.sdc)

ifneq ($(filter b1 b1-eco signoff-b1,$(MAKECMDGOALS)),)
ifneq ($(REV),a0)
$(error the B1 respin is built from the A0 layout, so it runs with REV=a0)
endif
endif

# ---------------------------------------------------------------- targets

.PHONY: b1 b1-eco b1-synth b1-checks b1-tests signoff-b1

b1-eco: $(B1_A0_STAGE)
	@test -f $(B1_START) || { echo "b1-eco: the A0 database $(B1_START) is missing"; exit 1; }
	@$(MAKE) --no-print-directory $(B1_STAMPS)/eco-$(B1_ECO_HASH)

b1: b1-eco
	@$(MAKE) --no-print-directory $(B1_STAMPS)/finish-$(B1_FINISH_HASH)

b1-synth: b1-source
	$(MAKE) --no-print-directory synth REV=b1

# ---------------------------------------------------------------- respin

# The changes on the A0 database (a touched tie net keeps its A0 wires less
# the branches to the pins that left it), the route of the touched nets in a
# session of their own with every other net held, and the splice of that wiring into
# the patched database. A splice whose rule check finds markers on touched
# nets sends them back to the held route, at most five more times, and only
# a clean one writes eco.odb.
$(B1_STAMPS)/eco-%:
	mkdir -p $(B1_STAMPS) $(B1_LOGS)
	rm -f $(B1_BUILD)/eco.odb $(B1_BUILD)/eco_obstructions.txt $(B1_LOGS)/held_route_*.log $(B1_LOGS)/splice_*.log
	set -o pipefail; ECO_START=$(B1_START) $(B1_OPENROAD) eco/b1.tcl 2>&1 | tee $(B1_LOGS)/eco.log
	set -o pipefail; for round in 1 2 3 4 5 6; do \
	    $(B1_OPENROAD) eco/held_route.tcl 2>&1 | tee $(B1_LOGS)/held_route_$$round.log || exit 1; \
	    ECO_START=$(B1_START) $(B1_OPENROAD) eco/splice.tcl 2>&1 | tee $(B1_LOGS)/splice_$$round.log || exit 1; \
	    test -f $(B1_BUILD)/eco.odb && break; \
	done
	@test -f $(B1_BUILD)/eco.odb || { echo "b1-eco: rule markers remain after six held routes"; exit 1; }
	rm -f $(B1_STAMPS)/eco-*
	touch $@

# ---------------------------------------------------------------- final views

# The A0 finish stage writes the views of the B1 folder, and the GDS is
# streamed as for A0.
$(B1_STAMPS)/finish-%:
	set -o pipefail; $(B1_OPENROAD) flow/finish.tcl 2>&1 | tee $(B1_LOGS)/finish.log
	$(call stream_gds,$(B1_BUILD),$(B1_LOGS))
	rm -f $(B1_STAMPS)/finish-*
	touch $@

# ---------------------------------------------------------------- checks and sign-off

# The gates that each change took, the XOR of the A0 and B1 layers below M1,
# the nets whose wiring changed, and the project's own checks on the B1
# layout and netlist. Utilization and the drop estimate are floorplan
# figures, which B1 shares with A0, and the floorplan targets read A0's
# floorplan beside B1's final database. Every step runs, and the target fails if
# any of them does.
b1-checks:
	mkdir -p $(B1_CHECKS)
	rc=0; \
	checks/eco_gates.py $(B1_BUILD)/final.v --changes $(B1_BUILD)/reports/eco_changes.txt > $(B1_CHECKS)/eco_gates.txt || rc=1; \
	cat $(B1_CHECKS)/eco_gates.txt; \
	checks/gds_xor.py $(B1_START_GDS) $(B1_BUILD)/final.gds > $(B1_CHECKS)/gds_xor.txt || rc=1; \
	cat $(B1_CHECKS)/gds_xor.txt; \
	checks/eco_routes.py $(B1_START_DEF) $(B1_BUILD)/final.def $(B1_BUILD)/eco_touched.txt \
	    > $(B1_CHECKS)/eco_routes.txt || rc=1; \
	cat $(B1_CHECKS)/eco_routes.txt; \
	checks/floorplan_targets.py $(B1_BUILD)/final.odb --floorplan $(dir $(B1_START))scan.odb \
	    --report $(dir $(B1_START))reports/floorplan.txt || rc=1; \
	$(MAKE) --no-print-directory -k check-four-state check-vt check-spares check-clock \
	    check-scan-flush REV=b1 VT_DESIGN=$(B1_BUILD)/final.odb SPARES_ODB=$(B1_BUILD)/final.odb \
	    CLOCK_ODB=$(B1_BUILD)/final.odb CLOCK_SPEF=$(B1_BUILD)/final.spef FLOORPLAN_ODB=$(B1_BUILD)/final.odb \
	    SCAN_NETLIST=$(B1_BUILD)/final.v || rc=1; \
	exit $$rc

# The checks run even after a failed sign-off, and the target fails if any
# step does. It can follow the A0 make signoff in the same build.
signoff-b1: b1 b1-synth
	rc=0; \
	signoff run signoff/aob-b1.toml -j $(THREADS) -D build=$(BUILD) -D start=$(B1_START) \
	    --out $(B1_SIGNOFF) $(SIGNOFF_FLAGS) || rc=$$?; \
	$(MAKE) --no-print-directory b1-checks || rc=1; \
	exit $$rc

# The gate count on written netlists, the rerouted nets on written DEFs, the
# tie-net pruning on small written wires, the corner spacing mend on
# shapes and a small wire, and the XOR on a copy of the A0 GDS
# with one cell moved
b1-tests:
	openroad -no_init -no_splash -exit tests/prune_tie_wire_test.tcl
	openroad -no_init -no_splash -exit tests/corner_extension_test.tcl
	tests/eco_gates_test.py
	tests/eco_routes_test.py
	tests/gds_xor_moved_cell.py $(B1_START_GDS) --work $(BUILD)/tests/gds_xor
