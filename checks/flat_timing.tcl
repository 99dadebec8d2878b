# SESSION
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set label flat/$corner/$mode
set failed 0

proc verdict {ok item text} {
  global label failed
  if {$ok} {
    puts "PASS $label/$item: $text"
  } else {
    puts "FAIL $label/$item: $text"
    set failed 1
  }
}

proc finish {} {
  global failed
  exit $failed
}

proc ps {value} {
  return [format %+.1f $value]
}

# Run a command with its messages kept in a variable. An error is kept as a
# message too, so the caller judges it.
proc captured {name command} {
  upvar 1 $name text
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$code} {
    append text "Error: $result\n"
    return ""
  }
  return $result
}

# Print the first lines of a captured report and say how many more there were.
proc excerpt {text {count 12}} {
  set lines [split [string trimright $text] \n]
  foreach line [lrange $lines 0 [expr {$count - 1}]] {
    puts "  $line"
  }
  if {[llength $lines] > $count} {
    puts "  ... [expr {[llength $lines] - $count}] more lines"
  }
}

# LIBRARIES AND NETLISTS
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
# Each partition is {module netlist spef sdc}.
set partitions $::env(FLAT_PARTITIONS)

# PARTITION BUDGETS
# Each partition alone, with its own constraints for this mode and an ideal
# clock, so the arrival at an input port is its input delay and the required
# time at an output port is what the partition was built to, both counted from
# its mean clock arrival. A link takes the netlists read before it, and
# linking the top afterwards clears these constraints.
set budgets {}
set clocks {}
foreach partition $partitions {
  lassign $partition module netlist spef sdc
  read_verilog $netlist
  link_design $module
  source $sdc
  dict set clocks $module [get_full_name [lindex [all_clocks] 0]]
  sta::worst_slack_cmd max
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    set vertex [lindex [$pin vertices] 0]
    if {[get_property $port direction] eq "input"} {
      set path [sta::vertex_worst_arrival_path $vertex max]
      if {$path ne "NULL" && ![sta::is_clock_src $pin]} {
        dict set budgets $module [get_full_name $port] [list input [sta::time_sta_ui [$path arrival]]]
      }
    } else {
      set path [sta::vertex_worst_slack_path $vertex max]
      if {$path ne "NULL"} {
        dict set budgets $module [get_full_name $port] [list output [sta::time_sta_ui [$path required]]]
      }
    }
  }
}

# LINK
foreach partition $partitions {
  read_verilog [lindex $partition 1]
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
set unlinked {}
set instances {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    if {[get_property $cell ref_name] in [dict keys $budgets]} {
      lappend instances [get_full_name $cell] [get_property $cell ref_name]
    }
  } elseif {[get_property $cell liberty_cell] eq "NULL" && [llength [get_pins -of_objects $cell]] > 0} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
verdict [expr {[llength $unlinked] == 0 && [llength $instances] > 0}] link \
  "[expr {[llength $instances] / 2}] partition instances, [llength $unlinked] cells without a timing view"
excerpt [join $unlinked \n]
if {[llength $unlinked] || ![llength $instances]} {
  finish
}

# PARASITICS
# The top's own SPEF at the top, the partition's once for each instance. Any
# warning from the reader means a name that did not match, so it fails.
set spefs [list {} $::env(FLAT_TOP_SPEF)]
dict for {instance module} $instances {
  foreach partition $partitions {
    if {[lindex $partition 0] eq $module} {
      lappend spefs $instance [lindex $partition 2]
    }
  }
}
set warnings {}
foreach {instance spef} $spefs {
  if {$instance eq ""} {
    captured messages {read_spef $spef}
  } else {
    captured messages {read_spef -path $instance $spef}
  }
  append warnings $messages
}
captured annotation {report_parasitic_annotation -report_unannotated}

# A driver with no load, such as an unused memory output, has nothing to annotate.
set missing {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [sta::get_port_pin [get_ports $name]]
  }
  set net [$driver net]
  if {$section eq "partial" || ($net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1)} {
    lappend missing "$name ($section)"
  }
}
set count [regexp -all -line {^(Warning|Error)} $warnings]
verdict [expr {$count == 0 && [llength $missing] == 0}] parasitics \
  "[expr {[llength $spefs] / 2}] SPEF files, $count reader warnings or errors, [llength $missing] loaded nets without parasitics"
excerpt $warnings
excerpt [join $missing \n]

# CONSTRAINTS
# The routed levels carry their clock trees, so the budgets in the SDC count
# from the propagated mean arrival. FLAT_CLOCKS=ideal is only for trying the
# script on placed netlists, which have no tree.
if {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "ideal"} {
  puts "NOTE $label: ideal clocks, placed netlists"
} else {
  set ::clock_tree_built 1
}
source $::env(FLAT_TOP_SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# The memories have a typical view only. Each partition's constraints derate
# them by 10% either way, and the top's cannot name them, so it is done here.
set memories [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# A clock gate whose test enable is held at 1 passes only the falling edge in
# OpenSTA, because its conditional arc replaces the plain one, and every
# register behind it goes untimed. In shift mode the enable is therefore held
# at 0 on the gates themselves, which times the same clock arc and adds the
# gates' enable checks.
set held {}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    lappend held $enable
  }
}
if {[llength $held]} {
  suppress_msg 1521
  set_case_analysis 0 $held
  puts "NOTE $label: test enable held at 0 on [llength $held] clock gates"
}

set clean [captured unchecked {check_setup -verbose}]
verdict [expr {$clean eq "1" && [llength $memories] > 0}] constraints \
  "[regexp -all -line {^Warning} $unchecked] kinds of unchecked or unclocked paths, [llength $memories] memory views derated"
excerpt $unchecked

# SETUP AND HOLD
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  verdict [expr {$worst >= 0}] $check "WNS [ps $worst] ps, TNS [format %.1f $total] ps"
}

# PORT BUDGETS IN PLACE
# An input must arrive no later than its budget after the mean clock arrival
# at the partition's own registers, and an output must be needed no earlier
# than the partition was built for. Both are read at the partition's port
# buffer, so the short wire from the pin counts against the partition.
sta::find_requireds
proc clock_arrival {vertex clock side} {
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  return [expr {[llength $found] ? [tcl::mathfunc::$side {*}$found] : ""}]
}

set arrivals {}
foreach pin [all_registers -clock_pins -rise_clock [all_clocks]] {
  set instance [lindex [split [get_full_name $pin] /] 0]
  if {![dict exists $instances $instance]} {
    continue
  }
  set clock [dict get $clocks [dict get $instances $instance]]
  set vertex [lindex [$pin vertices] 0]
  set late [clock_arrival $vertex $clock max]
  set early [clock_arrival $vertex $clock min]
  if {$late eq "" || $early eq ""} {
    continue
  }
  # An ideal clock arrives at 0 whatever the search holds on its network.
  if {[[sta::find_clock $clock] is_propagated]} {
    dict lappend arrivals $instance [expr {($late + $early) / 2}]
  } else {
    dict lappend arrivals $instance 0.0
  }
}

set table {}
dict for {instance module} $instances {
  set registers [llength [dict get $arrivals $instance]]
  set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}[dict get $arrivals $instance]] / $registers}]]
  set groups {}
  dict for {port budget} [dict get $budgets $module] {
    lassign $budget direction limit
    regsub {_.*|\[.*} $port {} prefix
    set group "$prefix[expr {[string match *_* $port] ? "_*" : ""}] ([string range $direction 0 end-3])"
    set net [get_nets -quiet $instance/$port]
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $direction} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      if {$direction eq "input"} {
        set path [sta::vertex_worst_arrival_path $vertex max]
        if {$path eq "NULL"} {
          continue
        }
        set seen [expr {[sta::time_sta_ui [$path arrival]] - $mean}]
        set margin [expr {$limit - $seen}]
      } else {
        set path [sta::vertex_worst_slack_path $vertex max]
        # An unconstrained path has an infinite required time.
        if {$path eq "NULL" || [$path required] > 1e-6} {
          continue
        }
        set seen [expr {[sta::time_sta_ui [$path required]] - $mean}]
        set margin [expr {$seen - $limit}]
      }
      if {![dict exists $groups $group] || $margin < [lindex [dict get $groups $group] 0]} {
        dict set groups $group [list $margin $seen $limit $port]
      }
    }
  }
  dict for {group worst} [lsort -stride 2 -index 0 $groups] {
    lassign $worst margin seen limit port
    if {[string match *(in) $group]} {
      set text "[ps $seen] ps after the mean clock arrival at $port, budget [ps $limit] ps"
    } else {
      set text "needed [ps $seen] ps after the mean clock arrival at $port, built for [ps $limit] ps"
    }
    verdict [expr {$margin >= 0}] "budget/$instance/$group" $text
    lappend table [format "%-10s %-24s %-36s %9.1f %9.1f %9.1f" $instance $group $port $seen $limit $margin]
  }
  puts "NOTE $label: $instance mean clock arrival [ps $mean] ps over $registers registers"
}

# REPORT
set report [open $::env(FLAT_REPORT) w]
puts $report "$label\n"
puts $report "Constraint check\n[string trim $unchecked]\n"
puts $report "Port budgets (ps)"
puts $report [format "%-10s %-24s %-36s %9s %9s %9s" instance group "worst port" seen budget margin]
puts $report [join $table \n]
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT)
finish
