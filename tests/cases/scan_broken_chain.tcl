# Deliberate test input: a stitched database with one chain cut, where one
# flop takes its own output on its scan input again, as before stitching.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set cut NULL
foreach name [lsort $names] {
  set flop [$block findInst $name]
  set source NULL
  foreach iterm [[[$flop findITerm SI] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [[$iterm getInst] getMaster]
    }
  }
  if {$source ne "NULL" && [string match SDFH* [$source getName]]} {
    set cut $flop
    break
  }
}
if {$cut eq "NULL"} {
  error "no stitched flop in $::env(GOOD_ODB)"
}
set si [$cut findITerm SI]
$si disconnect
$si connect [[$cut findITerm QN] getNet]
puts "cut the chain at [$cut getName]"
write_db $::env(BAD_ODB)
