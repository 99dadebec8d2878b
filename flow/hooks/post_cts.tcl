# MEMORY CLOCK PINS
global fcs_memory_clock_pins
set block [ord::get_db_block]
set leaves {}
# The tree builder names its buffers clkbuf_* and its balancing delays
# delaybuf_*.
proc fcs_tree_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf_* $name] || [string match delaybuf_* $name]}]
}

foreach inst [$block getInsts] {
  if {![fcs_tree_buffer $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # A leaf drives registers only, so that a memory meets the flops' latency.
    set leaf 1
    foreach load [[$iterm getNet] getITerms] {
      if {[fcs_tree_buffer [$load getInst]] && [$load isInputSignal]} {
        set leaf 0
      }
    }
    if {!$leaf} {
      continue
    }

    # The memories were on an ungated net, so only a leaf that buffers back
    # to that net without a clock gate on the way may take them.
    set source $inst
    set root ""
    while {$source ne ""} {
      set input [lindex [lmap pin [$source getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
      set net [$input getNet]
      set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      if {$driver eq ""} {
        set root [$net getName]
        set source ""
      } elseif {[fcs_tree_buffer [$driver getInst]]} {
        set source [$driver getInst]
      } else {
        set source ""
      }
    }
    if {$root ne ""} {
      lappend leaves [list $inst [$iterm getNet] $root]
    }
  }
}
set farthest 0
foreach held $fcs_memory_clock_pins {
  lassign $held iterm clock_net
  lassign [$iterm getAvgXY] found x y
  set best {}
  set nearest 1e12
  foreach leaf $leaves {
    if {[lindex $leaf 2] ne $clock_net} {
      continue
    }
    lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best [lindex $leaf 1]
    }
  }
  $iterm connect $best
  set farthest [expr {max($farthest, $nearest)}]
}
utl::info FLW 906 "Clock tree: [llength $fcs_memory_clock_pins] memory clock pins on register leaves,\
  at most [format %.1f [expr {$farthest / 1000.0}]] um from the leaf buffer."

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the committed constraints are read again before repair, with
# scan_en left free so that hold repair sees the shift paths too.
set ::clock_tree_built 1
read_sdc $::env(FCS_SDC)
read_sdc $::env(FCS_ROOT)/flow/constraints/flow_scan.sdc
set level_constraints $::env(FCS_ROOT)/flow/constraints/$::env(DESIGN_NAME)_flow.sdc
if {[file exists $level_constraints]} {
  read_sdc $level_constraints
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The constraints free test_mode here, so its net is buffered now, where the
# clock gates stand (flow/constraints/flow_place.sdc).
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose
