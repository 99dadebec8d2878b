Partition port budgets
======================

Every partition port is registered inside its partition, and the top adds only
the router's decode and repeaters between a port and the wire it drives. A
partition budget is therefore the time that the outside of the partition takes
from the clock period, and the partition keeps the rest for the path between
its port register and its pin. The budgets below are the input and output
delays of the partitions' constraints. They count from the mean clock arrival
at the partition's registers, as the top's budgets do.

Functional mode
---------------

The period is 1,024 ps and 30 ps of it is setup uncertainty. We give each
partition 300 ps inside, which covers a register's clock-to-output, the port
buffer and the wire to the block edge at the slow corner with 5% derate. On a
path from one partition to another the top then has

   1,024 - 30 - 2 x 300 = 394 ps

for its own part. The longest such path runs from the scheduler's east edge
through the central band to the far end of a slice in the east column, about
280 um. Repeated on M6 and M7 that wire takes about 170 ps at the slow corner,
the router's decode one gate and the two port buffers about 40 ps, so the top
keeps about 160 ps in hand. The register bus, the events and the core reset
run between the top's own registers in the band and the partitions over no
longer a distance, and get the same budget.

A port that faces a pin of the die takes the top's budget at that pin and adds
the top's own part. The MAC and port-ready pins face the scheduler's own pins
across the 2 um die margin, so the top adds only its port buffer, which we
round up to 30 ps. The test ports run from the east edge of the die, up to
about 325 um, for which we allow 250 ps.

.. list-table:: Functional budgets (ps)
   :header-rows: 1

   * - ports
     - partition
     - top budget
     - top's part
     - partition budget
   * - ``rx_*``, ``tx_*``
     - scheduler
     - 460
     - 30
     - 490
   * - ``port_ready``
     - scheduler
     - 510
     - 30
     - 540
   * - ``scan_*``, ``test_mode``
     - both
     - 512
     - 250
     - 762
   * - ``rst_n``
     - scheduler
     - (none)
     - 300
     - 300 (input)
   * - every other port
     - both
     - (none)
     - 394
     - 694

The last row follows from 1,024 - 30 - 300 = 694 ps, which is both the input
delay that a partition sees and the output delay that it must meet.

The scheduler's ``rst_n`` closes ``rx_tready`` and ``tx_tvalid`` on their
way to the MAC pins, one edge before its registered reset takes its logic, so
a path runs from the top's reset register through the scheduler to the die.
The top brings ``rst_n`` in 300 ps, which leaves the scheduler 1,024 - 30 -
300 - 490 = 204 ps from that pin to its MAC outputs. In the shift mode the
port has 1,200 ps. A slice's ``rst_n`` only feeds its reset register and
keeps the last row.

Shift mode
----------

The shift clock is 5,000 ps. We give each partition 1,000 ps inside, so ports
between the partitions and the top's logic have 5,000 - 30 - 1,000 = 3,970 ps
outside, and the top keeps 2,970 ps between two partitions. Ports that face a
die pin take the top's 2,500 ps and 250 ps of wire, 2,750 ps in all.

``scan_en`` is timed in this mode to every scan flop, so its tree inside a
partition has 5,000 - 30 - 2,750 = 2,220 ps, and the top's net from the die pin
to its own flops has 2,470 ps. The flow builds the partitions' trees on the
core clock, where they get 994 ps, which is the tighter target.

Hold
----

Every budget has a minimum delay of 0 ps at both ends. The port registers sit
within 30 ps of their partition's mean clock arrival, so a path across the top
with no repeater still meets the 8 ps hold uncertainty once the top's
minimum wire delay is added. Flat timing across both levels checks this.
