# MEMORY CLOCK PINS
# The tree builder would put the memories on a macro tree of their own,
# clocked well before the flops. Their clock pins leave the net now and are
# hung on the nearest register leaf after the tree (post_cts.tcl). The
# partitions at the top stay on the tree, which counts their own insertion
# delay from their views.
global fcs_memory_clock_pins
set fcs_memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend fcs_memory_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 905 "Clock tree: [llength $fcs_memory_clock_pins] memory clock pins held back."

# CLOCK WIRES
# The platform's clock wire estimate is the average of all layers; the tree
# is routed on M5 and above.
set_wire_rc -clock -layer M5

# CLOCK GATES NEAR THEIR REGISTERS
# Global placement draws each clock gate towards the logic that drives its
# enable. In a slice the 48 remotes' audit gates stood within 8 um of one
# another, a median 42 um from the registers each one clocks, beside the
# place of most of the detailed router's violations. A gate more than 30 um
# (x plus y) from the centre of the pins it clocks moves to that centre, and
# detailed placement legalises it. This shortens the gated trees, but did not
# move the router's violations: each remote's audit registers spread over
# one shared region, so their centres, and the moved gates, coincide there.
set fcs_moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set master [$inst getMaster]
  set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2)}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2)}]
  lassign [$inst getLocation] x0 y0
  if {abs($x - $x0) + abs($y - $y0) <= 30000} {
    continue
  }
  $inst setLocation $x $y
  incr fcs_moved
}
detailed_placement
utl::info FLW 916 "Clock tree: $fcs_moved clock gates moved to the centre of their registers."
