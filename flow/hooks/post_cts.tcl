# MEMORY CLOCK PINS
global fcs_memory_clock_pins
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $inst [$iterm getNet]]
    }
  }
}
foreach iterm $fcs_memory_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best {}
  set nearest 1e12
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best [lindex $leaf 1]
    }
  }
  $iterm connect $best
}
utl::info FLW 906 "Clock tree: [llength $fcs_memory_clock_pins] memory clock pins on register leaves."

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the committed constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FCS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
