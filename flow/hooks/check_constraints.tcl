# CONSTRAINTS
# The committed constraints are read again with queries that stop the flow
# when a name matches nothing; the flow's own copy of the SDC has lost the
# names by now.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::fcs_unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::fcs_unchecked_QUERY {*}$args]
    if {[llength $found] == 0} {
      error "constraint matches nothing: QUERY $args"
    }
    return $found
  }]
}
set failed [catch {
  read_sdc $::env(FCS_SDC)
  read_sdc $::env(FCS_ROOT)/flow/constraints/flow_scan.sdc
  read_sdc $::env(FCS_ROOT)/flow/constraints/flow_place.sdc
} message]
foreach query $queries {
  rename ::$query {}
  rename ::fcs_unchecked_$query ::$query
}
if {$failed} {
  error $message
}

# ENDPOINTS
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
        -no_input_delay -no_output_delay -generated_clocks -loops]} {
  error "the constraints leave paths unconstrained"
}
utl::info FLW 904 "Constraints: every name matches and every endpoint is timed."
