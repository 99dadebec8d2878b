# Clock-tree preparation of the slice: the partitions' common steps, then
# clock gates split by location, and small gated nets left without a tree.
source $::env(FCS_HOOKS)/pre_cts.tcl

# CLOCK GATES SPLIT BY LOCATION
# Each remote's audit registers (34 or 35) lie across one shared region of
# about 55 x 35 um, since every bit sits beside the read multiplexers of its
# column. Their 48 gates and the trees under them (a root buffer beside the
# gate and four quadrant buffers on root nets with the double-spacing rule)
# all started at the region's centre: in the slice's detailed route (L8),
# 1,582 of the 2,492 violations in x 30 to 60, y 80 to 90 um touched the
# remotes' audit clock nets. A gate whose registers span more than 40 um (x
# plus y) is therefore copied, one copy a group of about ten registers,
# grouped by location, and each copy stands at its group's centre. The copies
# share the gate's clock, enable and test enable, so the function is the
# same; the enable, a plain signal net, carries the span instead of a
# clock root net.
proc fcs_clone_groups {points k} {
  # Deterministic k-means: the first centre is the point farthest from the
  # mean, each next one the point farthest from the centres taken.
  set n [llength $points]
  set mx 0.0
  set my 0.0
  foreach p $points {
    set mx [expr {$mx + [lindex $p 0]}]
    set my [expr {$my + [lindex $p 1]}]
  }
  set centres [list [list [expr {$mx / $n}] [expr {$my / $n}]]]
  set seeds {}
  for {set c 0} {$c < $k} {incr c} {
    set best -1
    set far -1.0
    for {set i 0} {$i < $n} {incr i} {
      set p [lindex $points $i]
      set near 1e30
      foreach q [expr {$c == 0 ? $centres : $seeds}] {
        set d [expr {abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
        if {$d < $near} {
          set near $d
        }
      }
      if {$near > $far} {
        set far $near
        set best $i
      }
    }
    lappend seeds [lindex $points $best]
  }
  set centres $seeds
  set groups {}
  for {set round 0} {$round < 20} {incr round} {
    set groups {}
    foreach p $points {
      set best 0
      set near 1e30
      set c 0
      foreach q $centres {
        set d [expr {abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
        if {$d < $near} {
          set near $d
          set best $c
        }
        incr c
      }
      lappend groups $best
    }
    set next {}
    for {set c 0} {$c < $k} {incr c} {
      set sx 0.0
      set sy 0.0
      set m 0
      foreach p $points g $groups {
        if {$g == $c} {
          set sx [expr {$sx + [lindex $p 0]}]
          set sy [expr {$sy + [lindex $p 1]}]
          incr m
        }
      }
      lappend next [expr {$m ? [list [expr {$sx / $m}] [expr {$sy / $m}]] : [lindex $centres $c]}]
    }
    if {$next eq $centres} {
      break
    }
    set centres $next
  }
  return [list $groups $centres]
}

set fcs_span_limit 40000
set fcs_group_size 10
set fcs_clone_count 0
set fcs_split_count 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  set points {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks $iterm
    lappend points [list $x $y]
  }
  set xs [lsort -real [lmap p $points {lindex $p 0}]]
  set ys [lsort -real [lmap p $points {lindex $p 1}]]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] < 2 * $fcs_group_size || $span <= $fcs_span_limit} {
    continue
  }
  set k [expr {min(4, ([llength $sinks] + $fcs_group_size - 1) / $fcs_group_size)}]
  lassign [fcs_clone_groups $points $k] groups centres
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [list [[$iterm getMTerm] getName] [$iterm getNet]]
    }
  }
  set half_w [expr {[$master getWidth] / 2}]
  set half_h [expr {[$master getHeight] / 2}]
  for {set c 0} {$c < $k} {incr c} {
    lassign [lindex $centres $c] cx cy
    if {$c == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $master "[$inst getName]_split$c"]
      foreach pair $inputs {
        lassign $pair pin input
        [$gate findITerm $pin] connect $input
      }
      set gated [odb::dbNet_create $block "[$net getName]_split$c"]
      $gated setSigType [$net getSigType]
      [$gate findITerm GCLK] connect $gated
      foreach iterm $sinks g $groups {
        if {$g == $c} {
          $iterm disconnect
          $iterm connect $gated
        }
      }
      incr fcs_clone_count
    }
    $gate setLocation [expr {round($cx - $half_w)}] [expr {round($cy - $half_h)}]
    $gate setPlacementStatus PLACED
  }
  incr fcs_split_count
}
global_connect
detailed_placement
utl::info FLW 917 "Clock tree: $fcs_split_count clock gates split by location into $fcs_clone_count more copies."

# SMALL GATED NETS WITHOUT A TREE
# With a tree under every gate (L11), the slice had 2,498 clock nets, 1,068
# of them with the double-spacing rule, and the detailed router's first pass
# left 26,320 violations, mostly on M2 and M3 among those nets. A gate that
# clocks at most 16 registers within 40 um (x plus y) now drives them itself
# as ICGx5, and the tree is built on the clock port and the larger gated nets
# only (clock_tree_synthesis -clk_nets). In the trial (L13) this left 1,317
# clock nets, 287 with the rule, and the first pass 18,609 violations in
# under half the processor time; the registers' clock-pin slew by placement
# estimate was 54.2 ps at the typical corner. The tree builder does not
# balance gated branches that it is given this way, so hold repair after the
# tree inserted more buffers (916 against 632).
set fcs_small_sinks 16
set fcs_small_span 40000
set fcs_small_master ICGx5_ASAP7_75t_R
set fcs_tree_nets [list [[[$block findBTerm clk] getNet] getName]]
set fcs_small_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $xs] <= $fcs_small_sinks && $span <= $fcs_small_span} {
    $inst swapMaster [[ord::get_db] findMaster $fcs_small_master]
    incr fcs_small_count
  } else {
    lappend fcs_tree_nets [$net getName]
  }
}
detailed_placement
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $fcs_tree_nets " "]]
utl::info FLW 926 "Clock tree: [llength $fcs_tree_nets] clock nets get a tree,\
  $fcs_small_count small gated nets none ($fcs_small_master)."
