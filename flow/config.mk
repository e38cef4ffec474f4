# -----------------------------------------------------------------------------
# config.mk
# OpenROAD-flow-scripts settings for synthesis
# -----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
REV         ?= a0

# ---------------------------------------------------------------- design

export PLATFORM        = asap7
export DESIGN_NAME     = aob
export DESIGN_NICKNAME = aob
export WORK_HOME       = $(PROJECT_DIR)/build/flow/$(REV)/orfs

# Source list in the order that design.json gives, package first
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
    'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))

export SDC_FILE = $(PROJECT_DIR)/constraints/aob.sdc

# The constraint file serves every mode, and the flow times func with the test ports free
export SIGNOFF_MODE = flow

# B1 is the A0 source with the patches of eco/, copied by make b1-source
ifeq ($(REV),b1)
B1_DESIGN_JSON = $(PROJECT_DIR)/$(or $(BUILD),build)/b1/design.json
export VERILOG_FILES = $(if $(wildcard $(B1_DESIGN_JSON)),$(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
    'import json; print(" ".join(json.load(open("$(B1_DESIGN_JSON)"))["files"]))')),$(error $(B1_DESIGN_JSON) is missing, run make b1-source first))
endif

# ---------------------------------------------------------------- macros

MACROS = fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ---------------------------------------------------------------- synthesis

export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC

# LVT comes first, so flops, ties and clock buffers are LVT. SLVT is left to
# the mapper for the critical paths and is counted against its 32% share.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock FAx1 and HAxp5 adder map and the ABC pass inside synth give slow
# carry chains on ASAP7, so both are off and only the final ABC pass maps.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# The SDC sets its period through an expression that ORFS can't parse
export ABC_CLOCK_PERIOD_IN_PS = 1000
