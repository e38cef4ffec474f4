# ------------------------------------------------------------------------------
# flow.mk
# Synthesis and physical stages through placement
# ------------------------------------------------------------------------------

FLOW_BUILD   := $(BUILD)/flow/$(REV)
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
FLOW_LOGS    := $(FLOW_BUILD)/logs
ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/aob/base

# The platform list again, with DFFHQx4 added because it has no scan twin.
# It must be given on make's command line, since the platform overwrites it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Thread counts are fixed for each stage, since the placer, the tree builder
# and the routers repeat a result exactly only at the same count. The command
# line's THREADS sets the sign-off run and the checks, never a stage.
FLOW_THREADS  := 8
ROUTE_THREADS := 12
STAGE_THREADS  = $(FLOW_THREADS)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(if $(filter c0,$(REV)),flow/c0/config.mk,flow/config.mk) \
           REV=$(REV) \
           WORK_HOME=$(abspath $(FLOW_BUILD))/orfs \
           NUM_CORES=$(FLOW_THREADS) \
           DONT_USE_CELLS="$(FLOW_DONT_USE)"

OPENROAD = SIGNOFF_MODE=flow FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) \
           FLOW_DONT_USE="$(FLOW_DONT_USE)" \
           openroad -no_init -no_splash -exit -threads $(STAGE_THREADS)

# ---------------------------------------------------------------- C0

# C0 is the revised function at 1.1 GHz in A0's outline. Its constraints are
# generated from A0's, and each stage runs A0's script through
# flow/c0/stage.tcl, which adds C0's settings, unless flow/c0/ holds a
# script of the stage's own. A0 and B1 read exactly the files they read in
# release 1.1, so their stage hashes stay as they were.
C0          := $(filter c0,$(REV))
C0_SDC      := $(FLOW_BUILD)/aob-c0.sdc
C0_SETTINGS := flow/c0/stage.tcl flow/c0/common.tcl constraints/c0_sdc.py
FLOW_SDC    := $(if $(C0),$(C0_SDC),constraints/aob.sdc)

c0_script = $(if $(wildcard flow/c0/$(1).tcl),flow/c0/$(1).tcl,flow/$(1).tcl)
flow_tcl  = $(if $(C0),FLOW_STAGE=$(call c0_script,$(1)) $(OPENROAD) flow/c0/stage.tcl,$(OPENROAD) flow/$(1).tcl)

# A stage's inputs: for C0, its own scripts in place of A0's, the settings
# of each stage script that it runs, and C0's common settings
c0_settings = $(wildcard $(foreach file,$(filter flow/%.tcl,$(1)),flow/c0/settings/$(notdir $(file))))
flow_inputs = $(if $(C0),$(foreach file,$(1),$(if $(filter flow/%.tcl,$(file)),$(call c0_script,$(basename $(notdir $(file)))),$(file))) $(call c0_settings,$(1)) $(C0_SETTINGS),$(1))

# ---------------------------------------------------------------- stage stamps

# A stamp is named by a hash of everything that the stage reads, and each hash
# folds in the one before, so a stage reruns when the content of an input
# changes and never because of a file date.
stage_hash = $(firstword $(shell (echo '$(1)'; cat $(2)) | sha1sum))

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# B1 is synthesized from the A0 source with the patches of eco/ applied, and
# C0 with those and its own of eco/c0/. C0's floorplan is copied from A0's.
B1_SYNTH_FILES := $(if $(filter b1,$(REV)),$(wildcard eco/*.patch))
C0_SYNTH_FILES := $(if $(C0),$(wildcard eco/*.patch eco/c0/*.patch) flow/c0/config.mk)
SYNTH_HASH     := $(call stage_hash,$(REV) $(FLOW_DONT_USE),$(RTL_FILES) $(B1_SYNTH_FILES) $(C0_SYNTH_FILES) flow/config.mk constraints/aob.sdc)
FLOORPLAN_HASH := $(call stage_hash,$(SYNTH_HASH),$(call flow_inputs,flow/floorplan.tcl flow/common.tcl) $(if $(C0),$(BUILD)/flow/a0/floorplan.odb))
PDN_HASH       := $(call stage_hash,$(FLOORPLAN_HASH),$(call flow_inputs,flow/pdn.tcl flow/common.tcl))
SCAN_HASH      := $(call stage_hash,$(PDN_HASH),$(call flow_inputs,flow/scan.tcl flow/common.tcl))
GLOBAL_HASH    := $(call stage_hash,$(SCAN_HASH),$(call flow_inputs,flow/global_place.tcl flow/common.tcl constraints/aob.sdc))
PLACE_HASH     := $(call stage_hash,$(GLOBAL_HASH),$(call flow_inputs,flow/place.tcl flow/corners.tcl flow/common.tcl constraints/aob.sdc))

# ---------------------------------------------------------------- targets

.PHONY: synth floorplan pdn scan global_place place ci-place check-floorplan clean-flow

synth:        $(FLOW_STAMPS)/synth-$(SYNTH_HASH)
floorplan:    $(FLOW_STAMPS)/floorplan-$(FLOORPLAN_HASH)
pdn:          $(FLOW_STAMPS)/pdn-$(PDN_HASH)
scan:         $(FLOW_STAMPS)/scan-$(SCAN_HASH)
global_place: $(FLOW_STAMPS)/global_place-$(GLOBAL_HASH)
place:        $(FLOW_STAMPS)/place-$(PLACE_HASH) $(FLOW_BUILD)/reports/place_summary.txt

# The stages stop on their own checks: the floorplan on an illegal macro, the
# grid on an unconnected supply pin, and global placement on a constraint that
# matches nothing or an endpoint that check_setup finds untimed.
ci-place: global_place

# Floorplan, pin, macro and scan chain targets, on any database from the floorplan on
ODB ?= $(FLOW_BUILD)/place.odb
check-floorplan:
	ODB=$(ODB) $(OPENROAD) flow/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)

# ---------------------------------------------------------------- synthesis

$(FLOW_STAMPS)/synth-%: | $(if $(filter b1,$(REV)),b1-source) $(if $(C0),c0-source $(C0_SDC))
	rm -rf $(FLOW_BUILD)/orfs
	mkdir -p $(FLOW_STAMPS) $(FLOW_LOGS) $(FLOW_BUILD)/reports
	set -o pipefail; $(ORFS) synth 2>&1 | tee $(FLOW_LOGS)/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $(FLOW_BUILD)/synth.odb
	python3 flow/cell_report.py $(FLOW_BUILD)/synth.v | tee $(FLOW_BUILD)/reports/synth_cells.txt
	rm -f $(FLOW_STAMPS)/synth-*
	touch $@

# ---------------------------------------------------------------- own stages

define openroad_stage
$(FLOW_STAMPS)/$(1)-%: | $(FLOW_STAMPS)/$(2)-$$($(3)_HASH)
	set -o pipefail; $$(call flow_tcl,$(1)) 2>&1 | tee $(FLOW_LOGS)/$(1).log
	rm -f $(FLOW_STAMPS)/$(1)-*
	touch $$@
endef

$(eval $(call openroad_stage,floorplan,synth,SYNTH))
$(eval $(call openroad_stage,pdn,floorplan,FLOORPLAN))
$(eval $(call openroad_stage,scan,pdn,PDN))
$(eval $(call openroad_stage,global_place,scan,SCAN))
$(eval $(call openroad_stage,place,global_place,GLOBAL))

# The failing endpoints of placement, grouped for the RTL owners
$(FLOW_BUILD)/reports/place_summary.txt: $(FLOW_STAMPS)/place-$(PLACE_HASH)
	python3 flow/path_summary.py $(FLOW_BUILD)/reports/place_endpoints.txt > $@

# ---------------------------------------------------------------- C0 constraints

# Written afresh by every make that needs them; the stage hashes follow the
# generator and A0's file, not this copy's date.
.PHONY: c0-sdc
c0-sdc: $(C0_SDC)
$(FLOW_BUILD)/aob-c0.sdc: FORCE
	@mkdir -p $(dir $@)
	python3 constraints/c0_sdc.py constraints/aob.sdc $@

FORCE:

# ---------------------------------------------------------------- stage hashes

# The hash of each stage's inputs, for comparing two commits' steppings
.PHONY: stage-hashes
stage-hashes:
	@$(foreach stage,SYNTH FLOORPLAN PDN SCAN GLOBAL PLACE SPARES CTS GLOBAL_ROUTE DETAIL_ROUTE ECO ECO_ELECTRICAL FINISH, \
	    echo "$(REV) $(stage) $($(stage)_HASH)";)
	@$(if $(filter b1,$(REV)),$(if $(wildcard $(B1_START)),echo "b1 RESPIN $(B1_ECO_HASH)"; echo "b1 RESPIN_FINISH $(B1_FINISH_HASH)",echo "b1 respin: no $(B1_START) to hash"))
