source $::env(FCS_HOOKS)/pre_cts.tcl

# PARTITION CLOCK PINS
# Balanced by their own insertion delay, the partitions put 30 and more delay
# buffers ahead of the divided clocks' gates in a trial tree at this top. The
# partitions' clock pins leave the net now; after the tree each gets a buffer
# of its own from the clock port, and the top's tree is delayed to meet the
# partitions' flops (post_cts_top.tcl).
global fcs_partition_clock_pins
set fcs_partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {fcs_sched fcs_ledger}} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend fcs_partition_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 911 "Clock tree: [llength $fcs_partition_clock_pins] partition clock pins held back."
