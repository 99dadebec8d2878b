source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The stage's constraints are the routed stage's. A partition's inputs then
# carry extra hold margin in this session only (the file gives the reason);
# the top's die ports keep their budgets.
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco.sdc
if {$::env(DESIGN_NAME) ne "fcs_top"} {
  read_sdc $::env(FCS_ROOT)/flow/constraints/flow_port_hold.sdc
  set_propagated_clock [all_clocks]
}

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
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch. Then every signal net loses its wires and is
# routed again from the guides.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  utl::warn FLW 911 "ECO: detailed route stopped ($message); every signal net is routed again."
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
