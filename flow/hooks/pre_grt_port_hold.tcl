# PORT HOLD AT GLOBAL ROUTE (scheduler)
# The scheduler's inputs and MAC outputs get 15 ps more hold than their
# budgets for this stage's repair only (flow/constraints/flow_port_hold.sdc
# gives the reason), so that the hold delay for the top's MAC and port-ready
# paths stands inside the partition beside its pins. post_grt_port_hold.tcl
# reads the budgets again before the stage writes its constraints.
set ::clock_tree_built 1
read_sdc $::env(FCS_ROOT)/flow/constraints/flow_port_hold.sdc
set_propagated_clock [all_clocks]
utl::info FLW 920 "Global route: inputs and MAC outputs carry 15 ps of extra hold for this stage's repair."
