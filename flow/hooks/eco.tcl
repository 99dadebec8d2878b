# FCS_ECO_STEM names the routed database that the pass repairs, with its
# extraction beside it: 5_4_routed for the first pass, 5_5_eco_1 (the first
# pass's routed result) for the second (see the Makefile, ECO).
source $::env(SCRIPTS_DIR)/load.tcl
set stem [expr {[env_var_exists_and_non_empty FCS_ECO_STEM] ? $::env(FCS_ECO_STEM) : "5_4_routed"}]
load_design $stem.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The stage's constraints are the routed stage's.
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco.sdc

# PARASITICS
# Repair reads the routed database's own extraction, written by the stage's
# first session (flow/hooks/eco_extract.tcl). A net that repair changes has
# none until it is routed again: it takes a placement estimate, and the
# margins below cover it.
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/$stem.spef
# CONSTRAINTS ON THE ROUTED WIRES
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose as they are read; 5_route.sdc, written by the
# flow, names the register chosen on placement estimates (T13's inputs at the
# slow corner read -22.0 ps that way, where sign-off read +9.9). The stage's
# constraints are read again here, after the extraction: FCS_ECO_SDC lists
# them, by default the level's functional constraints with the flow's free
# scan_en and test_mode (flow/constraints/flow_scan.sdc), as the flow reads
# them from synthesis on.
if {[env_var_exists_and_non_empty FCS_ECO_SDC]} {
  set eco_constraints $::env(FCS_ECO_SDC)
} else {
  set eco_constraints [list $::env(FCS_SDC) $::env(FCS_ROOT)/flow/constraints/flow_scan.sdc]
}
set ::clock_tree_built 1
foreach sdc $eco_constraints {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# SLEW ON ROUTED NETS
source $::env(FCS_ROOT)/flow/hooks/slew_pins.tcl

# The next larger cell of the same function and threshold voltage that the
# flow may use, or "" if there is none.
proc fcs_larger_cell {master} {
  set name [$master getName]
  set lib_cell [lindex [get_lib_cells */$name] 0]
  set area [get_property $lib_cell area]
  regexp {_ASAP7_75t_(\w+)$} $name -> flavor
  set best ""
  set best_area 0
  foreach equiv [sta::find_equiv_cells $lib_cell] {
    set other [get_name $equiv]
    if {![string match *_ASAP7_75t_$flavor $other]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $other]} {
        set barred 1
      }
    }
    set other_area [get_property $equiv area]
    if {!$barred && $other_area > $area && ($best eq "" || $other_area < $best_area)} {
      set best $other
      set best_area $other_area
    }
  }
  return $best
}

# A clock net's driver keeps its cell: its size is part of the tree's
# balance, and a clock net that this stage has changed is judged on a
# placement estimate. On T16's first try the top's root buffer took a larger
# cell three times for an estimated 330 ps at a slice's delay buffer, which
# the routed extraction did not show; the slices' clock pins came 13 to 25 ps
# earlier and the top's registers 11 ps earlier.
proc fcs_upsize_slew_drivers {rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers {}
    foreach pin [fcs_slew_violators] {
      fcs_add_driver drivers [get_pins $pin]
    }
    dict for {name inst} $drivers {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          dict unset drivers $name
          utl::info FLW 932 "ECO: $name drives a clock net and keeps its cell."
        }
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    set resized 0
    dict for {name inst} $drivers {
      set larger [fcs_larger_cell [$inst getMaster]]
      if {$larger ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $larger]
        incr resized
      }
    }
    utl::info FLW 929 "ECO: slew round $round, $resized of [dict size $drivers] drivers of pins over the limit take a larger cell."
    if {$resized == 0} {
      break
    }
  }
}

# A driver that is already the largest of its kind can still miss the slew
# limit at loads far along its wire: on L18 a BUFx12f repeater stood 60 um
# from its 24 loads and a BUFx16f drove 55, up to 397 ps against 320 after
# routing. The loads over the limit move to a new buffer halfway between the
# driver and their centre, so that each half of the wire carries part of the
# load.
proc fcs_split_slew_loads {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach name [fcs_slew_violators] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    dict lappend nets [$net getName] $iterm
  }
  set split 0
  dict for {net_name loads} $nets {
    set net [$block findNet $net_name]
    lassign [[$net getFirstOutput] getAvgXY] found x0 y0
    set x1 0.0
    set y1 0.0
    set pins {}
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      set x1 [expr {$x1 + $x / double([llength $loads])}]
      set y1 [expr {$y1 + $y / double([llength $loads])}]
      lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    incr split
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $net_name] -load_pins $pins \
      -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
      -buffer_name eco_split_$split -net_name eco_split_${split}_net
  }
  utl::info FLW 936 "ECO: $split nets over the slew limit after upsizing take a buffer halfway to their far loads."
}

# Repair runs on the routed database: cells that it leaves alone keep their
# place and their wires, and only the nets that it changes, and those of the
# cells beside them, are routed again (flow/hooks/eco_route.tcl). A database
# that meets setup, hold and slew on its own extraction goes on unchanged.
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set slew_misses [sta::max_slew_violation_count]
# A run may leave the repair out (FCS_ECO_REPAIR = 0, from make's ECO_REPAIR):
# the database then goes on with its misses, which the final report and the
# sign-off run show. The stage runs as a script of its own, not inside a
# procedure, so each case is a branch rather than a return.
# A database that goes on unchanged is the routed stage's file; a repaired
# one is 5_5_eco_repaired.odb, which the routing session reads.
file delete -force $::env(RESULTS_DIR)/5_5_eco_repaired.odb
# FCS_ECO_CLOCK_PINS lists partition clock pins that take a buffer of their
# own, and FCS_ECO_PARTITION_NET_LENGTH sets the length above which a net from
# a partition's output takes a repeater (both below). A run that sets either
# goes through the repair branch.
set clock_pins {}
if {[env_var_exists_and_non_empty FCS_ECO_CLOCK_PINS]} {
  set clock_pins $::env(FCS_ECO_CLOCK_PINS)
}
set repeat_length 0
if {[env_var_exists_and_non_empty FCS_ECO_PARTITION_NET_LENGTH]} {
  set repeat_length $::env(FCS_ECO_PARTITION_NET_LENGTH)
}
# ROUTER MARKERS
# A signal net beside a marker that the router left loses its wires in the
# repair branch, so that it is routed again with its neighbours: S15's route
# left one M4 spacing marker at a memory's pin after 50 passes, on a net that
# no repair touches. The first pass reads the routed stage's report, the
# second the first pass's own (absent when the first pass left the database
# unchanged, which it does only with no marker).
set drc_report $::env(REPORTS_DIR)/[expr {$stem eq "5_4_routed" ? "5_route_drc.rpt" : "5_5_eco_drc.rpt"}]
set marker_nets {}
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: no net $name, named in $drc_report."
    }
    if {![$net isSpecial] && [lsearch -exact $marker_nets $name] < 0} {
      lappend marker_nets $name
    }
  }
  close $stream
} elseif {$stem eq "5_4_routed"} {
  error "ECO: no router report $drc_report."
}
utl::info FLW 937 "ECO: [llength $marker_nets] signal nets beside the router's markers in [file tail $drc_report]."
if {$setup_wns >= 0 && $hold_wns >= 0 && $slew_misses == 0 && [llength $clock_pins] == 0 && $repeat_length == 0
    && [llength $marker_nets] == 0} {
  utl::info FLW 912 "ECO: setup, hold and slew are met on the routed extraction; the database goes on unchanged."
  file copy -force $::env(RESULTS_DIR)/$stem.odb $::env(RESULTS_DIR)/5_5_eco.odb
} elseif {[env_var_equals FCS_ECO_REPAIR 0]} {
  utl::warn FLW 925 [format "ECO: repair left out (FCS_ECO_REPAIR = 0) with setup %.1f ps, hold %.1f ps\
    and $slew_misses slew misses on the routed extraction; the database goes on unchanged." [expr {$setup_wns * 1e12}] [expr {$hold_wns * 1e12}]]
  file copy -force $::env(RESULTS_DIR)/$stem.odb $::env(RESULTS_DIR)/5_5_eco.odb
} else {
  # CELLS AND CONNECTIONS BEFORE
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  proc fcs_net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set names {}
      foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
      }
      dict set pins [$net getName] [lsort $names]
    }
    return $pins
  }
  set pins_before [fcs_net_pins $block]

  # REPAIR
  # On the routed database's own global routes. Slew first: the slice's
  # routed extraction (L14) read 162 pins over the limit behind long wires.
  # FCS_ECO_FULL_GRT = 1 repairs without the incremental global router and
  # routes every net globally again afterwards: S15's repair stopped in its
  # first repair_timing move with GRT-0703 ("No segment was found in the
  # routing that connects to the pin position"), with or without the
  # memories' clock buffers, as T12's had.
  set full_grt [env_var_equals FCS_ECO_FULL_GRT 1]
  remove_fillers
  if {!$full_grt} {
    global_route -start_incremental
  }
  # Removing the fill cells leaves the estimator's parasitics marked stale,
  # and the first repair command then stops (EST-0104, on T15's first try):
  # the estimate and the extraction are read again.
  estimate_parasitics -placement
  read_spef $::env(RESULTS_DIR)/$stem.spef
  utl::info FLW 926 "ECO: $slew_misses slew misses before repair."

  # CLOCK PINS OF THE MEMORIES
  # A memory's clock pins that share a leaf of the tree with registers get a
  # buffer of their own beside them. On L14, leaf clknet_leaf_164_clk_regs
  # drove bank 0's wclk and rclk 23 um away as well as eight registers, whose
  # clock slew read 67.8 ps at the typical corner against 60.
  # The memories are the kit's fakeram and fakeregfile macros. A partition
  # and the sensor at the top are blocks too, and keep their clock pins on
  # the tree as it was balanced.
  set count 0
  foreach inst [$block getInsts] {
    if {![$inst isBlock] || ![string match fake* [[$inst getMaster] getName]]} {
      continue
    }
    set by_net {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm getIoType] eq "INPUT"} {
        dict lappend by_net [$net getName] $iterm
      }
    }
    dict for {name iterms} $by_net {
      set net [$block findNet $name]
      if {[llength [$net getITerms]] <= [llength $iterms] + 1} {
        continue
      }
      set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      lassign [[lindex $iterms 0] getAvgXY] found x y
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets $name] -load_pins $pins \
        -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
        -buffer_name eco_memory_clock_$count -net_name eco_memory_clock_${count}_net
      utl::info FLW 928 "ECO: [llength $iterms] clock pins of [$inst getName] leave $name for a buffer of their own."
      incr count
    }
  }
  # BUFFERS AT THE PARTITIONS' PINS
  # Puts a buffer of the given cell on the net at a partition's pin, two
  # micrometres out from the partition's edge nearest the pin, driving the
  # given load pin, and returns the buffer's dbInst. insert_buffer appends a
  # number to the names that it is given.
  proc fcs_buffer_near {cell iterm load stem {location {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {$location eq ""} {
      set box [[$iterm getInst] getBBox]
      lassign [$iterm getAvgXY] found x y
      set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      set step [expr {2 * $dbu}]
      switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$box xMin] - $step}] }
        1 { set x [expr {[$box xMax] + $step}] }
        2 { set y [expr {[$box yMin] - $step}] }
        3 { set y [expr {[$box yMax] + $step}] }
      }
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set load_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    insert_buffer -buffer_cell $cell -net [get_nets [[$load getNet] getName]] -load_pins $load_pin \
      -location $location -buffer_name $stem -net_name ${stem}_net
    set driver [[$load getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ${stem}* [[$driver getInst] getName]]} {
      error "ECO: no buffer $stem* drives [get_full_name $load_pin]."
    }
    return [$driver getInst]
  }

  # CLOCK PINS OF THE PARTITIONS
  # A partition whose clock pin feeds two trees inside it, which meet only at
  # the pin, takes a buffer of its own just outside the pin. Without it the
  # top's clock wire to the pin is the last part that both trees share: on
  # T15 the scheduler's pin hung 128 um from the top's root buffer, and flat
  # timing derated that wire (85 ps at the slow corner) separately for the
  # scheduler's register tree and its core tree, which moved them 17 to 18 ps
  # apart, more than the scheduler alone could see. With the buffer, the
  # shared path ends at the partition's edge. The root buffer then drives a
  # lighter net, and the other partitions' clocks come earlier against the
  # top's registers (T16: the slices by 4 to 14 ps), which the tree's balance
  # made at the clock tree stage does not see: the Makefile leaves the step
  # out for now.
  foreach name $clock_pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: no connected clock pin $name."
    }
    set buffer [fcs_buffer_near BUFx12_ASAP7_75t_SL $iterm $iterm eco_partition_clock_[[$iterm getInst] getName]]
    [$iterm getNet] setSigType CLOCK
    utl::info FLW 930 "ECO: $name takes the buffer [$buffer getName] beside it."
  }

  # REPEATERS ON LONG NETS FROM THE PARTITIONS
  # A partition's output pin drives the top's wire with the small buffer that
  # its own flow gave it. On T15, 398 such nets ran more than 150 um from one
  # partition to another without a repeater, up to 279 um from slices 2 and 3
  # to the scheduler, where slice 3's slice_request_sequence[11] took 580 ps
  # at the slow corner with a slew of 361 ps. Those slices' slice_* outputs
  # then needed less time than their budgets gave them, as flat timing read.
  # Each such net with a single load takes a repeater just outside the output
  # pin, and a second one halfway from there to the load where that is still
  # longer than FCS_ECO_PARTITION_NET_LENGTH. A single repeater halfway along
  # (a first try) left the output pin's own small buffer driving 124 um, and
  # two repeaters' inputs over the slew limit at the typical corner. With two
  # (T16d) the slices' budgets were met in place, but flat hold at the fast
  # corner missed by 26.4 ps on the faster wires, two neighbouring buffers
  # broke the slew limit at the slow corner, and the Makefile leaves the
  # step out.
  if {$repeat_length > 0} {
    set dbu [$block getDbUnitsPerMicron]
    set repeated 0
    set second 0
    set skipped 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![[$driver getInst] isBlock]} {
        continue
      }
      set box [$net getTermBBox]
      set length [expr {double([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $dbu}]
      if {$length <= $repeat_length} {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
        incr skipped
        continue
      }
      set load [lindex $loads 0]
      set first [fcs_buffer_near BUFx4f_ASAP7_75t_L $driver $load eco_repeater_$repeated]
      incr repeated
      lassign [[$first findITerm Y] getAvgXY] found x0 y0
      lassign [$load getAvgXY] found x1 y1
      if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) > $repeat_length} {
        fcs_buffer_near BUFx4f_ASAP7_75t_L $driver $load eco_repeater_${repeated}_half \
          [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
        incr second
      }
    }
    utl::info FLW 931 "ECO: $repeated nets from partition outputs longer than $repeat_length um take a repeater\
      beside the pin, $second of them a second one halfway on; $skipped more have several loads or a port\
      and are left as they are."
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 5 -repair_tns 100
  # Repair judges a net that it has not changed on its placement estimate, so
  # it leaves slew misses that the routed extraction shows on long wires: on
  # L16's first try, 16 such nets (20 pins, up to 341 ps) stood after it.
  # Their drivers take the next larger cell of their kind and threshold
  # voltage, up to three times.
  fcs_upsize_slew_drivers 3
  fcs_split_slew_loads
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
    foreach sdc $eco_constraints {
      read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
  }
  utl::info FLW 924 [format "ECO: after repair, setup %.1f ps, hold %.1f ps on the budgets, %d slew misses." \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count]]
  report_check_types -max_slew -violators -digits 1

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

  # TOUCHED NETS
  # Each net on a new, resized or moved cell loses its wires. So does each
  # net on a cell beside one: the router works out the access to the pins of
  # a cell whose neighbour changed again, and a wire left on an old access
  # point stopped the slice's first such ECO (L15) in its third pass with
  # DRT-1231, on an untouched register's pin.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
      lappend changed $inst
    }
  }
  # Cells by 2 um column and by row, so that each changed cell finds the cells
  # within 0.5 um of its outline.
  set bins {}
  set dbu [$block getDbUnitsPerMicron]
  set bin_width [expr {2 * $dbu}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin_width}]} {$x <= [$box xMax] / $bin_width} {incr x} {
      dict lappend bins $x,[expr {[$box yMin] / $row_height}] $inst
    }
  }
  set touched {}
  set halo [expr {$dbu / 2}]
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set near [list $inst]
    for {set x [expr {$x0 / $bin_width}]} {$x <= $x1 / $bin_width} {incr x} {
      for {set y [expr {($y0 - $row_height) / $row_height}]} {$y <= $y1 / $row_height} {incr y} {
        if {![dict exists $bins $x,$y]} {
          continue
        }
        foreach other [dict get $bins $x,$y] {
          set obox [$other getBBox]
          if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1 && [$obox yMax] >= $y0 && [$obox yMin] <= $y1} {
            lappend near $other
          }
        }
      }
    }
    foreach cell $near {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  # A net whose pins changed while its cells stayed put (a pin swap, or a
  # removed buffer whose loads joined its input net) loses its wires too. On
  # L19 one of each was left routed to the old pins, and LVS read both open.
  set rewired 0
  dict for {name pins} [fcs_net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
      incr rewired
    }
  }
  utl::info FLW 938 "ECO: $rewired nets with pins added, removed or swapped."
  foreach name $marker_nets {
    dict set touched $name [$block findNet $name]
  }
  set destroyed 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 910 "ECO: [llength $changed] cells new, resized or moved; $destroyed of [dict size $touched]\
    nets on them and on the cells beside them lose their wires."
  if {$full_grt} {
    global_route -congestion_iterations 30 -verbose
  } else {
    global_route -end_incremental
  }
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco_repaired.odb
}
