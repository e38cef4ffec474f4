# ------------------------------------------------------------------------------
# checks.mk
# The project's own checks beside sign-off
# ------------------------------------------------------------------------------

# Each target reads the database or netlist named by its variable, or ODB,
# NETLIST or DESIGN when given on the command line. Only a value from the
# command line or the environment counts, because the flow sets ODB itself.
given = $(if $(filter command line environment,$(origin $(1))),$($(1)))

CHECKS_FLOW      = $(BUILD)/flow/$(REV)
CHECKS_WORK      = $(BUILD)/checks/$(REV)
export CHECK_THREADS ?= 4

UTILIZATION_ODB ?= $(CHECKS_FLOW)/scan.odb
VT_DESIGN       ?= $(CHECKS_FLOW)/place.odb
SPARES_ODB      ?= $(CHECKS_FLOW)/place.odb
CLOCK_ODB       ?= $(CHECKS_FLOW)/place.odb
FLOORPLAN_ODB   ?= $(CHECKS_FLOW)/place.odb
IR_ODB          ?= $(CHECKS_FLOW)/pdn.odb
FOUR_STATE_JSON ?= design.json
SCAN_NETLIST    ?= $(CHECKS_FLOW)/final.v

UTILIZATION_TARGET ?= 52

# The drop estimate's logic power scales with the clock: 4.0 W/mm2 at 1.0 GHz
C0_LOGIC_DENSITY   = 4.4
CLOCK_SPEF         ?=

define need_input
	@test -f "$(1)" || { echo "$@: input $(1) is missing"; exit 1; }
endef

.PHONY: checks check-utilization check-vt check-spares check-clock check-floorplan-targets check-ir \
        check-four-state check-scan-flush

checks: check-four-state check-utilization check-vt check-floorplan-targets check-ir check-spares check-clock \
        check-scan-flush

# ---------------------------------------------------------------- floorplan and placement

check-utilization: input = $(or $(call given,ODB),$(UTILIZATION_ODB))
check-utilization:
	$(call need_input,$(input))
	checks/utilization.py $(input) --target $(UTILIZATION_TARGET)

check-floorplan-targets: input = $(or $(call given,ODB),$(FLOORPLAN_ODB))
check-floorplan-targets:
	$(call need_input,$(input))
	checks/floorplan_targets.py $(input)

check-vt: input = $(or $(call given,ODB),$(call given,NETLIST),$(VT_DESIGN))
check-vt:
	$(call need_input,$(input))
	checks/vt_share.py $(input)

check-spares: input = $(or $(call given,ODB),$(SPARES_ODB))
check-spares:
	$(call need_input,$(input))
	checks/spare_distance.py $(input)

# ---------------------------------------------------------------- power and clocks

check-ir: input = $(or $(call given,ODB),$(IR_ODB))
check-ir:
	$(call need_input,$(input))
	checks/ir_estimate.py $(input) $(if $(C0),--density $(C0_LOGIC_DENSITY))

check-clock: input = $(or $(call given,ODB),$(CLOCK_ODB))
check-clock:
	$(call need_input,$(input))
	checks/clock_tree.py $(input) $(if $(CLOCK_SPEF),--spef '$(CLOCK_SPEF)') $(if $(C0),--sdc $(FLOW_SDC))

# ---------------------------------------------------------------- simulation

# B1 and C0 read the patched copies that b1-source and c0-source write.
check-four-state: input = $(or $(call given,DESIGN),$(if $(filter b1,$(REV)),$(B1_DESIGN),$(if $(C0),$(C0_DESIGN),$(FOUR_STATE_JSON))))
check-four-state: $(if $(filter b1,$(REV)),b1-source) $(if $(C0),c0-source)
	$(call need_input,$(input))
	checks/four_state.py $(input) --work $(CHECKS_WORK)/four_state

check-scan-flush: input = $(or $(call given,NETLIST),$(SCAN_NETLIST))
check-scan-flush:
	$(call need_input,$(input))
	checks/scan_flush.py $(input) --work $(CHECKS_WORK)/scan_flush
