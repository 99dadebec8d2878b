source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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

# CELLS AND NETS BEFORE
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set terminals {}
foreach net [$block getNets] {
  dict set terminals [$net getName] [llength [$net getITerms]]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net on a new, resized or moved cell, and every net that gained or
# lost a terminal, loses its wires and is routed again.
set changed {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $terminals $name]
      && [dict get $terminals $name] == [llength [$net getITerms]])} {
    continue
  }
  dict set changed $name $net
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 910 "ECO: [dict size $changed] nets routed again."

# ROUTING
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco.sdc
