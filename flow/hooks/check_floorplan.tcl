# MACROS
# Each macro must be placed, inside the core, in a mirror of its own
# orientation (no rotation, so its M4 supply stripes stay horizontal), on
# the manufacturing grid, and clear of every other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    error "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "macro $name is rotated ([$inst getOrient])"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
utl::info FLW 902 "Macros: [llength $macros] placed legally."

# SUPPLY
# Every supply pin of every instance is on a supply net, and each net forms
# one grid that reaches every instance.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# The kit gives M8 and M9 no resistance, which stops the grid analysis; the
# values are the extraction rules' own.
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
  if {[[[ord::get_db_tech] findLayer $layer] getResistance] == 0} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
}
# The top has no supply pins, since it is fed from bumps over M9 (modelled as
# bump sources in the grid analysis), so there the grid is checked without
# terminals.
set terminals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend terminals $bterm
  }
}
set terminal_option [expr {[llength $terminals] > 0 ? "" : "-dont_require_terminals"}]
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning {*}$terminal_option
}
utl::info FLW 903 "Supplies: every supply pin is connected."
