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
   * - L4
     - 81d2143
     - ``fcs_ledger``
     - scan stage after detailed placement
     - +60.5
     - 0.0
     - -0.3
     - n/a
     - n/a
     - 7,223
     - `Reset registers and scan`_
   * - S4
     - 81d2143
     - ``fcs_sched``
     - scan stage after detailed placement
     - +7.5
     - 0.0
     - -0.3
     - n/a
     - n/a
     - 16,295
     - `Reset registers and scan`_
   * - T1
     - 81d2143
     - ``fcs_top``
     - scan stage after detailed placement
     - -2.3
     - -0.002
     - -156.2
     - n/a
     - n/a
     - 90,198
     - `First top placement`_
   * - T2
     - f0ad4ac
     - ``fcs_top``
     - scan stage after detailed placement
     - -2.3
     - -0.002
     - -156.2
     - n/a
     - n/a
     - 90,198
     - `First top placement`_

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

Reset registers and scan
------------------------

L4 and S4 are the first runs with the scan stage (``runs/scan_chains.rst``)
and with a register on each partition's ``rst_n`` port. In L2 the worst
paths ran from the ``rst_n`` port, whose input delay left 300 ps for the
fan-out to every flop. With the register the slice gains 42 ps:

::

   L2  worst slack max 18.8    (rst_n to u_remotes.g_remote[29].sequence_register[9])
   L4  worst slack max 60.5
   L4  [INFO FLW-0907] Placed cells: 35210, SLVT 13.2%.

The ledger's outline moved to 138.2 x 101.5 um in L4, because the generator
solves the slice height together with the scheduler's, and the scheduler
shrank in S3. The slice starts at 54.1% and places at 54.0%. S4 gives the
same figures as S3 to the tenth of a picosecond, with the close-queue stall
fix of F1 in its netlist (75,372 cells after synthesis against 75,551).

First top placement
-------------------

The top was first placed in T1 on the generated floorplan, with the
partitions as abstracts written from L4 and S4 one corner a session and the
sensor with its halo and blockages. Three faults stopped the earlier
attempts, each fixed in the flow:

- The macro placer checks fixed macros against the core with its halo, and
  the stock 10 um halo left no room for the full-height scheduler
  (``MPL-0006``). The top now uses 1 um.
- The grid check after the power grid required supply pins, which the top
  does not have, since bumps over M9 feed it (``PSM-0025``).
- The partitions' ``scan_out`` pins had no timing arc while the chains were
  not stitched, so the top's ``scan_out`` ports were unconstrained. They are
  timed since the scan stage.

T2 repeats T1 with the top's routing layers named in its configuration, which
changes nothing in placement. The worst setup path is the ``mac_rx_tvalid``
pin into the scheduler:

::

   460.0  460.0 ^ input external delay
    74.6  534.6 ^ mac_rx_tvalid (in)
    81.5  669.7 ^ u_sched/rx_tvalid (fcs_sched)
  -326.6  667.4   library setup time
    -2.3   slack (VIOLATED)

The scheduler's view asks 326.6 ps inside for this pin, because the valid
fans out before its first register. The port budget inside the partition
(300 ps in *Tsavorite-FCS partition port budgets*) is therefore exceeded by
the pin, and the fix belongs in the scheduler's receive register. The hold
figure of -156.2 ps is before any hold repair and with ideal clocks. The
target check passes every item on T2:

::

   PASS targets/fcs_top/aspect: 1.596
   PASS targets/fcs_top/sensor_place: centre (169.5, 146.1) against (169.6, 146.1)
   PASS targets/fcs_top/sensor_halo: 0 cells within 4.0 um of the sensor []
   PASS targets/fcs_top/sensor_blockage: layers without a routing blockage over the sensor: []
   PASS targets/fcs_top/channels: widest plain channel 9.936000000000007 um over 3 channels
   PASS targets/fcs_top/scan_chains: 4 chains start at a port, 0 scan inputs not stitched

No clock tree, routing, flat timing, IR drop or sign-off run has been made on
any level.
