# PORT HOLD IN THE SCHEDULER'S ECO STAGE
# Read by the flow only, for the hold repair of the scheduler's ECO stage,
# which routes every net again. The scheduler's global-route repair gave its
# inputs 15 ps more hold than their budgets (flow_port_hold.sdc). On views of
# that database the top (run T9) still met hold at the die-facing MAC and
# port-ready pins with only 0.0 to 0.2 ps, short of its own 10 ps margin, and
# its repair put 252 hold buffers on those nets in the channel 125 um away,
# where setup then missed by up to 174.2 ps. These inputs therefore arrive 30
# ps earlier than their budgets here, so that the delay stands inside the
# partition beside the pins. This is more pessimistic than the budget and
# adds no exception; the stage writes, and sign-off reads, the budgets.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -min -30 \
  [get_ports {rx_tdata* rx_tkeep* rx_tlast rx_tuser rx_tvalid tx_tready port_ready*}]

# The MAC outputs are held 30 ps longer than their budgets, so that the top
# needs no hold buffer between them and the die (flow_port_hold.sdc).
set_output_delay {*}[at_mean_arrival clk] -min -30 \
  [get_ports {rx_tready tx_tdata* tx_tkeep* tx_tlast tx_tvalid}]
