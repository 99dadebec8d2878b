# CLOCK GATES ENABLED FROM INPUTS DURING PLACEMENT
# Read by the flow only, last, from synthesis through placement. A clock
# gate's clock pin stands above the tree that it drives, so once the tree is
# built its clock comes about 180 ps before the registers' mean arrival, from
# which the input budgets count. The gates of the slices' request, reissue and
# sequence queues, and the transmit gate, are enabled straight from these
# inputs. With ideal clocks the placer saw the whole budget: on S13 it put the
# gates up to 160 um from their pins, and after the tree their enables missed
# setup by 163 ps, which repair could not recover. Here those inputs arrive
# 180 ps later than their budgets, so that placement and its repair keep that
# logic beside the pins. This is more pessimistic than the budgets and adds
# no exception; the tree stage reads the budgets again.
set gate_enable_inputs [get_ports {slice_request_valid* slice_reissue_valid* slice_sequence_valid*}]
if {[llength $gate_enable_inputs] != 12} {
  error "fcs_sched_place.sdc: [llength $gate_enable_inputs] of the 12 slice valid inputs found"
}
set_input_delay -clock clk -max [expr {694 + 180}] $gate_enable_inputs
set_input_delay -clock clk -max [expr {490 + 180}] [get_ports tx_tready]
