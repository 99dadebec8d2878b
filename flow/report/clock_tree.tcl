source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

# PORT REGISTERS
# Registers that capture from an input port or launch to an output port,
# through logic only.
set port_registers {}
# Resets and test ports reach nearly every register and are left out, as
# are the ports themselves among the end and start points.
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_name $port}] \
  {^(rst_n|s_axil_aresetn|scan_en|test_mode|scan_in.*)$}]
set data_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_name $port}] {^scan_out.*$}]
foreach pin [get_fanout -from [get_ports $data_inputs] -endpoints_only -flat] {
  if {![sta::Pin_is_top_level_port $pin]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach pin [get_fanin -to [get_ports $data_outputs] -startpoints_only -flat] {
  if {![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "input"} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

proc summary {times} {
  set count [llength $times]
  if {$count == 0} {
    return "none"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  return [format "%5d  %7.1f %7.1f %7.1f %7.1f" $count [expr {$low * 1e12}] [expr {$mean * 1e12}] \
    [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
}

# INSERTION DELAY AND SKEW
set corner [lindex $::env(CORNERS) 0]
set report [open $::env(REPORTS_DIR)/6_clock_tree_$corner.rpt w]
puts $report "Clock latency at register clock pins, $corner corner, routed and extracted (ps)"
puts $report [format "%-12s %-16s %5s  %7s %7s %7s %7s" clock registers count min mean max skew]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $latencies {
  set all {}
  set ports {}
  dict for {pin corners} $pins {
    set time [lindex [dict values $corners] 0]
    lappend all $time
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      lappend ports $time
    }
  }
  puts $report [format "%-12s %-16s %s" $clock all [summary $all]]
  puts $report [format "%-12s %-16s %s" $clock "at ports" [summary $ports]]
}

# MACRO CLOCK PINS
# A memory's or a partition's clock pin meets the tree here; a partition's
# own tree follows inside.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    # The register files clock their write and read ports apart.
    if {[[$iterm getMTerm] getName] ni {clk clock wclk rclk}} {
      continue
    }
    set pin [lindex [get_pins [$inst getName]/[[$iterm getMTerm] getName]] 0]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock times} $arrivals {
      puts $report [format "%-12s %-16s %7.1f" $clock "pin [get_full_name $pin]" [expr {[lindex [dict values $times] 0] * 1e12}]]
    }
  }
}
close $report
