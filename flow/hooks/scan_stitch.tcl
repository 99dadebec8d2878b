source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# The package sets the chain count of every level.
set package [open $::env(FCS_ROOT)/rtl/fcs_pkg.sv]
if {![regexp {parameter\s+int\s+SCAN_CHAINS\s*=\s*(\d+)} [read $package] -> chains]} {
  error "no SCAN_CHAINS in fcs_pkg"
}
close $package

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_of {name index} {
  set bterm [[ord::get_db_block] findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL"} {
    error "no port $name\[$index\]"
  }
  return $bterm
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A tie or buffer left with nothing to drive goes, with its net.
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set upstream NULL
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set upstream [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    remove_unloaded $upstream
  }
}

proc new_buffer {name x y} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# SCAN FLOPS
# Each flop is keyed by the net on its clock pin. Before the tree is built
# that net is the root clock or one clock gate's output.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chains} {
  error "[llength $flops] scan flops for $chains chains"
}

# PORTS
# The ports' side decides the axis: chains split the flops into strips
# across the edge that holds the ports, so every chain starts and ends near
# its own pins. Coordinates are swapped for ports on the east or west edge.
set die [$block getDieArea]
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [centre [port_of scan_in $chain]] x y
  lappend ports [list $chain $x $y]
}
lassign [lindex $ports 0] port_chain x y
set to_side [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] \
  [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
set side [lsearch -exact $to_side [tcl::mathfunc::min {*}$to_side]]
set swap [expr {$side < 2}]

proc along {point} {
  lassign $point x y
  if {$::swap} {
    return [list $y $x]
  }
  return [list $x $y]
}

# Nearest-neighbour path through a list of {flop u v}, from the member
# nearest the given point.
proc nearest_path {members u v} {
  set path {}
  while {[llength $members] > 0} {
    set best 0
    set nearest Inf
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - $u) + abs([lindex $member 2] - $v)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $index
      }
      incr index
    }
    set member [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend path $member
    lassign $member found u v
  }
  return $path
}

# STRIPS
set points {}
foreach flop $flops {
  lassign [along [centre $flop]] u v
  lappend points [list $flop $u $v]
}
set points [lsort -integer -index 1 $points]
set ports [lsort -integer -index [expr {$swap ? 2 : 1}] $ports]

set port_v [lindex [along [lrange [lindex $ports 0] 1 2]] 1]

set total [llength $points]
set first 0
set lockups 0
set report {}
for {set strip 0} {$strip < $chains} {incr strip} {
  set count [expr {$total / $chains + ($strip < $total % $chains)}]
  set members [lrange $points $first [expr {$first + $count - 1}]]
  incr first $count
  set chain [lindex [lindex $ports $strip] 0]
  set u_low [lindex [lindex $members 0] 1]
  set u_high [lindex [lindex $members end] 1]

  # CLOCK GROUPS
  # Flops of one clock net stay together, so a lockup latch is needed only
  # where the chain moves to another branch. Each group is a nearest-neighbour
  # path, and the chain takes next whichever group has an end nearest its
  # tail. Ordering across groups by location alone would put a lockup on
  # three flops in four, since the gated groups are interleaved.
  set groups [dict create]
  foreach member $members {
    set clock [[lindex $member 0] findITerm CLK]
    if {[$clock getNet] eq "NULL"} {
      error "flop [[lindex $member 0] getName] has no clock"
    }
    dict lappend groups [[$clock getNet] getName] $member
  }
  set paths {}
  dict for {clock group} $groups {
    lappend paths [nearest_path $group [expr {($u_low + $u_high) / 2}] $port_v]
  }

  set u [expr {($u_low + $u_high) / 2}]
  set v $port_v
  set sequence {}
  while {[llength $paths] > 0} {
    set nearest Inf
    set index 0
    foreach path $paths {
      foreach end {0 end} {
        lassign [lindex $path $end] found end_u end_v
        set distance [expr {abs($end_u - $u) + abs($end_v - $v)}]
        if {$distance < $nearest} {
          set nearest $distance
          set best [list $index $end]
        }
      }
      incr index
    }
    lassign $best index end
    set path [lindex $paths $index]
    set paths [lreplace $paths $index $index]
    if {$end eq "end"} {
      set path [lreverse $path]
    }
    foreach member $path {
      lappend sequence [lindex $member 0]
    }
    lassign [lindex $path end] found u v
  }

  # HEAD
  # The port keeps the input buffer that placement gave it; a port without
  # one gets a buffer here, since every switching port must have one.
  set bterm [port_of scan_in $chain]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set head NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set head [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$head eq "NULL"} {
    lassign [centre $bterm] x y
    set buffer [new_buffer scan_in_buffer_$chain $x $y]
    [$buffer findITerm A] connect $net
    set head [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $head
  }

  # STITCH
  # A lockup latch open while the launching clock is low holds each bit for
  # half a cycle where the chain crosses to another clock net, so skew
  # between the branches cannot shift a bit twice in one edge.
  set source $head
  set previous NULL
  set latches 0
  set length 0
  foreach flop $sequence {
    set clock [[$flop findITerm CLK] getNet]
    if {$previous ne "NULL" && $clock ne [[$previous findITerm CLK] getNet]} {
      regexp {_ASAP7_75t_(L|R|SL)$} [[$previous getMaster] getName] -> vt
      set name scan_lockup_${chain}_$latches
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] $name]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      set source [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $source
      incr latches
    }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $source
    if {$previous ne "NULL"} {
      lassign [centre $previous] x0 y0
      lassign [centre $flop] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set source [[$flop findITerm QN] getNet]
    set previous $flop
  }

  # TAIL
  # The RTL ties scan_out low. The tie is replaced by the last flop, behind
  # the output buffer that placement gave the port, or behind a new one.
  set bterm [port_of scan_out $chain]
  set net [$bterm getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    $input disconnect
  } else {
    lassign [centre $bterm] x y
    set buffer [new_buffer scan_out_buffer_$chain $x $y]
    $bterm disconnect
    set output [odb::dbNet_create $block scan_out_buffered_$chain]
    $bterm connect $output
    [$buffer findITerm Y] connect $output
    set input [$buffer findITerm A]
  }
  $input connect $source
  remove_unloaded $net

  incr lockups $latches
  lappend report [format "%-6d %6d %8d %12.1f  %s  %s" $chain [llength $sequence] $latches \
    [expr {$length / double([$block getDefUnits])}] [[lindex $sequence 0] getName] [[lindex $sequence end] getName]]
}

# LEGALIZE
global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

set file [open $::env(REPORTS_DIR)/3_6_scan_chains.rpt w]
puts $file "chain  flops  lockups  wire_um  head  tail"
puts $file [join [lsort -integer -index 0 $report] \n]
close $file
utl::info FLW 908 "Scan chains: $chains stitched through $total flops with $lockups lockup latches."

orfs_write_db $::env(RESULTS_DIR)/3_6_scan.odb
