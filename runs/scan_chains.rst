Scan chains stitched by location
================================

Until this run every DFFHQN was swapped for its SDFH after the floorplan, with
its scan input tied to its own QN, and the floorplan target check read
``0 of 4 chains``. We now stitch the chains in a stage of their own
(``3_6_scan``, ``flow/hooks/scan_stitch.tcl``) between detailed placement and
``3_place.odb``, so that the clock tree is built with the lockup latches in
place.

How the chains are ordered
--------------------------

The flops of a level are cut into four strips of equal count across the edge
that holds the scan ports, one chain a strip. Inside a strip the flops of each
clock net (the root clock or one clock gate's output) form a nearest-neighbour
path, and the chain takes next the group whose end is nearest its tail. A
``DLLx1`` lockup latch, clocked by the launching flop's clock and open while it
is low, is placed wherever a chain moves to another clock net.

We first ordered the ledger by location alone. The gated register groups are
interleaved, so three flops in four would have needed a lockup latch. The
figures below were measured on the ledger's detailed placement.

.. list-table:: Ledger, ordering against lockup latches
   :header-rows: 1

   * - ordering
     - lockup latches
     - chain wire (mm)
   * - location alone, serpentine
     - 5,514
     - 10.2
   * - clock groups, serpentine within each
     - 591
     - 44.4
   * - clock groups, nearest neighbour (adopted)
     - 591
     - 29.8

Results
-------

.. list-table:: Scan stage of runs L4, S4 and T2
   :header-rows: 1

   * - level
     - scan flops
     - chain lengths
     - lockup latches
     - chain wire (mm)
   * - ``fcs_ledger``
     - 7,292
     - 4 x 1,823
     - 607
     - 28.5
   * - ``fcs_sched``
     - 13,717
     - 3 x 3,429 and 3,430
     - 738
     - 41.8
   * - ``fcs_top`` (own flops)
     - 1,650
     - 2 x 412 and 2 x 413
     - 35
     - 4.5

The first stitching runs, on the scheduler before its rebuild (16,400 flops),
gave 4 x 4,100 flops with 663 latches and 80.0 mm of chain wire, and
legalization after the stage moved cells by 1.5 um at most (HPWL +1%). The
top's chains cross from ``clk`` and ``clk_axil`` to the event counters' gated
clocks and into ``clk_sensor``, each through a lockup latch.

The floorplan target check now reads, on both placed partitions::

   PASS targets/fcs_ledger/scan_chains: 4 chains start at a port, 0 scan inputs not stitched
   PASS targets/fcs_sched/scan_chains: 4 chains start at a port, 0 scan inputs not stitched
   PASS targets/fcs_top/scan_chains: 4 chains start at a port, 0 scan inputs not stitched

Its layout facts had to follow buffers first, because every switching port has
one and no chain head sits on the port's own net. On the database before the
scan stage the check reads 0 chains and 7,291 unstitched inputs, and on a copy
with one chain cut it reads 1 unstitched input.

Shift simulation
----------------

``make scan-LEVEL`` writes the placed netlist, shifts a random stream through
every chain in Icarus with the kit's cell models, and requires the last 256
bits at each ``scan_out`` after exactly the stitched length, with the chain's
inversion (every SDFH gives QN). The sum of the lengths must equal the scan
flops in the netlist. Each flop output is given 10 ps in the simulation, since
a zero-delay flop behind a deeper clock buffer chain would otherwise take its
neighbour's new value. A copy with one chain cut
(``tests/cases/scan_broken_chain.tcl``) must fail.

On L4 and S4 (``make scan-fcs_ledger``, ``make scan-fcs_sched``)::

   PASS scan/fcs_ledger/chain3: 256 bits out of scan_out[3] after 1823 shift cycles
   PASS scan/fcs_ledger/flops: all 7292 scan flops on 4 chains
   FAIL scan/fcs_ledger/chain1: the pattern never reaches scan_out[1] intact   (cut copy)
   PASS scan/fcs_sched/chain3: 256 bits out of scan_out[3] after 3430 shift cycles
   PASS scan/fcs_sched/flops: all 13717 scan flops on 4 chains
   FAIL scan/fcs_sched/chain0: the pattern never reaches scan_out[0] intact   (cut copy)

Every chain of both partitions passes, and each cut copy fails. The
ledger's run takes about 4 minutes for both copies, and the scheduler's
about 30 minutes.
The shift through the whole top (``make scan-fcs_top``, 24 chains across
the partitions' netlists) has not been run to its end.

Chain count and test time
-------------------------

Four chains a level are fixed by the ports at RTL freeze (``SCAN_CHAINS``),
24 in all, and every chain shifts at once from the top's pins. The longest
chain sets the shift cycles of each pattern. The scheduler's 3,430 flops a
chain take 3,430 x 5 ns = 17.2 us to load at 200 MHz, the ledger's 1,823
take 9.1 us. With load and unload overlapped, 2,000 patterns take about
2,000 x 17.2 us = 34 ms, which we accept. The 24 chains would hold about
1,780 flops each if they were balanced across the levels, so eight scheduler
chains would halve the test time at the cost of eight more test pins on
the east edge.

Not checked
-----------

- Shift timing was not run. The flow's constraints hold ``scan_en`` low, so
  post-tree hold repair does not see the scan paths, and shift hold at the fast
  corner is left to sign-off.
- The simulation ran on the placed netlists, not on routed ones, since the flow
  ends at placement.
- The lockup latches are listed under ``[[allow]]`` in each level's sign-off
  configuration, which no sign-off run has read yet.
