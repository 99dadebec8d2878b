# CLOCK BALANCE PROCEDURES (top)
# Sourced by the tree stage (flow/hooks/post_cts_top.tcl) and by the hold
# stage after global route (flow/hooks/hold_corner.tcl). Arrivals are read at
# the corner named slow.

proc fcs_slow_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[lindex [get_pins $pin] 0] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
}

# MOVING UP A BRANCH
# A pin whose registers lie offset after it is moved to the net on its own
# branch, up to the clock port, whose arrival puts them nearest the core
# registers' mean.
proc fcs_move_up {iterm offset core} {
  set best [$iterm getNet]
  set best_error 1
  set net $best
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set arrival [fcs_slow_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set error [expr {abs($arrival + $offset - $core)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
    if {![string match -nocase *buf* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $iterm disconnect
  $iterm connect $best
  return [list [$best getName] $best_error]
}

# DIVIDED CLOCKS
# Each clock but clk comes from a gate on clk's tree. The gate moves to the
# net on its branch that puts its registers nearest the core registers' mean
# (at the slow corner, on the parasitics that the session has estimated).
proc fcs_balance_divided_clocks {stage} {
  set block [ord::get_db_block]
  set core [dict get [lindex [::clock_arrival::measure clk] 2] slow]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name eq "clk"} {
      continue
    }
    set gate [get_full_name [get_cells -of_objects [get_property $clock sources]]]
    set offset [expr {[dict get [lindex [::clock_arrival::measure $name] 2] slow] \
      - [fcs_slow_arrival $gate/CLK]}]
    lassign [fcs_move_up [[$block findInst $gate] findITerm CLK] $offset $core] net error
    utl::info FLW 914 [format "%s: %s gate on %s, registers %.1f ps from the core mean." \
      $stage $name $net [expr {$error * 1e12}]]
  }
}
