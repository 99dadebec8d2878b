# SHIFT PATHS AND TEST ENABLES IN THE FLOW
# Read by the flow only, after the level's functional constraints, from
# synthesis on. The functional constraints hold scan_en and test_mode at 0.
# - scan_en: held, it leaves every shift path (a flop's output to the next
#   flop's scan input) untimed, so hold repair would not see them, and leaves
#   the scan_en net itself unbuffered (7,292 loads in a slice). Here it is
#   free, so that it is buffered with the rest, and repair mends hold on the
#   functional and the shift paths alike at the core clock.
# - test_mode: held, it left the net to every clock gate's test enable
#   unbuffered, since repair skips a net under case analysis: 4,626.7 ps of
#   slew in the slice (L9) and 4,300.6 ps at the routed scheduler's gates
#   (S8e), against the cells' limit of 320 ps. Here it is free, so that it
#   is buffered, and the gates' enable checks see it. Through placement it
#   is held again (flow/constraints/flow_place.sdc), and the tree stage
#   buffers it where the gates stand.
# Both are static in functional use. Sign-off holds test_mode by case
# analysis in each mode and scan_en in the functional mode only: the shift
# mode times scan_en as data, with 2,750 ps of the 5,000 ps cycle at a
# partition's pin. Here both have the whole core cycle, which leaves a
# partition's scan_en tree 994 ps against the shift mode's 2,220, so a tree
# built to it meets the shift mode too. The top gives scan_en the shift
# mode's time instead (fcs_top_flow.sdc).
# Sign-off judges each mode on its own constraints; this file adds no
# exception and is read by no sign-off mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports {scan_en test_mode}]
