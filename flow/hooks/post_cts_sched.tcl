# Clock-tree finishing of the scheduler: one buffer at its clock port, then
# the partitions' common steps.

# CLOCK PORT BUFFER
# The tree builder drives the register tree's first delay buffer and the
# gated tree's root straight from the clock port. At the top, the wire into
# the port is then the last path that both trees share, and flat timing
# derates it apart for each: 17 ps of skew inside the scheduler on T15 with
# S12, which the partition alone cannot see. One buffer beside the port
# gives both trees a common cell inside the partition.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm clk]
set port_net [$port getNet]
set loads {}
foreach iterm [$port_net getITerms] {
  lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Four micrometres in from the pin's edge
set pin_box [$port getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set die [$block getDieArea]
set gaps [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
set step [expr {4 * $dbu}]
switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
  0 { set x [expr {$x + $step}] }
  1 { set x [expr {$x - $step}] }
  2 { set y [expr {$y + $step}] }
  3 { set y [expr {$y - $step}] }
}

# insert_buffer stops on stale parasitics (EST-0104), and appends a number to
# the names that it is given. The name marks the buffer as part of the tree,
# so that post_cts.tcl traces the memories' leaves through it to the port.
estimate_parasitics -placement
insert_buffer -buffer_cell $::env(FCS_CLOCK_PORT_BUFFER) -net [get_nets [$port_net getName]] \
  -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
  -buffer_name clkbuf_port -net_name clknet_port
set port_loads [$port_net getITerms]
set buffer [expr {[llength $port_loads] == 1 ? [[lindex $port_loads 0] getInst] : "NULL"}]
if {$buffer eq "NULL" || ![string match clkbuf_port* [$buffer getName]]} {
  error "Clock tree: the clock port drives [llength $port_loads] pins after its buffer was inserted."
}
[[$buffer findITerm Y] getNet] setSigType CLOCK
utl::info FLW 948 "Clock tree: [$buffer getName] drives the [llength $loads] pins that the clock port drove."

source $::env(FCS_HOOKS)/post_cts.tcl
