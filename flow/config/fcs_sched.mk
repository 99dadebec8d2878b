export DESIGN_NAME = fcs_sched
CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(CONFIG_DIR)synth.mk $(CONFIG_DIR)layout.mk

# SOURCES
export VERILOG_FILES = $(FCS_ROOT)/rtl/fcs_pkg.sv \
	$(FCS_ROOT)/rtl/common/fcs_clock_gate.sv \
	$(FCS_ROOT)/rtl/common/fcs_ram_256x32.sv \
	$(FCS_ROOT)/rtl/common/fcs_ram_64x256.sv \
	$(sort $(wildcard $(FCS_ROOT)/rtl/sched/*.sv)) \
	$(sort $(wildcard $(FCS_ROOT)/rtl/sched_tx/*.sv)) \
	$(FCS_ROOT)/rtl/fcs_sched.sv
export SDC_FILE = $(FCS_ROOT)/flow/constraints/fcs_sched_func.sdc

# SYNTHESIS
# The state-machine pass recodes rmw_kind, and the memory passes rename the
# small arrays' address registers, so the equivalence check could not pair
# 4,330 registers with the RTL. Both are left out here.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(FCS_ROOT)/flow/hooks/synth_array_flops.tcl

# MEMORIES
# The kit's memories have a typical view only, used at every corner with a 10% derate.
MEMORY_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(MEMORY_DIR)/lef/fakeram7_256x32.lef $(MEMORY_DIR)/lef/fakeram7_64x256.lef
MEMORY_LIBS = $(MEMORY_DIR)/lib/NLDM/fakeram7_256x32.lib $(MEMORY_DIR)/lib/NLDM/fakeram7_64x256.lib
export MACRO_SLOW_LIBS = $(MEMORY_LIBS)
export MACRO_FAST_LIBS = $(MEMORY_LIBS)
export MACRO_TYP_LIBS = $(MEMORY_LIBS)

# PARTITION
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY = 0.62

# CLOCK TREE
# Both trees hang on one buffer beside the clock port (post_cts_sched.tcl).
export FCS_CLOCK_PORT_BUFFER = BUFx12_ASAP7_75t_L
