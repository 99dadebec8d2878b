# SHIFT-MODE INPUT HOLD (read by flow/hooks/hold_corner.tcl only)
# In the shift mode the clock gates are open and clk is the only clock, so
# the AXI4-Lite inputs count from clk's mean arrival (fcs_top_shift.sdc),
# not from clk_axil's as in the functional mode. Each input takes that
# minimum arrival as well, so that hold repair sees both.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axil_inputs [get_ports {s_axil_aresetn s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_input_delay {*}$core -min 0 -add_delay $axil_inputs

# SCAN ENABLE SETUP
# scan_en keeps the shift mode's 2,470 ps of setup, as in the flow's own
# constraints (fcs_top_flow.sdc), so that hold buffers on its net never take
# more than that mode allows.
set_input_delay {*}$core -max [expr {1024 - 5000 + 2500}] [get_ports scan_en]
