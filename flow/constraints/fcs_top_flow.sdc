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
# scan_en is held at 0 in functional use and has 2.75 ns in the shift mode,
# where sign-off times it. In the flow its fan-out to 1,650 flops and into
# the five partitions' own enable trees read 120 ps short of a core cycle in
# the trial top, which would only add buffers, so its setup is left out here
# and its hold is still repaired.
set_false_path -setup -from [get_ports scan_en]
