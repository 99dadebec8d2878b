# FLOORPLAN
# Hooks after synthesis find the constraints here, since the flow drops SDC_FILE.
export FCS_SDC = $(SDC_FILE)
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FCS_HOOKS)/macro_place.tcl
export PDN_TCL = $(FLOORPLAN_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FCS_HOOKS)/scan_swap.tcl
export POST_PDN_TCL = $(FCS_HOOKS)/check_floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TNS_END_PERCENT = 10
include $(FLOORPLAN_DIR)/area.mk

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FCS_HOOKS)/check_constraints.tcl
export POST_DETAIL_PLACE_TCL = $(FCS_HOOKS)/post_place.tcl

# CLOCK TREE
# Port budgets count from the built tree, so timing repair waits for the
# constraints to be read again after the tree (POST_CTS_TCL).
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built of BUFx12 in the flops' Vt; its wires are estimated on M5.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FCS_HOOKS)/pre_cts.tcl
export POST_CTS_TCL = $(FCS_HOOKS)/post_cts.tcl
# Flat timing reads hold inside a block a few ps worse than the block alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# REPORTS
export SKIP_REPORT_METRICS = 0
