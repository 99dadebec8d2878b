export DESIGN_NAME = fcs_top
CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(CONFIG_DIR)synth.mk $(CONFIG_DIR)layout.mk

# SOURCES
# The partitions' RTL is read for their ports only; they are placed as blocks.
export VERILOG_FILES = $(FCS_ROOT)/rtl/fcs_pkg.sv \
	$(wildcard $(FCS_ROOT)/rtl/common/*.sv) \
	$(sort $(wildcard $(FCS_ROOT)/rtl/ledger/*.sv)) \
	$(sort $(wildcard $(FCS_ROOT)/rtl/sched/*.sv)) \
	$(sort $(wildcard $(FCS_ROOT)/rtl/sched_tx/*.sv)) \
	$(sort $(wildcard $(FCS_ROOT)/rtl/top/*.sv)) \
	$(FCS_ROOT)/rtl/fcs_sched.sv \
	$(FCS_ROOT)/rtl/fcs_ledger.sv \
	$(FCS_ROOT)/rtl/fcs_top.sv
export SDC_FILE = $(FCS_ROOT)/flow/constraints/fcs_top_func.sdc

# PARTITIONS AND SENSOR
# Partition views are written from each partition's own run, one corner a session.
PARTITION_RESULTS ?= $(WORK_HOME)/results/asap7
SENSOR_DIR = $(FCS_ROOT)/views/thermal_sensor
export ADDITIONAL_LEFS = $(SENSOR_DIR)/thermal_sensor.lef \
	$(PARTITION_RESULTS)/fcs_sched/$(FLOW_VARIANT)/fcs_sched.lef \
	$(PARTITION_RESULTS)/fcs_ledger/$(FLOW_VARIANT)/fcs_ledger.lef
partition_libs = $(PARTITION_RESULTS)/fcs_sched/$(FLOW_VARIANT)/fcs_sched_$(1).lib \
	$(PARTITION_RESULTS)/fcs_ledger/$(FLOW_VARIANT)/fcs_ledger_$(1).lib
export MACRO_SLOW_LIBS = $(SENSOR_DIR)/thermal_sensor_slow.lib $(call partition_libs,slow)
export MACRO_FAST_LIBS = $(SENSOR_DIR)/thermal_sensor_fast.lib $(call partition_libs,fast)
export MACRO_TYP_LIBS = $(SENSOR_DIR)/thermal_sensor_typical.lib $(call partition_libs,typ)

# LAYERS
# The top routes signals on M1 to M7; M8 and M9 carry supply only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The partitions and the sensor are placed by the floorplan script. The macro
# placer still checks each against the core with its halo, and the stock 10 um
# would not let the scheduler stand full height.
export MACRO_PLACE_HALO = 1 1

# The front end reads the partitions' RTL whole, memory wrappers included, so
# synthesis reads the memories' cells too. The partitions themselves are black
# boxes there: their own views would clash with their RTL.
MEMORY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export SYNTH_BLACKBOXES = fcs_sched fcs_ledger
export ADDITIONAL_LIBS = $(SENSOR_DIR)/thermal_sensor_slow.lib \
	$(MEMORY_DIR)/fakeram7_256x32.lib $(MEMORY_DIR)/fakeram7_64x256.lib \
	$(MEMORY_DIR)/fakeregfile_128x64.lib $(MEMORY_DIR)/fakeram_256x64.lib

# REPORTS
# axil_clken gates the clock ahead of the budgets' reference pins, where the
# stock metrics' report_checks -from does not end.
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The partitions are plain sinks of the tree, and each partition's pin and
# each divided clock's gate move up their branches after it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -no_insertion_delay
export PRE_CTS_TCL = $(FCS_HOOKS)/pre_cts_top.tcl
export POST_CTS_TCL = $(FCS_HOOKS)/post_cts_top.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FCS_HOOKS)/pre_grt_top.tcl

# PORTS
# Every port that switches has a buffer (sign-off's electrical check). The
# floorplan keeps a band of rows between the die edge and the partitions for
# them (flow/floorplan/generate.py, PORT_BAND).
