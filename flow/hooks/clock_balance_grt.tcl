# DIVIDED CLOCKS ON GLOBAL ROUTES (top, after global route, slow corner only)
# The tree stage places each divided clock's gate on placement estimates with
# the clock's wires on M5 (flow/hooks/post_cts_top.tcl). On T12 that put
# clk_axil's registers 25.7 ps after the core registers' mean; its global
# routes read 95.5 ps, and the routed top 101 ps (sign-off, slow corner),
# which left hold at -53.1 ps and brought hold buffers on rst_n that cost
# 147.5 ps of setup. This session moves each gate again on the global routes,
# before the hold stage (flow/hooks/hold_corner.tcl), which routes the design
# globally afresh. It runs alone: in the hold session, the incremental global
# route that follows stopped with EST-0104 (inconsistent parasitics state).
if {$::env(CORNERS) ne "slow"} {
  error "clock_balance_grt.tcl: CORNERS must be slow, not '$::env(CORNERS)'"
}
set ::fcs_extra_sdc {}
source $::env(FCS_ROOT)/flow/hooks/top_grt_session.tcl
source /opt/signoff/sdc.tcl
source $::env(FCS_ROOT)/flow/hooks/clock_balance.tcl

proc fcs_report_clocks {when} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    utl::info FLW 933 [format "Clock balance on global routes, %s: %s registers at %.1f ps." $when $name \
      [expr {[dict get [lindex [::clock_arrival::measure $name] 2] slow] * 1e12}]]
  }
}

global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
fcs_report_clocks before
fcs_balance_divided_clocks "Clock balance on global routes"
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
fcs_report_clocks after
orfs_write_db $::env(RESULTS_DIR)/5_1_balanced.odb
