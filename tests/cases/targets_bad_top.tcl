# Deliberate test input: a placed top with the M3 blockage over the sensor
# removed, one cell moved into the sensor's halo and the sensor moved 5 um east.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
    odb::dbObstruction_destroy $obstruction
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "thermal_sensor"} {
    set sensor $inst
  }
}
set box [$sensor getBBox]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - 1000}] [$box yMin]
    break
  }
}

$sensor setPlacementStatus PLACED
lassign [$sensor getLocation] x y
$sensor setLocation [expr {$x + 5000}] $y

write_db $::env(BAD_ODB)
