# Deliberate test input: a ledger floorplan with one pin moved to the south edge,
# one register file turned so that its pins face the core boundary, and every
# other standard cell swapped to its SLVT twin.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

set bterm [$block findBTerm audit_valid]
foreach bpin [$bterm getBPins] {
  foreach shape [$bpin getBoxes] {
    set layer [$shape getTechLayer]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 20000 [$die yMin] 20024 [expr {[$die yMin] + 216}]
$bpin setPlacementStatus PLACED

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    set low [[$inst getBBox] yMin]
    $inst setOrient R0
    $inst setLocation [[$block getCoreArea] xMin] $low
    $inst setPlacementStatus FIRM
    break
  }
}
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} {
    continue
  }
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL" && [incr count] % 2 == 0} {
    $inst swapMaster $master
  }
}

write_db $::env(BAD_ODB)
