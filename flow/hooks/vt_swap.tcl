# THRESHOLD-VOLTAGE ECO ON THE ROUTED DATABASE
# A cell that changes only its threshold-voltage flavour (R, L, SL) keeps its
# footprint and its pins, so every wire stays as routed: the stage needs no
# placement and no routing, only the final stages and a new stream. It runs
# after the ECO stage's routing, one corner a session (CORNERS names one), on
# 5_5_vt.odb and its extraction 5_5_vt.spef (flow/hooks/eco_extract.tcl):
# - typ: the driver of each clock net with a clock pin whose slew exceeds
#   FCS_VT_CLOCK_SLEW (ps) at the typical corner takes SLVT. The clock slew
#   limit is the specification's 60 ps at typical; the flow's setting keeps a
#   margin under it.
# - fast: cells on a path whose hold slack is under FCS_VT_HOLD_MARGIN (ps),
#   registers left out, are listed in 5_5_vt_hold.txt.
# - slow: first, each listed cell takes the next slower flavour (SL to L, L
#   to R) where all its pins keep FCS_VT_HOLD_GUARD (ps) of setup at the slow
#   corner. Then every cell on a path whose setup slack is under
#   FCS_VT_SETUP_MARGIN (ps), from the launching register's output to the
#   endpoint, takes SLVT, the cells just slowed excepted, and so do the
#   clock gate whose enable ends such a path and the driver of every pin over
#   the slew limit. Up to FCS_VT_ROUNDS rounds.
# The sessions run typ, fast, then slow.
# FCS_VT_SDC lists the constraints that the session reads: by default the
# level's functional constraints, as sign-off reads them, with scan_en and
# test_mode held (flow/constraints/flow_scan.sdc, which frees them for the
# flow's repair, would add paths that no sign-off mode times: at the top,
# test_mode to the scheduler's pin read -79.5 ps on T13). The stage adds a
# fast session on the shift mode's own constraints. No flavour swap takes the
# SLVT share over FCS_VT_SLVT_CAP (%, 20 by default); the specification
# allows 25%.
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "[info script]: CORNERS must name one corner, not '$::env(CORNERS)'"
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_5_vt.odb
# The extraction is read ahead of the constraints: the port budgets count
# from the register nearest the mean clock arrival, which the constraints
# choose as they are read, and on placement estimates they chose a register
# 30 ps later than on the routed wires (T13's inputs at the slow corner read
# -22.0 ps, where sign-off read +9.9).
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/5_5_vt.spef
set ::clock_tree_built 1
# FCS_VT_FREE_PORTS names ports whose case analysis the session leaves out.
# The shift mode holds test_mode at 1, and with a clock gate's SE held at 1
# OpenSTA passes no edge through the gate: every register behind a gate goes
# untimed, and the port budgets count from the mean of the others. Sign-off
# times those registers (on T13 it read -2.3 ps of hold at the fast corner
# from s_axil_wdata[1] into a register behind the AXI4-Lite clock's gate,
# which this session, with test_mode held, did not time at all). With
# test_mode free the gates pass clk, as in the shift mode.
if {[env_var_exists_and_non_empty FCS_VT_FREE_PORTS]} {
  rename ::set_case_analysis ::fcs_set_case_analysis
  proc ::set_case_analysis {value objects} {
    set kept {}
    foreach object $objects {
      if {[get_full_name $object] ni $::env(FCS_VT_FREE_PORTS)} {
        lappend kept $object
      }
    }
    if {[llength $kept] > 0} {
      ::fcs_set_case_analysis $value $kept
    }
  }
}
if {[env_var_exists_and_non_empty FCS_VT_SDC]} {
  set constraints $::env(FCS_VT_SDC)
} else {
  set constraints [list $::env(FCS_SDC)]
}
foreach sdc $constraints {
  read_sdc $sdc
}
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
set_propagated_clock [all_clocks]
source $::env(FCS_ROOT)/flow/hooks/slew_pins.tcl

set corner $::env(CORNERS)
set block [ord::get_db_block]
set flavors {R L SL}

proc fcs_vt_env {name default} {
  if {[env_var_exists_and_non_empty $name]} {
    return $::env($name)
  }
  return $default
}

proc fcs_vt_barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The share of standard cells, fill, taps and tie cells left out, that are SLVT.
proc fcs_slvt_share {} {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {FILLER*} [$master getName]]
        || [string match {TAPCELL*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
      continue
    }
    incr all
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set ::fcs_cell_count [expr {max($all, 1)}]
  set ::fcs_slvt_count $slvt
  return [expr {100.0 * $slvt / $::fcs_cell_count}]
}

# Swaps inst to flavor; returns 1 if it changed. The flow's DONT_USE_CELLS
# bar ICG* so that synthesis and repair add no clock gates; a clock gate that
# the netlist already has (gate = 1) may change flavour, which adds none.
proc fcs_swap_flavor {inst flavor {gate 0}} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base old]} {
    return 0
  }
  set target ${base}_ASAP7_75t_$flavor
  if {$old eq $flavor || ([fcs_vt_barred $target] && !($gate && [string match ICG* $target]))} {
    return 0
  }
  set master [[ord::get_db] findMaster $target]
  if {$master eq "NULL" || [llength [get_lib_cells -quiet */$target]] == 0} {
    return 0
  }
  $inst swapMaster $master
  if {$flavor eq "SL"} {
    incr ::fcs_slvt_count
  } elseif {$old eq "SL"} {
    incr ::fcs_slvt_count -1
  }
  return 1
}

# Instances on a path's data part: from the endpoint back to the launching
# register's output, or to the input port; the clock network is left out.
proc fcs_path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_register_clock]} {
      break
    }
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend insts $inst
    }
  }
  return $insts
}

# The clock pins of registers, clock gates and memories: input pins on nets
# of the clock tree.
proc fcs_clock_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# The SLVT share is counted at the start (fcs_slvt_share walks every cell)
# and kept up to date as cells swap.
proc fcs_cap_reached {} {
  set cap [fcs_vt_env FCS_VT_SLVT_CAP 20]
  if {100.0 * $::fcs_slvt_count / $::fcs_cell_count >= $cap} {
    utl::warn FLW 941 [format "VT: the SLVT share has reached %.1f%% (cap %s%%); no further cells take SLVT." \
      [expr {100.0 * $::fcs_slvt_count / $::fcs_cell_count}] $cap]
    return 1
  }
  return 0
}

# Swaps the cells of a dictionary (name to instance) to SLVT, those named in
# skip excepted, until the SLVT cap is reached; returns how many changed.
# Cells named in gates are clock gates (fcs_swap_flavor).
proc fcs_swap_to_slvt {cells skip {gates {}}} {
  set count 0
  dict for {name inst} $cells {
    if {[fcs_cap_reached]} {
      break
    }
    if {![dict exists $skip $name]} {
      incr count [fcs_swap_flavor $inst SL [dict exists $gates $name]]
    }
  }
  return $count
}

utl::info FLW 940 [format "VT: corner $corner, setup %.1f ps, hold %.1f ps, %d slew misses, SLVT %.2f%% before." \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [sta::max_slew_violation_count] [fcs_slvt_share]]

set rounds [fcs_vt_env FCS_VT_ROUNDS 4]
set swapped 0
if {$corner eq "typ"} {
  # CLOCK SLEW AT TYPICAL
  set limit [fcs_vt_env FCS_VT_CLOCK_SLEW 57]
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers {}
    foreach pin [fcs_clock_pins] {
      if {[get_property $pin slew_max] > $limit} {
        fcs_add_driver drivers $pin
      }
    }
    set count [fcs_swap_to_slvt $drivers {}]
    utl::info FLW 942 "VT: clock round $round, $count of [dict size $drivers] drivers of clock pins over $limit ps take SLVT."
    incr swapped $count
    if {$count == 0} {
      break
    }
  }
} elseif {$corner eq "slow"} {
  # HOLD CANDIDATES FROM THE FAST SESSIONS
  # A listed cell takes the next slower flavour (SL to L, L to R) where every
  # pin of it keeps FCS_VT_HOLD_GUARD (ps) of setup here; the setup rounds
  # below then leave it alone.
  set guard [expr {[fcs_vt_env FCS_VT_HOLD_GUARD 50] * 1.0}]
  set held {}
  set listed {}
  if {[file exists $::env(RESULTS_DIR)/5_5_vt_hold.txt]} {
    set list [open $::env(RESULTS_DIR)/5_5_vt_hold.txt]
    foreach name [split [read $list] "\n"] {
      if {$name ne ""} {
        dict set listed $name 1
      }
    }
    close $list
  }
  dict for {name one} $listed {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> old]} {
      continue
    }
    set slack 1e30
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
    }
    if {$slack >= $guard && [fcs_swap_flavor $inst [lindex $flavors [expr {[lsearch $flavors $old] - 1}]]]} {
      dict set held $name 1
    }
  }
  utl::info FLW 947 [format "VT: [dict size $held] of [dict size $listed] cells listed for hold take a slower flavour (setup guard %.1f ps); setup now %.1f ps." \
    $guard [expr {[sta::worst_slack_cmd max] * 1e12}]]
  incr swapped [dict size $held]

  # SETUP AND SLEW AT THE SLOW CORNER
  set margin [expr {[fcs_vt_env FCS_VT_SETUP_MARGIN 5] * 1.0}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set cells {}
    set gates {}
    set ends 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      incr ends
      foreach inst [fcs_path_insts $path_end] {
        dict set cells [$inst getName] $inst
      }
      # A path that ends at a clock gate's enable: the gate takes SLVT too,
      # since its setup time is the flavour's (S10's ICGx2 in RVT asked 69.1
      # ps at the slow corner, with the path's own cells SLVT already).
      set end [sta::sta_to_db_pin [$path_end pin]]
      if {$end ne "NULL" && [string match ICG* [[[$end getInst] getMaster] getName]]} {
        set inst [$end getInst]
        dict set cells [$inst getName] $inst
        dict set gates [$inst getName] 1
      }
    }
    foreach name [fcs_slew_violators] {
      fcs_add_driver cells [get_pins $name]
    }
    set count [fcs_swap_to_slvt $cells $held $gates]
    utl::info FLW 943 [format "VT: setup round $round, %d endpoints under %.1f ps, $count of [dict size $cells] cells take SLVT; setup now %.1f ps." \
      $ends $margin [expr {[sta::worst_slack_cmd max] * 1e12}]]
    incr swapped $count
    if {$count == 0} {
      break
    }
  }
} elseif {$corner eq "fast"} {
  # HOLD AT THE FAST CORNER
  # Only listed here: whether a cell may be slower is judged on setup at the
  # slow corner, in the next session. The list grows with each fast session
  # (the top adds one on the shift mode's own constraints).
  set margin [expr {[fcs_vt_env FCS_VT_HOLD_MARGIN 3] * 1.0}]
  set cells {}
  set ends 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    incr ends
    foreach inst [fcs_path_insts $path_end] {
      if {![[$inst getMaster] isSequential] && ![string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
        dict set cells [$inst getName] 1
      }
    }
  }
  set list [open $::env(RESULTS_DIR)/5_5_vt_hold.txt a]
  foreach name [dict keys $cells] {
    puts $list $name
  }
  close $list
  utl::info FLW 944 [format "VT: %d endpoints under %.1f ps of hold; %d cells on their paths listed for a slower flavour." \
    $ends $margin [dict size $cells]]
} else {
  error "[info script]: no flavour rule for corner '$corner'"
}

utl::info FLW 945 [format "VT: corner $corner, $swapped cells swapped; setup %.1f ps, hold %.1f ps, %d slew misses, SLVT %.2f%% after." \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [sta::max_slew_violation_count] [fcs_slvt_share]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 1
write_db $::env(RESULTS_DIR)/5_5_vt.odb
