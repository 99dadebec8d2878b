# LEGALISATION AT THE TOP
# Repair puts buffers along wires that cross the partitions, where no row lies
# within the legaliser's default reach (27 um), so every legalisation at the
# top may move a cell up to 150 um.
rename ::detailed_placement ::fcs_detailed_placement
proc ::detailed_placement {args} {
  if {"-max_displacement" ni $args} {
    lappend args -max_displacement {150 50}
  }
  ::fcs_detailed_placement {*}$args
}
