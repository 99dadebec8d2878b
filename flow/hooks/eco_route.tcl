# ECO ROUTING (after flow/hooks/eco.tcl, in a session of its own)
# Routes the nets that the repair session left without wires, on the global
# routes that it brought up to date, and writes 5_5_eco.odb. If the router
# stops on a pin without an access point (DRT-1231), the make recipe lists
# the pin in 5_5_eco_access.txt and runs this session again: the nets on that
# pin's cell then lose their wires too, as the repair session's neighbours'
# nets did.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_repaired.odb 5_5_eco.sdc
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "ECO routing: 5_5_eco_repaired.odb has no global routes."
}

set access_file $::env(RESULTS_DIR)/5_5_eco_access.txt
if {[file exists $access_file]} {
  set stream [open $access_file]
  set pins [split [string trim [read $stream]] "\n"]
  close $stream
  set destroyed 0
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO routing: no cell for the pin $pin in $access_file."
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  utl::info FLW 927 "ECO routing: [llength $pins] pins without access in earlier sessions; $destroyed more nets lose their wires."
}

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
  error "ECO routing: the design has unrouted nets."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
