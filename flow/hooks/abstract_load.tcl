# VIEWS WITHOUT THE CLOCK DRIVER
# write_timing_model counts the clock port's driving cell into every arc, so
# the partition views are written from constraints that leave it out.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

rename ::set_driving_cell ::fcs_set_driving_cell
proc ::set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne "clk"} {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    ::fcs_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}

# LIBRARY NAMES
# A top reads every corner's view in one session, where views that share a
# library name clash (STA-1140), so each corner's library is named apart.
rename ::write_timing_model ::fcs_write_timing_model
proc ::write_timing_model {args} {
  ::fcs_write_timing_model -library_name $::env(DESIGN_NAME)_[lindex $::env(CORNERS) 0] {*}$args
}
