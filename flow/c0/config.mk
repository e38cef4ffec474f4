# -----------------------------------------------------------------------------
# config.mk
# OpenROAD-flow-scripts settings for C0 synthesis
# -----------------------------------------------------------------------------

REV := c0
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# ---------------------------------------------------------------- design

# The revised source with C0's patches, copied by make c0-source
C0_DESIGN_JSON = $(PROJECT_DIR)/$(or $(BUILD),build)/c0/design.json
export VERILOG_FILES = $(if $(wildcard $(C0_DESIGN_JSON)),$(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
    'import json; print(" ".join(json.load(open("$(C0_DESIGN_JSON)"))["files"]))')),$(error $(C0_DESIGN_JSON) is missing, run make c0-source first))

export SDC_FILE = $(PROJECT_DIR)/$(or $(BUILD),build)/flow/c0/aob-c0.sdc

# ---------------------------------------------------------------- synthesis

export ABC_CLOCK_PERIOD_IN_PS = 909
