source $::env(FCS_HOOKS)/pre_cts.tcl

# PARTITIONS ON THE TREE
# Balanced by their own insertion delay, the partitions put 30 and more delay
# buffers ahead of the divided clocks' gates in a trial tree at this top. The
# tree is built with the partitions' pins as plain sinks (-no_insertion_delay
# in CTS_ARGS), and each pin moves up its branch afterwards
# (post_cts_top.tcl).
