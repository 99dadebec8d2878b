# PORT HOLD IN THE FLOW
# Read by the flow only, in the scheduler's global-route repair, after its
# own constraints. The top's clock tree is balanced at the slow corner, so at
# the fast corner a partition's flops can sit some picoseconds later against
# the top's registers than inside the partition alone. On the top's trial
# views (run T6) that left the scheduler's port_ready inputs with 0.1 ps of
# hold and its MAC inputs with 3.5 ps or more, before the top's own 10 ps
# hold margin, and the top's hold buffers for them stood in the nearest rows,
# the channel 125 um east of the scheduler's pins. Here every data input of
# the partition arrives 15 ps earlier than its budget says, so that hold
# repair puts the delay inside the partition, beside the pin. The MAC outputs
# are held 15 ps longer than their budgets for the same reason: on T15 the
# top's hold buffer between the scheduler's tx_* pins and the die (HB4xp67,
# 108.5 ps at the slow corner) took more than the 30 ps that the top's part
# of those paths allows. This is more pessimistic than the budgets and adds
# no exception; sign-off reads the budgets unchanged.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -min -15 [all_inputs -no_clocks]
set_output_delay {*}[at_mean_arrival clk] -min -15 \
  [get_ports {rx_tready tx_tdata* tx_tkeep* tx_tlast tx_tvalid}]
