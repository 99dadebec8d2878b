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
