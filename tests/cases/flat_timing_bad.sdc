source flow/constraints/fcs_top_func.sdc

# 700 ps more setup uncertainty on the core clock, as if its period were 324 ps.
set_clock_uncertainty -setup 730 [get_clocks clk]
