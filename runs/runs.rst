Runs
====

Every figure below is from the slow corner (SS, 0.63 V, 100 C) with ideal
clocks, 5% derate, 30 ps setup uncertainty and the memories' typical-only
views with a 10% derate, so every timing figure is an estimate until the
clock tree is built and the memories have corner views. Hold is shown before
hold repair, which waits for the clock tree. Area is the placed cells and
macros. Overflow and DRC counts need global and detailed routing, which no
run has reached yet.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - L1
     - 7521665
     - ``fcs_ledger``
     - global placement, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Ledger outline`_
   * - L2
     - 91940ff
     - ``fcs_ledger``
     - detailed placement
     - +18.8
     - 0.0
     - -0.3
     - n/a
     - n/a
     - 7,224
     - `Ledger outline`_
   * - S1
     - 7242fa6
     - ``fcs_sched``
     - detailed placement
     - -378.6
     - -485.1
     - -7.6
     - n/a
     - n/a
     - 20,042
     - `Scheduler trial placement`_
   * - S2
     - 7521665
     - ``fcs_sched``
     - detailed placement
     - -126.2
     - -357.6
     - -9.5
     - n/a
     - n/a
     - 19,899
     - `Scheduler trial placement`_
   * - S3
     - a30a660
     - ``fcs_sched``
     - detailed placement
     - +7.5
     - 0.0
     - -0.3
     - n/a
     - n/a
     - 16,295
     - `Scheduler size and timing`_

Ledger outline
--------------

L1 started from an outline of 149.0 x 110.2 um, sized from a cell area that
counted the five memories twice (yosys reports the memories' Liberty area
with the cells). The floorplan check gave

::

   OPEN targets/fcs_ledger/utilization: 0.458 at floorplan, target 0.54

and we stopped the run in global placement. The cells after the scan swap
measure 5,440 um2 at 48 remotes, without memories and taps. With that figure
the generator gives a 133.9 x 105.8 um slice, and L2 starts at 53.2%:

::

   PASS targets/fcs_ledger/utilization: 0.532 at floorplan, target 0.54
   PASS targets/fcs_ledger/slvt_share: 7384 of 36779 cells SLVT (0.201), limit 0.25
   [INFO FLW-0907] Placed cells: 35085, SLVT 15.1%.
   worst slack max 18.8
   tns max 0.0

The worst paths of L2 start at the partition's ``rst_n`` port, whose input
delay leaves 300 ps for a fan-out to every flop. The scan chains are not
stitched in either run.

Scheduler trial placement
-------------------------

S1 and S2 differ only in ``mac_tx_tkeep``, which S2 drives from the valid
register instead of a constant. Both synthesise to about 104,100 cells,
against 40,000 planned and 60,000 allowed by the size check, and place at
55% to 56% utilization.

::

   S1  worst slack max -378.6   tns max -485148.6
   S2  worst slack max -126.2   tns max -357598.2
   S2  [INFO FLW-0907] Placed cells: 105133, SLVT 14.6%.

The two runs show two separate causes. The flow-table paths run from one
port's ``head_valid`` through the room scan to every port's ``room``
register (S1 -378.6 ps, S2 -121.9 ps), so the room term must be split or
registered closer to the ports. The reset paths run from the ``rst_n`` port
(694 ps of input delay) through the reset terms of the pick and shaper
registers (S2 -126.2 ps), so the partition must register its reset before it
fans out. The swing between the two runs on the flow-table paths comes from
the placer alone, which shows how little margin these paths have.

Scheduler size and timing
-------------------------

After S2 the scheduler was rebuilt on both sides. The room scan, which ran a
select, a 32-way multiplexer, a window-map lookup and a slot compare in one
cycle, now takes three registered stages, and a port accepts a result only
if its head has not changed since it was selected. The pick ranks eight
groups of eight ports and selects the grant's fields inside each group, with
the pick and pointer update still in one cycle (proved equivalent to the old
pick with ``equiv_induct``). The partition registers its ``rst_n`` before the
fan-out. For size, each port now holds its head flow only, since the bank
reads the next active flow when the head is written back, and the shapers,
the bundle builder and the transmitter lost most of their hold multiplexers
to clock gates. The transmitter keeps one CRC-32 update for every beat.

.. list-table::
   :header-rows: 1

   * - figure
     - S2
     - S3
   * - cells after synthesis (synth_stat)
     - 104,080
     - 75,551
   * - cells after the scan swap, um2
     - about 13,700
     - 11,545
   * - outline (um)
     - 136.1 x 270.0
     - 123.1 x 261.4
   * - utilization at the floorplan
     - 0.511
     - 0.512
   * - placed cells, SLVT share
     - 105,133, 14.6%
     - 75,874, 13.5%
   * - WNS, TNS
     - -126.2 ps, -357.6 ns
     - +7.5 ps, 0

::

   worst slack max 7.5
   tns max 0.0
   [INFO FLW-0907] Placed cells: 75874, SLVT 13.5%.
   PASS targets/fcs_sched/utilization: 0.512 at floorplan, target 0.52

The sign-off size check on the S3 netlist fails:

::

   fail cells: 70509 cells (at most 60000), buffers and ties aside; 40000 planned

 Per module, the 64 shapers take about 17,200 cells, the 64
ports 22,500, the four banks 13,000 and the transmit side about 15,400. The
shapers' 50 flops and the head word of 32 bits a port, which must be kept
whole for the write-back because the banks have no write mask, set a floor of
about 45,000 cells for the grant side alone, so we do not expect the size bar
to be met without cutting function. The worst paths in S3 are bank
initialisation to the event queue and the transmitter's frame register, with
7.5 ps to 16 ps in hand.
