# CORE CLOCK
create_clock -name clk -period 1024 [get_ports clk]

# DIVIDED CLOCKS
# clk_axil is clk through the gate that axil_clken opens every other cycle,
# declared on the gate's output inside the clock unit.
set axil_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axil_gate*]
create_generated_clock -name clk_axil -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $axil_gate -filter "direction == output"]
# clk_sensor is clk through the gate that the phase counter opens one cycle in 16.
set sensor_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_sensor_gate*]
create_generated_clock -name clk_sensor -source [get_ports clk] -edges {1 2 33} \
  [get_pins -of_objects $sensor_gate -filter "direction == output"]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Functional mode: scan shift is off and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the clock-gate test enables are off.
set_case_analysis 0 [get_ports test_mode]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# BUDGETS
# Budgets count from the registers' mean clock arrival once the tree exists.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axil [at_mean_arrival clk_axil]

# MAC streams
set mac_inputs [get_ports {mac_rx_tdata* mac_rx_tkeep* mac_rx_tlast mac_rx_tuser mac_rx_tvalid mac_tx_tready}]
set mac_outputs [get_ports {mac_rx_tready mac_tx_tdata* mac_tx_tkeep* mac_tx_tlast mac_tx_tvalid}]
set_input_delay {*}$core -max 460 $mac_inputs
set_input_delay {*}$core -min 0 $mac_inputs
set_output_delay {*}$core -max 460 $mac_outputs
set_output_delay {*}$core -min 0 $mac_outputs

# Port-ready vector from the far neighbour
set_input_delay {*}$core -max 510 [get_ports tm_port_ready*]
set_input_delay {*}$core -min 0 [get_ports tm_port_ready*]

# AXI4-Lite, on its own clock
set axil_inputs [get_ports {s_axil_aresetn s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$axil -max 820 $axil_inputs
set_input_delay {*}$axil -min 0 $axil_inputs
set_output_delay {*}$axil -max 820 $axil_outputs
set_output_delay {*}$axil -min 0 $axil_outputs

# Reset, AXI4-Lite phase, interrupt and test ports
set core_inputs [get_ports {rst_n axil_clken scan_en test_mode scan_in*}]
set core_outputs [get_ports {irq scan_out*}]
set_input_delay {*}$core -max 512 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 512 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
