# CORE CLOCK
create_clock -name clk -period 1024 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The memories have a typical view only, so their delays carry 10% either way.
set memories [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# BUDGETS
# Budgets count from the registers' mean clock arrival once the tree exists.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# MAC streams: the top's 460 ps plus its port buffer on the west edge.
set mac_inputs [get_ports {rx_tdata* rx_tkeep* rx_tlast rx_tuser rx_tvalid tx_tready}]
set mac_outputs [get_ports {rx_tready tx_tdata* tx_tkeep* tx_tlast tx_tvalid}]
set_input_delay {*}$core -max 490 $mac_inputs
set_input_delay {*}$core -min 0 $mac_inputs
set_output_delay {*}$core -max 490 $mac_outputs
set_output_delay {*}$core -min 0 $mac_outputs

# Port-ready vector: the top's 510 ps plus its port buffer on the north edge.
set_input_delay {*}$core -max 540 [get_ports port_ready*]
set_input_delay {*}$core -min 0 [get_ports port_ready*]

# Slice answers and register requests leave the scheduler 300 ps to reach its
# input registers; notices, audits and events get 300 ps to the pin.
set from_top [get_ports {slice_* reg_valid reg_write reg_address* reg_wdata*}]
set to_top [get_ports {bundle_* sent_* audit_* reg_done reg_rdata* event_*}]
set_input_delay {*}$core -max 694 $from_top
set_input_delay {*}$core -min 0 $from_top
set_output_delay {*}$core -max 694 $to_top
set_output_delay {*}$core -min 0 $to_top

# rst_n closes rx_tready and tx_tvalid on its way to the MAC pins, so the top
# brings it from its reset register in 300 ps.
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Test ports run to the top's east edge.
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max 762 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 762 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
