# HOLD ACROSS THE DIVIDED CLOCKS, ONE CORNER A SESSION (top, after global route)
# The flow's own stages load both corners, where OpenSTA gives a divided
# clock the slow corner's latency up to its gate at the fast corner too; the
# flow therefore leaves hold between clk and clk_axil to sign-off
# (flow/constraints/fcs_top_flow.sdc). On T11's global route, with both
# corners loaded, u_axil_slave.write_abort read -264.7 ps of hold at the fast
# corner; with the fast corner alone, -30.9 ps, as sign-off reads it. This
# stage runs once for each corner (CORNERS names one) and repairs hold on the
# committed constraints, with no cross-clock exception, and on the shift
# mode's input budgets (flow/constraints/fcs_top_hold.sdc).
set ::fcs_extra_sdc [list $::env(FCS_ROOT)/flow/constraints/fcs_top_hold.sdc]
source $::env(FCS_ROOT)/flow/hooks/top_grt_session.tcl

# Global routes afresh, so that repair reads each net's route.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

utl::info FLW 930 [format "Hold at %s before repair: %.1f ps, setup %.1f ps." $::env(CORNERS) \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 931 [format "Hold at %s after repair: %.1f ps, setup %.1f ps." $::env(CORNERS) \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
orfs_write_db $::env(RESULTS_DIR)/5_1_hold_$::env(CORNERS).odb
