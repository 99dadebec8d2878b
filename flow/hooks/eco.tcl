source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The stage's constraints are the routed stage's.
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco.sdc

# PARASITICS
# Repair reads the routed database's own extraction, written by the stage's
# first session (flow/hooks/eco_extract.tcl). A net that repair changes has
# none until it is routed again, so the margins below cover it.
read_spef $::env(RESULTS_DIR)/5_4_routed.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# The router cannot route a few nets alone: on a routed database it routes
# every net again from its guide, and with the old wires left in place the
# routed trial top (T8) stood at 294,167 markers at 60% of the first pass.
# Keeping the other nets' wires and routing only the touched ones stopped
# in the third pass on a pin without access (DRT-1231, L15), and at the top
# repair stopped on the loaded global routes (GRT-0703, T12). A repair
# therefore costs a full detailed route, and a database that meets setup and
# hold on its own extraction goes on unchanged.
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
# A run may leave the repair out (FCS_ECO_REPAIR = 0, from make's ECO_REPAIR),
# when the full detailed route that it costs does not fit the time at hand:
# the database then goes on with its misses, which the final report and the
# sign-off run show. The stage runs as a script of its own, not inside a
# procedure, so each case is a branch rather than a return.
# A database that goes on unchanged is the routed stage's file.
if {$setup_wns >= 0 && $hold_wns >= 0} {
  utl::info FLW 912 "ECO: setup and hold are met on the routed extraction; the database goes on unchanged."
  file copy -force $::env(RESULTS_DIR)/5_4_routed.odb $::env(RESULTS_DIR)/5_5_eco.odb
} elseif {[env_var_equals FCS_ECO_REPAIR 0]} {
  utl::warn FLW 925 [format "ECO: repair left out (FCS_ECO_REPAIR = 0) with setup %.1f ps and hold %.1f ps\
    on the routed extraction; the database goes on unchanged." [expr {$setup_wns * 1e12}] [expr {$hold_wns * 1e12}]]
  file copy -force $::env(RESULTS_DIR)/5_4_routed.odb $::env(RESULTS_DIR)/5_5_eco.odb
} else {
  # CELLS AND NETS BEFORE
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # GLOBAL ROUTE AGAIN
  # Repair reads the global routes of the nets it changes. Those that the
  # routed database keeps can be incomplete: on the routed scheduler (S8)
  # repair stopped at once with RSZ-0074, a net whose route reached one of its
  # two pins. Every signal net is routed again in any case, so each loses its
  # wires now and the stage routes globally afresh; the extracted parasitics
  # read above stay with the nets that repair leaves alone.
  remove_fillers
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)

  # Destroying a net's wires drops its parasitics too: in the first such run
  # repair then read wire-load estimates (EST-0027), saw hold at -56.8 ps on
  # memory inputs that the extraction gave +1.2 ps or more, and added 332 hold
  # buffers. Repair estimates the nets it changes from the global routes, and
  # every other net takes its extracted parasitics again.
  estimate_parasitics -global_routing
  read_spef $::env(RESULTS_DIR)/5_4_routed.spef
  utl::info FLW 922 [format "ECO: before repair, setup %.1f ps, hold %.1f ps." \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

  # REPAIR
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -repair_tns 100
  # A level may give some inputs more hold for this repair (FCS_ECO_HOLD_SDC);
  # the stage's constraints, written above, keep the budgets.
  if {[env_var_exists_and_non_empty FCS_ECO_HOLD_SDC]} {
    set ::clock_tree_built 1
    read_sdc $::env(FCS_ECO_HOLD_SDC)
    set_propagated_clock [all_clocks]
    utl::info FLW 923 "ECO: hold repair reads $::env(FCS_ECO_HOLD_SDC)."
  }
  repair_timing -hold -hold_margin 5
  if {[env_var_exists_and_non_empty FCS_ECO_HOLD_SDC]} {
    read_sdc $::env(FCS_SDC)
    read_sdc $::env(FCS_ROOT)/flow/constraints/flow_scan.sdc
    set_propagated_clock [all_clocks]
  }
  utl::info FLW 924 [format "ECO: after repair, setup %.1f ps, hold %.1f ps on the budgets." \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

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

  # CHANGES
  # Global route brings the guides of the nets that repair changed up to date.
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

  # ROUTING
  # With the routing stage's own arguments and antenna repair.
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_args -verbose 1 -drc_report_iter_step 5 -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt
  detailed_route {*}$route_args
  if {![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set round 0
    while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      detailed_route {*}$route_args
      incr round
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets."
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
}
