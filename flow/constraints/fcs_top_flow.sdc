# SHIFT PATHS ACROSS THE DIVIDED CLOCKS
# Read by the flow only, after the tree (flow/hooks/post_cts.tcl), once the
# scan flops and their SI pins exist.
# In shift mode the clock gates are open and clk is the only clock, so a
# shift path between clk and a divided clock has the hold check of clk
# against itself. The flow would see it as a crossing between clocks whose
# edges lie up to 16 cycles apart and pad it by nanoseconds, so its hold is
# left to sign-off's shift mode.
set clock_names [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clock_names] > 1} {
  set scan_inputs [get_pins -hierarchical */SI]
  foreach launch $clock_names {
    foreach capture $clock_names {
      if {$launch ne $capture} {
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture] -through $scan_inputs
      }
    }
  }
}
