# SETUP REPAIR
# Placed timing is judged before the tree is built, so setup is repaired here.
# Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# PLACED TIMING AND CELLS
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report

set cells 0
set low_vt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr low_vt
  }
}
utl::info FLW 907 "Placed cells: $cells, SLVT [format %.1f [expr {100.0 * $low_vt / $cells}]]%."
