# THE TOP'S GLOBAL-ROUTE DATABASE IN A SESSION OF ONE CORNER
# Read by flow/hooks/clock_balance_grt.tcl and flow/hooks/hold_corner.tcl,
# which name their extra constraints in ::fcs_extra_sdc first. CORNERS names
# one corner: with several loaded, OpenSTA gives a divided clock the slow
# corner's latency up to its gate at the fast corner too.
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "[info script]: CORNERS must name one corner, not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(FCS_SDC)
read_sdc $::env(FCS_ROOT)/flow/constraints/flow_scan.sdc
foreach sdc $::fcs_extra_sdc {
  read_sdc $sdc
}
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FCS_ROOT)/flow/hooks/pre_grt_top.tcl
