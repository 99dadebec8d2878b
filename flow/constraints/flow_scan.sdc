# SHIFT PATHS IN THE FLOW
# Read by the flow only, after the level's functional constraints, from
# synthesis on. The functional constraints hold scan_en at 0, which leaves
# every shift path (a flop's output to the next flop's scan input) untimed,
# so hold repair would not see them, and leaves the scan_en net itself
# unbuffered (7,292 loads in a slice). Here scan_en is free, so that it is
# buffered with the rest, and repair mends hold on the functional and the
# shift paths alike at the core clock. scan_en is static in functional use
# and has 2.75 ns in the shift mode, so its own setup budget in the flow is
# the whole cycle.
# Sign-off judges each mode on its own constraints; this file adds no
# exception and is read by no sign-off mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
