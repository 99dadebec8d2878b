# BUMP FEEDS
# Writes the top's supply feeds in the form of the sign-off configuration's
# [power] sources: a 16 um pad's width of points on each M9 strap of the rail
# under each bump, on the bump lattice that the floorplan generator chose.
package require json
read_db $::env(FEEDS_DB)
set block [ord::get_db_block]
set plan [json::json2dict [read [open $::env(FEEDS_PLAN)]]]
set lattice [dict get $plan feeds]
set pitch [dict get $lattice pitch]
set half [expr {[dict get $lattice pad] / 2.0}]
lassign [dict get $plan die] width height

set out [open $::env(FEEDS_TOML) w]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
          [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
      }
    }
  }
  lassign [dict get $lattice origins $net] x0 y0
  set x0 [expr {$x0 - floor($x0 / $pitch) * $pitch}]
  set y0 [expr {$y0 - floor($y0 / $pitch) * $pitch}]
  set points {}
  for {set x $x0} {$x < $width} {set x [expr {$x + $pitch}]} {
    for {set y $y0} {$y < $height} {set y [expr {$y + $pitch}]} {
      foreach strap $straps {
        lassign $strap centre bottom top
        if {abs($centre - $x) > $half} {
          continue
        }
        foreach dy [list -$half [expr {-$half / 2}] 0 [expr {$half / 2}] $half] {
          set point_y [expr {$y + $dy}]
          if {$point_y > $bottom && $point_y < $top} {
            lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no M9 strap of $net under any bump"
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out
