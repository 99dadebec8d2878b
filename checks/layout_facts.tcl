# Prints one line per fact of a placed database, for floorplan_targets.py.
read_db $::env(FACTS_ODB)
set block [ord::get_db_block]
set units [$block getDefUnits]

proc um {value} {
  global units
  return [format %.4f [expr {double($value) / $units}]]
}

proc box {shape} {
  return "[um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]"
}

# OUTLINE
puts "die [box [$block getDieArea]]"
puts "core [box [$block getCoreArea]]"

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} {
    set kind block
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
    set kind physical
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  puts "inst $kind [$inst getName] [$master getName] [$inst getOrient] [format %.5f $area] [box [$inst getBBox]]"
}

# MACRO PIN SIDES
# Centre of each block master's signal pins, in its own unmirrored frame.
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} {
      continue
    }
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        set shape [$mpin getBBox]
        set sum_x [expr {$sum_x + ([$shape xMin] + [$shape xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$shape yMin] + [$shape yMax]) / 2.0}]
        incr count
      }
    }
    if {$count > 0} {
      puts "master_pins [$master getName] [um [$master getWidth]] [um [$master getHeight]] [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]"
    }
  }
}

# PORTS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts "port [$bterm getName] [[$shape getTechLayer] getName] [box $shape]"
    }
  }
}

# BLOCKAGES
foreach obstruction [$block getObstructions] {
  puts "obstruction [[[$obstruction getBBox] getTechLayer] getName] [box [$obstruction getBBox]]"
}
foreach blockage [$block getBlockages] {
  puts "blockage [box [$blockage getBBox]]"
}

# SCAN
# A stitched chain feeds each scan input from an input port, another flop or
# a lockup latch, through any buffers placed on the way; a flop that feeds
# its own scan input is not on a chain yet.
proc scan_source {net flop} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || $driver eq $flop} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      return $master
    }
    set net [[$driver findITerm A] getNet]
  }
  return none
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    puts "scan [$inst getName] [scan_source [[$inst findITerm SI] getNet] $inst]"
  }
}
puts "end"
