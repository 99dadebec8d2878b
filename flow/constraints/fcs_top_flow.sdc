# HOLD ACROSS THE DIVIDED CLOCKS
# Read by the flow only, after the tree (flow/hooks/post_cts.tcl). Hold
# between clk and a divided clock is left to sign-off, for two reasons:
# - With both corners loaded, OpenSTA gives a divided clock the slow corner's
#   latency up to its gate at the fast corner too. In the trial tree that put
#   clk_axil 214 ps and clk_sensor 194 ps later at the fast corner than the
#   slow corner's balance gives, and repair padded paths for misses that
#   sign-off, one corner at a time, does not see.
# - In shift mode the gates are open and clk is the only clock, so a shift
#   path between the domains has the hold check of clk against itself.
set clock_names [lmap clock [all_clocks] {get_name $clock}]
foreach launch $clock_names {
  foreach capture $clock_names {
    if {$launch ne $capture} {
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}

# SCAN ENABLE SETUP
# Sign-off times scan_en in the shift mode, with 2,500 ps of its 5,000 ps
# cycle at the die pin (fcs_top_shift.sdc). The flow runs the core clock
# only, whose whole cycle the trial top's fan-out to 1,650 flops and the
# partitions' pins missed by 120 ps, so scan_en arrives 1,476 ps before the
# core edge here. Repair then sees exactly the shift mode's 2,470 ps, and
# hold on the net is repaired as before.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max [expr {1024 - 5000 + 2500}] [get_ports scan_en]
