# PARTITION CLOCK PINS
global fcs_partition_clock_pins
set block [ord::get_db_block]
set buffer_cell BUFx12_ASAP7_75t_L
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set partition_pins {}
foreach held $fcs_partition_clock_pins {
  lassign $held iterm clock_net
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $buffer_master partition_clock_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block partition_clock_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $clock_net]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend partition_pins $name/clk
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

# INSERTION DELAY OF THE PARTITIONS
# Each view gives its clock pin's tree as the min and max clock tree paths;
# their midpoint at the slow corner stands for the partition's flops.
proc fcs_view_insertion {master} {
  foreach file $::env(MACRO_SLOW_LIBS) {
    if {![string match *${master}_slow.lib $file]} {
      continue
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    set values [regexp -all -inline {clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
    if {[llength $values] != 4} {
      error "no clock tree paths in $file"
    }
    return [expr {([lindex $values 1] + [lindex $values 3]) / 2e12}]
  }
  error "no slow view of $master"
}

proc fcs_latencies {pins} {
  set top [dict get [lindex [::clock_arrival::measure clk] 2] slow]
  set partitions {}
  foreach pin $pins {
    set vertex [lindex [[lindex [get_pins $pin] 0] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
    set master [get_property [get_cells [file dirname $pin]] ref_name]
    lappend partitions [expr {$arrival + [fcs_view_insertion $master]}]
  }
  return [list $top [expr {[tcl::mathop::+ {*}$partitions] / [llength $partitions]}]]
}

# DIVIDED CLOCKS
# The tree builder strings delay buffers ahead of each divided clock's gate,
# which left those registers 180 to 430 ps after the core clock's in a trial
# tree. Each gate is moved up its own branch to the net whose arrival puts
# its registers nearest the core registers' mean, and the buffers left
# without loads are removed.
proc fcs_slow_arrival {pin} {
  set vertex [lindex [[lindex [get_pins $pin] 0] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
}

set core [dict get [lindex [::clock_arrival::measure clk] 2] slow]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$name eq "clk"} {
    continue
  }
  set gate [get_cells -of_objects [get_property $clock sources]]
  set gate_inst [$block findInst [get_full_name $gate]]
  set gate_pin [$gate_inst findITerm CLK]
  set offset [expr {[dict get [lindex [::clock_arrival::measure $name] 2] slow] \
    - [fcs_slow_arrival [get_full_name $gate]/CLK]}]
  set best [$gate_pin getNet]
  set best_error 1
  set net $best
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set arrival [fcs_slow_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set error [expr {abs($arrival + $offset - $core)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
    if {![string match -nocase *buf* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $gate_pin connect $best
  utl::info FLW 914 [format "Clock tree: %s gate on %s, registers %.1f ps from the core mean." \
    $name [$best getName] [expr {$best_error * 1e12}]]
}

set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set removed 1
    }
  }
}
estimate_parasitics -placement

# TOP TREE DELAY
# Buffers go in ahead of the top's own tree until its registers meet the
# partitions' flops within half a buffer.
lassign [fcs_latencies $partition_pins] top partitions
utl::info FLW 912 [format "Clock tree: top registers %.1f ps, partition flops %.1f ps." \
  [expr {$top * 1e12}] [expr {$partitions * 1e12}]]
set root [$block findNet [lindex [lindex $fcs_partition_clock_pins 0] 1]]
set count 0
while {$partitions - $top > 12e-12 && $count < 40} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$root getName]] -filter "direction == input"] {
    if {![string match partition_clock_* [get_full_name $pin]]} {
      lappend loads $pin
    }
  }
  lassign [[$block findInst [get_full_name [get_cells -of_objects [lindex $loads 0]]]] getLocation] x y
  insert_buffer -buffer_cell $buffer_cell -net [get_nets [$root getName]] -load_pins $loads \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clock_delay_$count -net_name clock_delay_$count
  incr count
  detailed_placement
  estimate_parasitics -placement
  lassign [fcs_latencies $partition_pins] top partitions
}
utl::info FLW 913 [format "Clock tree: %d delay buffers, top registers %.1f ps, partition flops %.1f ps." \
  $count [expr {$top * 1e12}] [expr {$partitions * 1e12}]]

# CONSTRAINTS AFTER THE TREE
# As at the partitions (post_cts.tcl), with the top's own flow constraints.
# The scheduler's port-ready pins face the die's north edge across a margin
# without rows, so their hold buffers may move up to 150 um to the channel.
set ::clock_tree_built 1
read_sdc $::env(FCS_SDC)
read_sdc $::env(FCS_ROOT)/flow/constraints/flow_scan.sdc
read_sdc $::env(FCS_ROOT)/flow/constraints/fcs_top_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement -max_displacement {150 50}
check_placement -verbose
