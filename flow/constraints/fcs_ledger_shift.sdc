# SHIFT CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# scan_en is left free and timed as data, since its change between shift and
# capture must reach every scan flop within a shift cycle.
# Shift mode: the clock gates pass every edge.
set_case_analysis 1 [get_ports test_mode]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their delays carry 10% either way.
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Ports between the partitions and the top's logic leave this slice 1 ns.
set from_top [get_ports {bundle_* sent_* audit_* reg_valid reg_write reg_address* reg_wdata* rst_n}]
set to_top [get_ports {slice_* reg_done reg_rdata* event_*}]
set_input_delay {*}$core -max 3970 $from_top
set_input_delay {*}$core -min 0 $from_top
set_output_delay {*}$core -max 3970 $to_top
set_output_delay {*}$core -min 0 $to_top

# Test ports take the top's 2.5 ns at its pins and the wire across the die.
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max 2750 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 2750 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
