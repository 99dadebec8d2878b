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

# TIMING QUERIES
# The latest arrival at an input pin, or the earliest required time at a
# driver, in ps; empty where no constrained path passes.
proc pin_time {pin direction} {
  set vertex [lindex [$pin vertices] 0]
  if {$direction eq "input"} {
    set path [sta::vertex_worst_arrival_path $vertex max]
    if {$path eq "NULL"} {
      return ""
    }
    return [sta::time_sta_ui [$path arrival]]
  }
  set path [sta::vertex_worst_slack_path $vertex max]
  # An unconstrained path has an infinite required time.
  if {$path eq "NULL" || [$path required] > 1e-6} {
    return ""
  }
  return [sta::time_sta_ui [$path required]]
}

# The latest or earliest arrival of the clock's rising edge at a pin.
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

# The register nearest the mean of the registers' clock arrivals, as
# {pin late} with its late arrival in ps, which is what a -reference_pin adds
# to a setup budget. An ideal clock arrives at 0 whatever the search holds
# on its network.
proc reference {pins clock} {
  if {![[sta::find_clock $clock] is_propagated]} {
    return [list [get_full_name [lindex $pins 0]] 0.0]
  }
  set times {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set late [clock_arrival $vertex $clock max]
    set early [clock_arrival $vertex $clock min]
    if {$late ne "" && $early ne ""} {
      lappend times [list [expr {($late + $early) / 2}] $late [get_full_name $pin]]
    }
  }
  set middle [expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time 0}]] / [llength $times]}]
  set nearest [lindex [lsort -real -index 0 [lmap time $times {
    list [expr {abs([lindex $time 0] - $middle)}] [lindex $time 1] [lindex $time 2]
  }]] 0]
  return [list [lindex $nearest 2] [sta::time_sta_ui [lindex $nearest 1]]]
}

# The constraint helper remembers which ports it gave a reference pin, and
# those pins go with the previous link, so a new link starts it afresh.
proc relink {module} {
  link_design $module
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
}

# LIBRARIES AND NETLISTS
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
# Each partition is {module netlist spef sdc}.
set partitions $::env(FLAT_PARTITIONS)

# PARTITION BUDGETS
# Each partition alone, with its own parasitics and its constraints for this
# mode, gives the arrival at each input port's first cells and the required
# time at each output port's driver, counted from its reference register.
# That is what it was built to. Reading them at those pins rather than at the
# port counts the wire inside the partition the same way alone and in place,
# and the same register is used in place. A link takes the netlists read
# before it, and linking the top afterwards clears these constraints.
set ideal [expr {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "ideal"}]
if {!$ideal} {
  set ::clock_tree_built 1
}
set budgets {}
set clocks {}
set registers {}
foreach partition $partitions {
  lassign $partition module netlist spef sdc
  read_verilog $netlist
  relink $module
  if {!$ideal} {
    read_spef $spef
  }
  source $sdc
  set clock [get_full_name [lindex [all_clocks] 0]]
  dict set clocks $module $clock
  lassign [reference [all_registers -clock_pins -rise_clock [all_clocks]] $clock] register late
  dict set registers $module $register
  dict set budgets $module {}
  sta::worst_slack_cmd max
  sta::find_requireds
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set net [get_nets -quiet $name]
    if {$net eq "" || [sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne $direction} {
        continue
      }
      set time [pin_time $pin $direction]
      if {$time ne ""} {
        dict lappend budgets $module [list $name [get_full_name $pin] $direction [expr {$time - $late}]]
      }
    }
  }
}

# LINK
foreach partition $partitions {
  read_verilog [lindex $partition 1]
}
read_verilog $::env(FLAT_TOP_NETLIST)
relink $::env(FLAT_TOP)
set unlinked {}
set instances {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    if {[dict exists $budgets [get_property $cell ref_name]]} {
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
source $::env(FLAT_TOP_SDC)
if {$ideal} {
  puts "NOTE $label: ideal clocks, placed netlists"
} else {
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
# An input must arrive no later than its budget after the clock arrival at
# the partition's reference register, and an output must be needed no
# earlier than the partition was built for.
sta::find_requireds
set references {}
dict for {instance module} $instances {
  set pin [get_pins $instance/[dict get $registers $module]]
  lassign [reference $pin [dict get $clocks $module]] register late
  dict set references $instance $late
}

set table {}
dict for {instance module} $instances {
  set arrival [dict get $references $instance]
  set groups {}
  foreach entry [dict get $budgets $module] {
    lassign $entry port name direction limit
    regsub {_.*|\[.*} $port {} prefix
    set group "$prefix[expr {[string match *_* $port] ? "_*" : ""}] ([string range $direction 0 end-3])"
    set pin [get_pins -quiet $instance/$name]
    if {$pin eq ""} {
      continue
    }
    set time [pin_time $pin $direction]
    if {$time eq ""} {
      continue
    }
    set seen [expr {$time - $arrival}]
    set margin [expr {$direction eq "input" ? $limit - $seen : $seen - $limit}]
    if {![dict exists $groups $group] || $margin < [lindex [dict get $groups $group] 0]} {
      dict set groups $group [list $margin $seen $limit $port]
    }
  }
  dict for {group worst} [lsort -stride 2 -index 0 $groups] {
    lassign $worst margin seen limit port
    if {[string match *(in) $group]} {
      set text "[ps $seen] ps after the clock arrival at $port, built for [ps $limit] ps"
    } else {
      set text "needed [ps $seen] ps after the clock arrival at $port, built for [ps $limit] ps"
    }
    verdict [expr {$margin >= 0}] "budget/$instance/$group" $text
    lappend table [format "%-10s %-24s %-36s %9.1f %9.1f %9.1f" $instance $group $port $seen $limit $margin]
  }
  puts "NOTE $label: $instance clock arrival [ps $arrival] ps at [dict get $registers $module]"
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
