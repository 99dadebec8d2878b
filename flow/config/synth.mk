export PLATFORM = asap7
export FCS_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FCS_HOOKS = $(FCS_ROOT)/flow/hooks
export FLOORPLAN_DIR ?= $(FCS_ROOT)/build/flow/floorplan/$(DESIGN_NAME)

# Fixed thread count, so that placement repeats exactly from run to run.
export NUM_CORES = 4

# LIBRARIES
# LVT first gives the flops and clock buffers. SLVT is held to the specification's
# quarter of the cells by the Vt swaps that repair makes.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
# Macro views come by corner from each level's MACRO_*_LIBS.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_TYP_LIBS)
export ADDITIONAL_LIBS = $(MACRO_SLOW_LIBS)

# SYNTHESIS
# The stock full and half adders and a clock-blind ABC pass before the
# Liberty mapping gave slow arithmetic on ASAP7, so both are off.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1024
export SYNTH_MEMORY_MAX_BITS = 4096
