source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The stage's constraints are the routed stage's.
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco.sdc

# PARASITICS
# Repair reads the routed database's own extraction. A net that repair
# changes has none until it is routed again, so the margins below cover it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_routed.spef
read_spef $::env(RESULTS_DIR)/5_4_routed.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# The router cannot route a few nets alone: on a routed database it routes
# every net again from its guide, and with the old wires left in place the
# routed trial top (T8) stood at 294,167 markers at 60% of the first pass. A
# repair therefore costs a full detailed route, and a database that meets
# setup and hold on its own extraction goes on unchanged.
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
if {$setup_wns >= 0 && $hold_wns >= 0} {
  utl::info FLW 912 "ECO: setup and hold are met on the routed extraction; the database goes on unchanged."
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
  return
}

# CELLS AND NETS BEFORE
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5

# Cells that repair left as they were stay where they are, so that only new
# and resized cells move and few routed nets are touched.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every signal net loses its wires and is routed again from the guides, which
# global route brings up to date for the nets that repair changed.
set changed 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
    incr changed
  }
}
utl::info FLW 910 "ECO: $changed cells new, resized or moved; every signal net is routed again."
global_route -end_incremental
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
