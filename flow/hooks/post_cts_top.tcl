set block [ord::get_db_block]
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

# fcs_slow_arrival, fcs_move_up and fcs_balance_divided_clocks
# (flow/hooks/clock_balance.tcl).
source $::env(FCS_ROOT)/flow/hooks/clock_balance.tcl

# DIVIDED CLOCKS AND PARTITIONS
# The tree builder strings delay buffers ahead of each divided clock's gate,
# which left those registers 180 to 430 ps after the core clock's in a trial
# tree, and it clocks each partition's pin with the core registers, so that
# the partition's flops follow by its insertion delay.
set core [dict get [lindex [::clock_arrival::measure clk] 2] slow]
fcs_balance_divided_clocks "Clock tree"
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fcs_sched fcs_ledger}} {
    continue
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  set wire [expr {[fcs_slow_arrival [$inst getName]/clk] \
    - [fcs_slow_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]}]
  set offset [expr {[fcs_view_insertion $master] + $wire}]
  lassign [fcs_move_up [$inst findITerm clk] $offset $core] net error
  lappend partitions $inst
}

# DELAY AHEAD OF A LOAD
# Buffers go in ahead of the given loads of a net, one at a time, while
# the given test of the latencies holds.
proc fcs_delay_loads {net_name keep name test} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set count 0
  while {[uplevel 1 [list expr $test]] && $count < 40} {
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [lsearch -exact $keep $pin] < 0} {
        lappend loads $iterm
      }
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    set buffer [odb::dbInst_create $block $master ${name}_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # A module's cells and nets share one name space in Verilog: the net
    # takes its own suffix, or the written netlist names each twice.
    set delayed [odb::dbNet_create $block ${name}_${count}_net]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $delayed
    }
    [$buffer findITerm Y] connect $delayed
    set net_name ${name}_${count}_net
    incr count
    detailed_placement -max_displacement {150 50}
    estimate_parasitics -placement
  }
  return $count
}

proc fcs_partition_flops {inst} {
  return [expr {[fcs_slow_arrival [$inst getName]/clk] \
    + [fcs_view_insertion [[$inst getMaster] getName]]}]
}

proc fcs_core_mean {} {
  return [dict get [lindex [::clock_arrival::measure clk] 2] slow]
}

# The latest partition sets the time. Every other partition, and then the
# top's own registers, are delayed to it. Each buffer loads the nets above
# it, so the balance is made three times over.
foreach round {0 1 2} {
  set latest 0
  foreach inst $partitions {
    set latest [expr {max($latest, [fcs_partition_flops $inst])}]
  }
  foreach inst $partitions {
    set pin [$inst getName]/clk
    set net [[[$inst findITerm clk] getNet] getName]
    set loads [lmap load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {get_full_name $load}]
    set others [lsearch -all -inline -not -exact $loads $pin]
    fcs_delay_loads $net $others partition_delay_${round}_[$inst getName] \
      {$latest - [fcs_partition_flops $inst] > 12e-12}
  }

  # The top's own tree is delayed where the partitions leave it.
  set net [[[lindex $partitions 0] findITerm clk] getNet]
  while {[string match partition_delay_* [[[$net getFirstOutput] getInst] getName]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  set root [$net getName]
  set keep {}
  foreach pin [get_pins -of_objects [get_nets $root] -filter "direction == input"] {
    set owner [get_full_name [get_cells -of_objects $pin]]
    if {[string match partition_delay_* $owner] || [lsearch -exact [lmap inst $partitions {$inst getName}] $owner] >= 0} {
      lappend keep [get_full_name $pin]
    }
  }
  fcs_delay_loads $root $keep top_delay_$round {$latest - [fcs_core_mean] > 12e-12}
}
foreach inst $partitions {
  utl::info FLW 915 [format "Clock tree: %s flops at %.1f ps." [$inst getName] \
    [expr {[fcs_partition_flops $inst] * 1e12}]]
}
utl::info FLW 913 [format "Clock tree: top registers at %.1f ps." [expr {[fcs_core_mean] * 1e12}]]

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
# The constraints free test_mode here, so its net is buffered now, where the
# clock gates stand (flow/constraints/flow_place.sdc).
repair_design
repair_timing_helper
detailed_placement -max_displacement {150 50}
check_placement -verbose
