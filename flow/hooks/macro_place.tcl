# MEMORIES AND BLOCKS
# Macros are found by master or instance name and placed where the floorplan
# generator put them. place_macro moves each onto its pins' routing tracks.
proc fcs_place_memories {master places} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] != [llength $places]} {
    error "floorplan has [llength $places] places for $master, the netlist has [llength $names]"
  }
  foreach name $names place $places {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}

proc fcs_place_block {name x y orientation} {
  if {[[ord::get_db_block] findInst $name] eq "NULL"} {
    error "no instance $name to place"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# SENSOR
# The halo is a hard placement blockage, and the sensor is covered by a routing
# blockage on M1 to M5 that spares only supply wires, so the grid still lands
# on its M5 supply pins.
proc fcs_place_sensor {x y halo} {
  set block [ord::get_db_block]
  set sensor {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "thermal_sensor"} {
      lappend sensor $inst
    }
  }
  if {[llength $sensor] != 1} {
    error "expected one thermal_sensor, found [llength $sensor]"
  }
  place_macro -macro_name [$sensor getName] -location [list $x $y] -orientation R0

  set box [$sensor getBBox]
  set grow [ord::microns_to_dbu $halo]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
  odb::dbBox_create $sensor $grow $grow $grow $grow

  foreach layer {M1 M2 M3 M4 M5} {
    set obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $obstruction setExceptPGNetsObstruction
  }
}

source $::env(FLOORPLAN_DIR)/macros.tcl
