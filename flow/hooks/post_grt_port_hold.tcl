# BUDGETS AGAIN AFTER GLOBAL ROUTE (scheduler)
# The stage writes its constraints after this hook, so the committed
# constraints are read again: later stages and the timing views see the
# budgets, not the extra hold of pre_grt_port_hold.tcl.
set ::clock_tree_built 1
read_sdc $::env(FCS_SDC)
read_sdc $::env(FCS_ROOT)/flow/constraints/flow_scan.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
utl::info FLW 921 "Global route: the input budgets are read again."
