SYNTH_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(SYNTH_SETTINGS_DIR)/../..)
KIT_DIR ?= $(PROJECT_DIR)/build/kit

# LIBRARIES
# LVT comes first, so flops, clock gates and clock buffers are LVT. The partition's filters need SLVT to close.
# The top gets no SLVT, because ABC then fills its crossbars with SLVT beyond the 32% that the cell list allows.
# Only its ECO after routing (TOP_ECO_SLVT=1, flow/ris_top/top.mk) may take single cells on failing paths to SLVT.
ifeq ($(DESIGN_NAME),ris_top)
  export ASAP7_USE_VT = LVT RVT $(if $(filter 1,$(TOP_ECO_SLVT)),SLVT)
else
  export ASAP7_USE_VT = LVT RVT SLVT
endif
export CORNER = WC



# CELL LIST
# The platform assigns DONT_USE_CELLS after this file is read, and override is what keeps this value.
# It would also bar SDF* and ICG*, which scan insertion and the clock gates need.
# Flops without a scan twin stay out of synthesis (DFFHQx4 and DFFLQx4 have Q only, DFFASRHQNx1 has an asynchronous reset).
DONT_USE_LIST = $(KIT_DIR)/dont_use.txt
ifeq ($(wildcard $(DONT_USE_LIST)),)
  $(error $(DONT_USE_LIST) is missing, run scripts/cell_list.py first)
endif
SCANLESS_FLOPS = DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
override export DONT_USE_CELLS = $(strip $(shell cat $(DONT_USE_LIST)) $(SCANLESS_FLOPS))

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(SYNTH_SETTINGS_DIR)/synth.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# CLOCK GATING
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4
