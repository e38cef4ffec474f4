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
           DESIGN_CONFIG=flow/config.mk \
           REV=$(REV) \
           WORK_HOME=$(abspath $(FLOW_BUILD))/orfs \
           NUM_CORES=$(FLOW_THREADS) \
           DONT_USE_CELLS="$(FLOW_DONT_USE)"

OPENROAD = SIGNOFF_MODE=flow FLOW_BUILD=$(FLOW_BUILD) \
           FLOW_DONT_USE="$(FLOW_DONT_USE)" \
           openroad -no_init -no_splash -exit -threads $(STAGE_THREADS)

# ---------------------------------------------------------------- stage stamps

# A stamp is named by a hash of everything that the stage reads, and each hash
# folds in the one before, so a stage reruns when the content of an input
# changes and never because of a file date.
stage_hash = $(firstword $(shell (echo '$(1)'; cat $(2)) | sha1sum))

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# B1 is synthesized from the A0 source with the patches of eco/ applied
B1_SYNTH_FILES := $(if $(filter b1,$(REV)),$(wildcard eco/*.patch))
SYNTH_HASH     := $(call stage_hash,$(REV) $(FLOW_DONT_USE),$(RTL_FILES) $(B1_SYNTH_FILES) flow/config.mk constraints/aob.sdc)
FLOORPLAN_HASH := $(call stage_hash,$(SYNTH_HASH),flow/floorplan.tcl flow/common.tcl)
PDN_HASH       := $(call stage_hash,$(FLOORPLAN_HASH),flow/pdn.tcl flow/common.tcl)
SCAN_HASH      := $(call stage_hash,$(PDN_HASH),flow/scan.tcl flow/common.tcl)
GLOBAL_HASH    := $(call stage_hash,$(SCAN_HASH),flow/global_place.tcl flow/common.tcl constraints/aob.sdc)
PLACE_HASH     := $(call stage_hash,$(GLOBAL_HASH),flow/place.tcl flow/corners.tcl flow/common.tcl constraints/aob.sdc)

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

$(FLOW_STAMPS)/synth-%: | $(if $(filter b1,$(REV)),b1-source)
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
	set -o pipefail; $$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW_LOGS)/$(1).log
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
