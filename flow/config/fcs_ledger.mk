export DESIGN_NAME = fcs_ledger
CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(CONFIG_DIR)synth.mk $(CONFIG_DIR)layout.mk

# SOURCES
export VERILOG_FILES = $(FCS_ROOT)/rtl/fcs_pkg.sv \
	$(FCS_ROOT)/rtl/common/fcs_clock_gate.sv \
	$(FCS_ROOT)/rtl/common/fcs_ram_256x64.sv \
	$(FCS_ROOT)/rtl/common/fcs_regfile_128x64.sv \
	$(sort $(wildcard $(FCS_ROOT)/rtl/ledger/*.sv)) \
	$(FCS_ROOT)/rtl/fcs_ledger.sv
export SDC_FILE = $(FCS_ROOT)/flow/constraints/fcs_ledger_func.sdc

# MEMORIES
# The kit's memories have a typical view only, used at every corner with a 10% derate.
MEMORY_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(MEMORY_DIR)/lef/fakeregfile_128x64.lef $(MEMORY_DIR)/lef/fakeram_256x64.lef
MEMORY_LIBS = $(MEMORY_DIR)/lib/NLDM/fakeregfile_128x64.lib $(MEMORY_DIR)/lib/NLDM/fakeram_256x64.lib
export MACRO_SLOW_LIBS = $(MEMORY_LIBS)
export MACRO_FAST_LIBS = $(MEMORY_LIBS)
export MACRO_TYP_LIBS = $(MEMORY_LIBS)

# PARTITION
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY = 0.62
