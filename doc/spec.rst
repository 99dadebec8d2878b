Tsavorite-FCS specification
===========================

Tsavorite-FCS is the fabric credit scheduler of a disaggregated-chassis packet
processor. It grants 2 KB credits to up to 256 remote ingress devices, at up to
one grant per core cycle. At 976.5625 MHz that is 976.5625 M grants/s, which
matches the device's 16 Tb/s of egress. Grants for one remote and one traffic
class are packed into bundle frames of up to 16 records with a sequence number
and a CRC-32. Each remote answers with audit frames that carry its cumulative
sequence, a map of the last four sequences it received and its cumulative
credit count. The design reconciles every audited bundle against a ledger of
outstanding credits, and reclaims and reissues the credits of any bundle that
an audit shows lost. A remote that stays silent is asked for an audit when its
timer expires, and nothing is reclaimed on a timeout alone.

What is seen at the ports and registers, the frame layouts and the rules for
requests that meet are given in the note *Tsavorite-FCS interface*, which this
specification does not repeat. Where the two seem to differ, the interface note
holds. The partition port budgets are tabled in *Tsavorite-FCS partition port
budgets*.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - macros
   * - top
     - ``fcs_top``
     - 1
     - ``thermal_sensor`` (black box, ``u_sensor``)
   * - scheduler partition
     - ``fcs_sched``
     - ``u_sched``
     - 4 ``fakeram7_256x32`` (flow table), 2 ``fakeram7_64x256`` (frame buffer)
   * - ledger slice partition
     - ``fcs_ledger``
     - ``u_ledger0`` to ``u_ledger3``
     - 4 ``fakeregfile_128x64`` (ledger), 1 ``fakeram_256x64`` (log)

The one sizing parameter is ``REMOTES_PER_SLICE`` in package ``fcs_pkg``. It is
64 as planned and may be set from 48 to 64 after trial synthesis. It is set in
the package only and never overridden on an instance. A remote number is
``{local[5:0], slice[1:0]}``, so ``u_ledger``\ k serves the remotes whose two
low bits are k, consecutive remotes fall in different slices, and the numbers
stay contiguous at 48. The memories keep their sizes at 48 and the unused words
stay unused. The grant rate does not depend on the parameter.

Every SRAM is used through its wrapper in ``rtl/common`` and every clock gate
through ``fcs_clock_gate``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - made by
     - period
     - generated clock edges on ``clk``
   * - ``clk``
     - port ``clk``
     - 1.024 ns
     -
   * - ``clk_axil``
     - clock gate on ``clk``, enable ``axil_clken``
     - 2.048 ns
     - ``{1 2 5}``
   * - ``clk_sensor``
     - clock gate on ``clk``, enable from the phase counter
     - 16.384 ns
     - ``{1 2 33}``

Both divided clocks are the output of an integrated clock gate, so they sit in
the core clock tree and are balanced with it. Each is high for the first half
of one core cycle in two (or in 16), and its generated clock is declared on the
gate output.

The enable of the ``clk_axil`` gate is the port ``axil_clken`` itself, with no
register and no reset on the way. The master drives ``axil_clken`` high in the
core cycle that ends on a rising edge of its own AXI4-Lite clock, so the gate
passes exactly that edge and ``clk_axil`` rises with the master's clock. A
register on ``axil_clken`` would make ``clk_axil`` rise one core cycle late.
The slave would then sample one core cycle after the master launches, leaving
1,024 - 820 - 30 = 174 ps on the AXI4-Lite inputs, while timing, which sees the
same generated clock either way, would report 1,198 ps. ``clk_axil`` keeps
running through both resets, and the testbench asserts that it rises on the
master's edges. AXI4-Lite ports are constrained against ``clk_axil``.

``clk_sensor`` takes its enable from a 4-bit phase counter on ``clk`` that the
core reset clears. The sensor's 1.5 ns clock-to-output is longer than a core
cycle, so its code and valid are captured by ``clk_sensor`` registers, and then
moved to ``clk`` by a register that the phase counter enables in the cycle
after the ``clk_sensor`` edge. Both are single-cycle paths of their capturing
clock, so no multicycle exception is needed.

The partitions see ``clk`` only. Every crossing between the three clocks is
synchronous and timed, with no synchronizer.

In scan shift mode (``shift``) ``test_mode`` is high and ``clk`` runs at
200 MHz. The gates then pass every edge through their test enable, so there is
one clock and no generated clock. Every flop is on a chain: four chains for the
top's own flops and four in each partition, 24 in all. ``test_mode`` is held
by case analysis in both modes, and ``scan_en`` in the functional mode only.
In the shift mode ``scan_en`` is timed as data, because it switches every flop
between shift and capture from one shift cycle to the next.

Resets
------

Both resets are active low and synchronous, because the ASAP7 scan flops have
no asynchronous reset. What each reset clears and what the ports do meanwhile
is tabled in *Tsavorite-FCS interface, Resets*. We add the following.

- ``rst_n`` alone, in mid-traffic, drops every flow, window, bundle, sequence
  and ledger word. The top registers it twice, and its own logic takes the
  second register. Each partition takes the first register's output and
  registers it once more before its fan-out, because a reset that arrives
  late in the cycle cannot reach every flop of a partition. The scheduler,
  the slices and the top therefore enter and leave reset on the same edge
  (edge R + 2 of *Tsavorite-FCS interface, Resets*). The top closes
  ``mac_rx_tready`` and ``mac_tx_tvalid`` from the first register, one edge
  earlier, because the scheduler's own ready and valid registers are still
  high at the edge that resets it. Both stay low until every partition has
  finished clearing its memories (at most ``INIT_CYCLES``).
- After ``rst_n`` the sequences of every remote start again at 1. A remote
  whose own sequence was not reset would discard them as old, so the remotes
  are reset with the device. The testbench resets its remote models whenever it
  asserts ``rst_n``.
- ``s_axil_aresetn`` alone resets the AXI4-Lite slave and nothing on ``clk``.
  Traffic goes on unchanged.
- No port accepts a transfer while the logic behind it is in reset. The
  testbench checks each reset alone in mid-traffic, and an access in the first
  cycle after each reset ends.

Data flow
---------

Receive path
~~~~~~~~~~~~

The MAC stream enters ``fcs_sched`` on the west edge. The receive register
takes one 128-bit message a cycle. The parser checks the CRC and format and
splits the messages into credit requests, which go to the flow table, and
audits, which leave on the ``audit_*`` bus in the next cycle. The top routes an
audit to the slice that owns its remote by ``remote[1:0]``, with decode and
repeaters only. Each slice has an audit queue of 8 entries, and the scheduler
holds one credit for each free entry. ``mac_rx_tready`` is low while the slice
of the audit in the receive register has no credit.

Flow table
~~~~~~~~~~

The 1,024 flows are numbered ``{port[5:0], index[3:0]}``. A flow word holds
enable, remote, class, quantum and backlog (32 bits, the layout of the FLOW
register). The words sit in four ``fakeram7_256x32`` banks selected by
``port[1:0]``, at address ``{port[5:2], index}``.

Each port keeps its head flow word in flops, with a 16-bit map of its active
flows. A grant never waits for a RAM read, because a port without a loaded
head is not eligible. When the head's turn ends, the port gives it up and its
bank writes the word back and then reads the port's next active flow by index,
round robin, into the head. The head's own bit is fresh from its write-back by
then, so a port whose other flows have gone idle reads the same flow again. A
port whose head is its only active flow does not give it up at all. It renews
the quantum in the cycle of the grant that ends it, and keeps a head without
backlog or room loaded until credits or room come back. This costs no bank
cycle.

A request for the loaded head is added to the flops only, because the banks
have no write mask and the flop copy is written back over the RAM word when
its turn ends. Only requests for other flows read and write the RAM. A request
for a head that has been given up waits until its write-back is done.

A bank is single-port, so it gives one access a cycle. With one-credit quanta
every grant ends its flow's turn, and with one-credit requests every request
for a flow that is not loaded costs a read and a write. The worst case with
every port ready is then as follows.

.. list-table:: Flow bank accesses a cycle, one-credit quanta and requests
   :header-rows: 1

   * - access
     - a cycle
     - bank
   * - write-back of the flow whose turn ended
     - 1
     - the granted port's
   * - read of that port's next active flow
     - 1
     - the granted port's
   * - request read and write
     - 2
     - the requested flow's port's
   * - total, against four banks of one access each
     - 4
     -

With every port ready the round robin grants consecutive ports, so the
write-backs and reads rotate over the four banks and leave each bank half its
cycles. Requests then use the other half, and the budget is full but met. A
port is not eligible from the end of its head's turn until the next head is
loaded, about ten cycles with no bank conflict, and each port is granted
once in 64 cycles, so a bank conflict delays one port and not the grant rate.
When both wait, the write-backs and reads and the request lane share the bank
evenly. Requests, grant returns for flows that are not loaded and register
accesses wait for their bank in small queues.

Two limits follow from the budget.

- With only the 16 ports of one bank ready and one-credit quanta, each grant
  costs that bank two accesses and the grant rate is one in two cycles.
- One-credit requests for unloaded flows of one bank, one a cycle, need two
  accesses a cycle in that bank, which no schedule gives. Such a stream fills
  the bank's request queue within a few cycles, and ``mac_rx_tready`` is then
  low until the queue has room (*Tsavorite-FCS interface, Receive messages*).

Port shapers
~~~~~~~~~~~~

Each port has a token bucket (``fcs_port_shaper``) with the rate, bucket and
clipping rules of *Tsavorite-FCS interface, Shapers*. A port with rate 0 always
holds a token. Its count then reads all ones and is clipped to the bucket
wherever it is used, so shaping starts from a full bucket when a rate is
written, and a smaller bucket clips the count from the cycle after its write.
The fraction is held at zero while the rate is 0.

Pick
~~~~

A port is eligible when the scheduler is enabled, its ``tm_port_ready`` bit is
high, it holds a token, and its loaded head is active and its remote has room.
Room means an open bundle of the flow's remote and class that has fewer than
16 records and fewer than 4 flows, or else a free window entry. A flow already
in a four-flow bundle is passed over while its remote has no free window
entry, until that bundle closes. A head flow without room is passed over with its
backlog kept, and the port moves to its next active flow, so one remote that
stops answering holds up no other remote.

The eligibility terms are pipelined. The token, quantum and backlog terms are
one cycle old when they are used, and the ready term two. Anything set by a
register write may be up to four cycles old, as the interface note allows.
The 64-way round-robin pick and its pointer update stay in one cycle, because
splitting the pick would let stale state grant one port twice for one token.
The ports are ranked in eight groups of eight, and the grant's flow, remote and class
are selected inside each group while the groups are ranked. The port granted
in the last cycle is masked when that grant used its last token, the last
credit of its quantum or the last of its flow's backlog, because its
one-cycle-old terms do not yet show it. A grant takes one credit from the
flow's backlog and one token from the port.

The room term comes from four checkers, each serving 16 ports. A checker looks
at one head a cycle in three stages (select the head, look up the window map
and the open bundles, write the port's flag), and alternates between a new
head and the next of its ports in turn. A new head's room is therefore known
three or four cycles after it loads when no other new head of its group
waits, and a loaded head's room is refreshed at least once in 32 cycles,
however many new heads its group loads. A check is dropped if its port's head
changes before it is written.

The room term can also be stale when another port takes the last place of the
same remote in the same or the previous cycles. Such a grant reaches the
builder, finds no room, and is given back to its flow's backlog (event
``grant_return``). No credit is lost and the builder never stalls.

Bundle builder and windows
~~~~~~~~~~~~~~~~~~~~~~~~~~

The builder has eight open slots, each matched by remote and class. A grant
joins the open bundle of its remote and class. A bundle closes at 16 records,
at the age limit (``BUNDLE_AGE``), when a grant for a fifth flow arrives and
its remote has a free window entry, or when its slot is needed for another
remote and class, in which case the oldest bundle due to close gives up its
slot, else the oldest bundle. The grant for a fifth flow then opens a new
bundle. Bundles due to close otherwise close one a cycle, oldest first, in
every cycle in which the grant closes no bundle and adds nothing to that one
and the close queue holds fewer than two bundles. A grant that is given back
changes no bundle.

The builder owns the window of each remote: a 3-bit count of the entries that
the remote holds, for each of the 256 remotes. A bundle takes an entry when it
opens. The slice gives an entry back on ``slice_release_*`` when an audit shows
the bundle received. A lost bundle keeps its entry and passes it to its
reissue. A remote therefore has at most four bundles open, closed or waiting
for reissue, and at most four sequences between its last audited sequence and
its last sequence given out. Those four sequences have distinct two low bits,
so the slice never overwrites the log word of an unaudited bundle.

When a bundle closes the builder sends a notice (kind 0) to the owning slice
with the class, count and up to four ``{flow, count}`` pairs. The slice answers
with the sequence two cycles later. A closed bundle is one 256-bit word in the
frame buffer (records of 12 bits, header beside them). Reissue requests from
the slices carry the lost bundle's class and pairs. The builder closes each one
as a new bundle of kind 2 records, flow by flow, with a kind 1 notice, and it
closes waiting reissues ahead of bundles of new grants.

Closed bundles wait for their notice in an eight-entry close queue. An entry
holds the remote, class, record count, the four flows and the record order (a
2-bit pair index for each record), 88 bits. The count of each pair is not
stored: the notice counts the records that name the pair. The queue stops the
pick once it holds three bundles, because five grants can still be on their
way (two in the builder and three in the pick) and each of them can close one
bundle. A bundle that leaves the queue at an edge is not counted at that edge.
Counting it would stop the pick with two bundles held whenever a reissue or an
audit request took the notice cycle between two closes, which costs a grant
although the notices have cycles to spare.

Frame buffer and transmitter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two ``fakeram7_64x256`` macros form a 128-word queue of bundle frames, even words in one
and odd words in the other, so the writer and the reader use different macros
in most cycles. A write that meets a read waits one cycle, after which the two
pointers keep to different macros. No grant is picked while the buffer could
not take every open bundle and every reissue request that may still close, so
the buffer never overflows and the builder never stalls with a bundle to
close.

Bundle frames leave in the order their bundles closed, which is also the order
of their sequences. Audit request frames (one beat) are sent between frames,
ahead of waiting bundle frames. That is safe because a request carries a
sequence that has already been sent. Requests wait in four entries of the
transmitter, not in the frame buffer, and one is loaded at the next frame
boundary, after the frames already in the transmitter's registers. A request
notice needs a free entry and no frame buffer word. At most four request
frames in a row go ahead of a bundle frame that is ready in the buffer, so
bundle frames keep moving while timers raise requests. When the last beat of a bundle frame is
accepted on ``mac_tx`` the scheduler sends ``sent_*`` to the slice. A one-record
bundle fills one beat, so at one grant a cycle in one-record bundles the
transmitter has no spare beat, and each audit request frame costs one grant.

``mac_tx_tready`` steers only the output register and a one-beat skid
register, so it reaches none of the logic behind them. With the buffer empty
and ``tready`` high, the first beat of a frame is on ``mac_tx`` eight edges
after its bundle closes, which leaves four cycles against the limit in
*Tsavorite-FCS interface, Bundle rules*.

.. list-table:: From close to the first beat
   :header-rows: 1

   * - edge
     - register
   * - 0
     - close queue entry
   * - 1
     - notice register (``bundle_*``)
   * - 2 to 4
     - sequence wait stages, the sequence register also loads at 4
   * - 5
     - frame buffer word written
   * - 6
     - frame buffer word read
   * - 7
     - frame register
   * - 8
     - ``mac_tx`` output register

The CRC-32 takes one 128-bit update a beat. The frame is hashed as if it began
with four zero bytes, starting from 0x9226F562, the value that four zero bytes
take to all ones. Each beat then hashes the last 32 bits of the beat before it
and its own first 96 bits, so the last beat, whose last 32 bits carry the CRC,
needs no update of a different width.

Ledger slice
~~~~~~~~~~~~

A slice keeps, in flops for each of its remotes: the last sequence given out,
the last audited sequence (A), the audited credit total (T), the bundles
transmitted and not audited (n), the audit timer, and for each of the four
sequences in flight the class, the count and an increment-pending flag. The
in-flight flops are indexed by ``sequence[1:0]``, so reconciling a bundle reads
no log word.

The sent-bundle log (``fakeram_256x64``) is indexed by ``{local[5:0],
sequence[1:0]}``. Its word holds the class and the four ``{flow, count}``
pairs, 63 bits. It is written once for each notice and read only when a bundle
is found lost, to build the reissue request. A lost bundle's read takes the
log port. A notice that meets it waits in a two-entry buffer, and
``slice_hold`` is high while that buffer is in use.

Audits are handled as *Tsavorite-FCS interface, Audit handling* states, one
bundle a cycle. Two rules are added here.

- A lost bundle holds the audit walk while no reissue credit is free, and the
  walk goes on once one is. Passing a lost bundle by and sending its reissue
  later is wrong: the bundles after it in the same audit release their window
  entries, new bundles of the same remote then take sequences whose two low
  bits are the lost bundle's, and the lost bundle's log word is overwritten
  before it is read (found by the bundle protocol model, case M1 of the review
  record). The two reissue credits are shared by all the remotes of a slice,
  so the walk meets this whenever two reissue requests of the slice are not
  yet answered.
- An expired timer is marked due at its visit and stays due until its remote
  restarts. A pointer steps through the remotes a group of four a cycle and
  stops at each due timer until a request credit is free, so due timers are
  served in turn whatever the phase at which credits return. The request
  carries the sequence given in *Tsavorite-FCS interface, Transmit frames*
  and restarts the timer, whose count is cleared at its next visit.

Ledger pipeline
~~~~~~~~~~~~~~~

The ledger holds one word for each ``{local, class}``, 512 words in four
``fakeregfile_128x64`` banks chosen by two bits of the word address. A word has
57 data bits (``outstanding`` 16, ``saturated`` 1, ``granted`` 24,
``reclaimed`` 16) and 7 check bits, a Hamming code with an overall parity that
corrects one error and detects two.

Two lanes update the words. The audit lane does one read-modify-write a cycle
and has its bank in every cycle except one that it gives to a waiting register
read. The drain lane writes the flagged increments of
bundles that have closed, into a bank that the audit lane leaves free in that
cycle. A notice sets its entry's increment-pending flag and does not touch the
ledger. The drain lane clears the flag in the cycle it picks the entry, so an
audit of that bundle in any later cycle sees the flag clear and decrements a
word that already has, or will get through the bypass, the increment. When the
audit lane reconciles a bundle whose flag is still set, it cancels the flag and
its own decrement, and still writes the word: ``granted`` takes the count, and
for a lost bundle so does ``reclaimed``, while ``outstanding`` is unchanged. A
cancel with no write would leave ``granted`` short by the count (case M3). Each
remote has at most four flags, so the drain lane can fall behind for as long as
the audit lane holds its bank without any buffer overflowing.

An update has four stages, each ending on the edge shown for an operation whose
read is at edge e.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - e
     - read address registered into the bank; read data out of the macro
   * - e+1
     - data decoded and corrected
   * - e+2
     - word updated (16-bit add or subtract with saturation)
   * - e+3
     - word encoded and written

The bank reads first, so the read at edge e misses the write of edge e. An
operation must see every older operation on its word, of either lane, and
there are three of them that its read can miss: the ones written at edges e,
e+1 and e+2. Each pipeline register that is loaded at an edge (read data,
decoded word, updated word) therefore takes the word being written at that
edge, by either lane, when the word addresses match. A bypass at the update
stage alone misses the operation two ahead of it (case M2). The saturation at
0 never acts in correct operation, because a bundle's decrement always follows
its own increment.

A register read of the ledger (``LEDGER_SELECT``) takes a read cycle from the
drain lane, and from the audit lane after it has held that bank for four cycles
in a row. The reply adds the flagged counts of the selected remote and class to
``outstanding`` and ``granted``, so it shows every bundle that has closed.

Audit latency
-------------

An audit word must reach the ledger of the farthest slice within 10 cycles of
entering at the west port, with no contention. The case that sets the budget
is an audit that covers four bundles, because the walk takes one bundle a
cycle. Edge 0 is the edge at which ``mac_rx`` accepts the audit into the
scheduler's receive register.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - scheduler receive register
   * - 1
     - scheduler ``audit_*`` output register (parsed, slice selected)
   * - 2
     - slice input register (the top adds repeaters only, about 280 um at most)
   * - 3
     - first bundle's ledger address registered (class and count from the in-flight flops)
   * - 4
     - ledger data, decoded and corrected
   * - 5
     - updated word
   * - 6
     - first word written
   * - 9
     - fourth word written, one cycle behind the third
   * - 10
     - ``mismatch`` event registered into IRQ_STATUS
   * - 11
     - ``irq`` high

This leaves one cycle in hand against the limit. The testbench cannot see a
ledger write, so it measures through ``irq``. It enables IRQ_STATUS bit 3,
sends a four-bundle audit with a wrong credit count to a remote of slice 2 or 3
with its audit queue empty, and prints ``FIGURE audit_latency_cycles N`` with N
the number of the edge at which ``irq`` rises, counted from edge 0, less 2.
The locked goal is N <= 10, and the design gives 9.

Sizes and margins
-----------------

The cell counts below are the plan's estimates at 0.13 um2 a cell. The first
trial synthesis replaces them, and the cores are resized from its figures at
the same utilisation. The macro areas come from the LEF sizes in the ASAP7
platform of OpenROAD-flow-scripts.

.. list-table:: Macros
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
     - count
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 351
     - 4 (scheduler)
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556
     - 2 (scheduler)
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 281
     - 4 a slice
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702
     - 1 a slice

.. list-table:: Levels, plan estimates
   :header-rows: 1

   * - level
     - cells
     - cell area (um2)
     - macro area (um2)
     - utilisation
     - core (um2)
     - core (um)
   * - ``fcs_ledger``
     - 22,000
     - 2,860
     - 1,826
     - 54%
     - 8,680
     - 116 x 75
   * - ``fcs_sched``
     - 20,000
     - 2,600
     - 4,517
     - 52%
     - 13,690
     - 69 x 199
   * - ``fcs_top`` (own)
     - 10,000
     - 1,300
     - sensor 400
     -
     -
     -

That is about 118,000 cells and 26 SRAM macros. The trial synthesis gives the
figures below (runs L4 and S3 of the run table). Cells are counted as the
sign-off size check counts them, without buffers and ties, and the cell area
is that of the standard cells after the scan swap, without memories and taps.
The generator sizes each core from these areas at the target utilisation.

.. list-table:: Levels, trial synthesis
   :header-rows: 1

   * - level
     - cells
     - cell area (um2)
     - utilisation at the floorplan
     - core (um)
   * - ``fcs_ledger`` (48 remotes)
     - 36,518
     - 5,440
     - 54.1%
     - 136.1 x 99.4
   * - ``fcs_sched``
     - 70,509
     - 11,545
     - 51.2%
     - 121.0 x 259.2
   * - ``fcs_top`` (own)
     - about 8,900
     -
     -
     -

The slice is 1.7 times its estimate and stays under its locked bar of 44,000.
The scheduler is 3.5 times its estimate and over its bar of 60,000, which the
pending list records. Its cells sit in the 64 shapers (about 17,200, with 50
flops each), the 64 ports (about 22,500, each holding its head word of 32
bits whole, because the banks have no write mask and the word is written back
at the end of its turn), the four banks with their queues (about 13,000) and
the transmit side (about 15,400). The plan counted about 100 cells a port for
all of this, which the stated function cannot meet. We neither pad nor cut
function to reach either figure.

The floorplan generator (``flow/floorplan/generate.py``) derives the outlines
from the cell areas above. The partitions are sized for a 1.6:1 die with a
2.16 um margin inside the die edge. Around them the top keeps a band of rows
4.32 um wide for the port buffers, because every port that switches needs
one and no row fits in the 2.16 um margin alone. The die is therefore 432.6
x 274.3 um (1.58:1, 118,660 um2). The plan's die of 325 x 203 um came from
the estimates and is replaced.

- ``u_sched`` (123.1 x 261.4 um) stands along the west edge at full height
  (x 6.5 to 129.6), so its receive and transmit pins face the MAC pins and
  its north edge meets the port-ready pins.
- A 10 um channel, then the slices (138.2 x 101.5 um each) in two columns
  (x 139.5 to 277.8 and 287.7 to 426.0) with a 10 um channel between them:
  ``u_ledger0`` south-west, ``u_ledger1`` north-west, ``u_ledger2``
  south-east, ``u_ledger3`` north-east. The north pair is mirrored about the
  x axis, so that every slice's pins face the band.
- The central band runs from y 108.0 to 166.3 across both columns. It holds
  the top's own logic (router, registers, counters, sensor interface) and the
  sensor. It is lightly used, because it must be tall enough for the sensor
  and its halo at the sensor's given height.
- ``thermal_sensor`` is centred at 40% of the width and 55% of the height
  (173.0, 150.9 um). With its 4 um halo it covers x 159.0 to 187.0 and y 136.9
  to 164.9, so the halo stays 1.4 um inside the band's north edge. It has
  routing blockages on M1 to M5. The scheduler-to-slice buses pass it on M1
  to M5 around the halo, or over it on M6 and M7.
- Every other top channel is at most 10 um wide. The AXI4-Lite, ``axil_clken``,
  clock and reset pins sit on the south edge at the channel between the two
  columns, next to the clock unit. The test pins are on the east edge.

Static IR drop is shared between the levels, because their drops add: 1.0% in
each partition and 2.0% at the top, so that no cell sees more than 3%. The
sensor's pins must see at most 1%, which is half the top's share. The VDD and
VSS feed lattices on M9 (50 um pitch, each feed a pad's width of source points)
are offset so that one feed of each lands on the straps over the sensor.

RTL freeze
----------

The RTL is frozen at commit fd1339b, together with the die outline of that time
(423.92 x 265.68 um, 1.596:1) and the partition outlines (slice 138.24 x
101.52 um, scheduler 123.12 x 261.36 um). The last change before the freeze
came from the first placed top: the scheduler's ``rx_tvalid`` pin reached the
enables of the 131 skid-register bits before any register, and the top missed
setup by 2.3 ps at ``mac_rx_tvalid``. The skid register now loads whenever it
is empty and the receive register is held, so ``rx_tvalid`` reaches three
flops only.

One change followed the freeze, from the first routed top (on trial views):
the top's gates that closed ``mac_rx_tready`` and ``mac_tx_tvalid`` in reset
could only stand in the channel east of the scheduler, 216 ps of path between
two pins 2.2 um apart. The scheduler now closes both on its ``rst_n`` port,
with the same timing at the die pins (commit 48efb84), and its ``rst_n`` has
a budget of its own. The scheduler's layout was redone from synthesis; the
slices' RTL is unchanged.

A second change followed the first full pass, when the top was driven at its
ports against this specification and the interface note. Faults of function
came to light, most of them a wait without a bound:

- A loaded head's room was not refreshed while other ports of its group kept
  loading heads (Pick), and an open bundle with four flows counted as room
  for a fifth.
- Given-back grants could hold a credit request at the receive register for
  good (Flow table).
- Expired audit timers were served at their own visit only, so some were
  never served (Ledger slice).
- Audit requests waited behind queued bundle frames (Frame buffer and
  transmitter).
- ``REMOTE_STATE`` mixed registered and live terms, and a ledger register read
  could wait on the audit lane for good (Ledger pipeline).
- A shaper with a bucket of 0 or 1 masked its port after every grant.
- A bundle due to close could stay open without a bound, while a given-back
  grant came in every cycle or while a lower slot reopened at every grant.

Each mend is tested by a case of the testbench that fails without it. The
mends change registers in both partitions, so both partitions and the top are
laid out again from synthesis (RTL of commit fa7187a) rather than patched on
the frozen layouts.

One more slice fault came to light after the slice's layout of that RTL was
signed off: the timer service could take a due timer in the cycle in which a
transmit notice or an audit registered its remote's restart, so the request
came less than a timeout after that bundle left and named it. A due timer is
now passed over while its remote's restart is set or arriving (commit
0e60508), and the slice is laid out again. The scheduler's RTL is unchanged.

A ledger register read then still replied with the word as the drain lane
read it, without the increments still flagged, so a bundle that had closed
while the audit lane held its bank was missing from ``outstanding`` and
``granted`` (Ledger pipeline). The reply now adds them (commits 54730fe,
55a29e7 and 4330bbc), and the slice is laid out once more. The read takes
its remote's four entries through the candidate selection of their bank,
which drains nothing in the read's cycle, and sums them a cycle later. The
sum costs about 1,700 cells after synthesis (38,952 against 37,254), and
the starting utilization reads 0.552.

The die outline changed once after the freeze, from the first sign-off run
at the top: its 376 ports met the partitions' pins without a buffer, which
sign-off's electrical check fails. The top now has the 4.32 um band of rows
described above (432.56 x 274.32 um, 1.577:1). The partition outlines and
the RTL are unchanged.

Partition timing budgets
------------------------

Every partition port is registered inside its partition, and the top adds only
the router's decode and repeaters. Of the 1,024 ps period, 30 ps is setup
uncertainty and each partition keeps 300 ps inside for its port register's
clock-to-output, the port buffer and the wire to its edge. A path from one
partition to the other then leaves 1,024 - 30 - 2 x 300 = 394 ps to the top.

The longest such path runs from the scheduler's east edge around the sensor to
the far end of an east slice, about 280 um of top wiring. We assume about
0.6 ps/um for repeated M6 and M7 wiring in ASAP7 at the slow corner (0.63 V,
100 C), which is an estimate from the layers' resistance and a BUFx4 stage
delay, to be confirmed by the first placed top. That gives about 170 ps for the
wire and 40 ps for the decode gate and two buffers, so the top keeps about
180 ps in hand (394 - 170 - 40). The audit latency needs no more than this,
since the top adds no register on the way (edge 1 to edge 2 above).

Pins that face the die edge take the top budget at the pin plus the top's own
part (30 ps for the MAC and port-ready pins, which face the scheduler across
the margin, and 250 ps for the test pins that cross the die). The budgets for
every port group, in both modes, are tabled in *Tsavorite-FCS partition port
budgets*. Each slice meets them in all four of its placements.

Model checking
--------------

The bundle and audit protocol and the ledger pipeline were model-checked in
Murphi (rumur) before their RTL was written. ``make model`` runs both models,
the protocol model twice, and fails when one reports an error or runs past
five minutes.

.. list-table:: Results
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (4 threads)
     - result
   * - bundle protocol, remote answers requests only
     - 4,126,367
     - 23,529,246
     - 91 s
     - no error
   * - bundle protocol, remote also sends audits unasked
     - 4,517,691
     - 27,063,410
     - 105 s
     - no error
   * - ledger pipeline
     - 2,886,247
     - 65,513,509
     - 113 s
     - no error

The bundle protocol model has one remote, its slice and the scheduler's window
for it. It covers bundle close with sequence, transmit, loss of frames to the
remote, loss, delay and reordering of audits, audit timer expiry at any time,
audit requests with the last transmitted sequence, the remote's rules,
reconcile by the received map, reclaim, reissue with the window entry kept,
credit counts, grant return, and reissue and request credits. A message that a
state does not expect is an error. It checks that no credit reaches the remote
twice, that every credit is held in exactly one place, that the window count
matches the bundles holding entries, that at most a window of bundles is in
flight, that no log word of an unaudited bundle is overwritten, that the ledger
holds the counts of the unaudited bundles and that the credit totals always
agree. It checks for deadlock, and that from every state a state is reachable
in which every credit has reached the remote once and been audited. The run in
which the remote only answers requests shows that the audit timer alone brings
every lost bundle to light.

To finish within five minutes it is cut down as follows.

- The window is 2 instead of 4, and the map has 2 bits.
- Sequences are modulo 8 and credit counts modulo 4. An audit or audit request
  that falls half the sequence space behind is dropped, which stands for the
  bound on the fabric's round trip.
- Three credits are granted in a run, in bundles of up to two records, and
  runs follow one another for ever.
- One reissue credit and one request credit stand for the slice's two of each,
  which its other remotes may hold.
- The link to the remote holds one frame, in order, and the frame buffer holds
  three frames, audit requests included, which go ahead of the bundle frames.
  The four-in-a-row limit and the frames already in the transmitter are left
  out.
- The timer may expire at any time, and the closes by age, fifth flow and slot
  need are one close that may happen at any time.
- Other remotes, classes, ports and the pass-over are left out. So are the
  ledger pipeline (an update is atomic here), CRC errors (a bad frame is a
  lost one) and the latencies of the notices, except that the transmitted
  notice may arrive after the remote's audit.

The ledger pipeline model runs one rule an edge, with two lanes, three stages of
pipeline registers in each, the in-flight entries with their flags, and the
banks. Words are reduced to three (two in one bank, one in the other),
in-flight bundles to three with counts of 1 or 2, ``outstanding`` saturates at
7 and ``granted`` wraps at 4. At each edge the audit lane may reconcile any
bundle, the drain lane may take any flagged bundle in another bank, and a
notice may arrive. It checks that two writes never go to one bank, that a
decrement never finds less than its own count, and that once the pipeline
drains every word's ``outstanding`` equals the counts sent less those audited
and ``granted`` counts every closed bundle. It leaves out SEC-DED (a word is
read as written), register reads and the order of audits within a remote.

The models found three faults in the first reading of the plan.

.. list-table::
   :header-rows: 1

   * - case
     - counterexample
     - rule now
     - test
   * - M1
     - Bundles 1 and 2 of a remote are lost, an audit request brings an audit
       with an empty map, bundle 1 takes the only reissue credit and bundle 2
       is passed by. Bundle 1's reissue (sequence 3) is received and released,
       a new bundle opens and closes as sequence 4, and takes the log word of
       bundle 2 before its reissue is built.
     - a lost bundle holds the walk until a reissue credit is free
     - ``loss``
   * - M2
     - With the bypass only at the update stage, two cancels on one word read
       two cycles apart: the second reads the bank at the edge the first
       enters the update stage, and finds neither the bank nor the update
       register holding the first's result when it updates. ``granted`` ends
       1 instead of 3.
     - every pipeline register loaded at an edge takes the word written at
       that edge
     - ``stress``
   * - M3
     - A bundle reconciled while its increment is still flagged, with the
       cancel making no ledger write, leaves ``granted`` short by its count.
     - the cancelling step writes ``granted`` (and ``reclaimed``)
     - ``stress``

Verification
------------

Reference model
~~~~~~~~~~~~~~~

``model/fcs_model.py`` is the executable form of this specification at
transaction level: flows and DRR with quanta and the pass-over, shapers, the
builder with eight open slots, windows, the fifth-flow close and grant returns,
the slices with sequences, in-flight entries, audit handling by map, reclaim,
reissue, timers and audit requests, ledger words with saturation, and the
remotes' rules. It packs every transmit frame into beats and reads it back at
the remote, and packs every receive message and parses it, with the CRC of the
interface note. ``pack_bundle_frame`` gives the testbench engineer a cross-check
of the frame layout. The model steps one core cycle at a time but ignores bank
conflicts, pipeline latency and the latencies inside the slice, so it states
what is delivered and counted, not when.

``python3 model/fcs_model.py`` runs its scenarios and ``python3 -m pytest
model`` runs them with the layout and audit-handling tests. Every scenario
checks credit conservation for each flow, the window limit, the ledger words
and that no credit reaches a remote twice, and most end by draining and
checking that every granted credit reached its remote once.

.. list-table:: Reference model scenarios
   :header-rows: 1

   * - scenario
     - case
     - result
   * - ``workload``
     - flows over all 256 remotes, every port ready
     - 1,000 grants per kcycle
   * - ``R1``
     - two remotes of slice 0 in all eight classes
     - 1,000 grants per kcycle, 6 records a bundle
   * - ``R1-one-record``
     - 16 remotes of slice 0 in one class, one-record bundles
     - 1,000 grants, bundles and reconciles per kcycle
   * - ``R3``
     - a silent remote at the head of 8 ports
     - 1,000 grants per kcycle, its window held at 4
   * - ``R4``
     - transmit stall of three timer periods, every second audit and every
       seventh frame lost
     - 261 reissues, every credit delivered once
   * - ``R5``
     - requests for the served flow every third cycle
     - backlog kept
   * - ``R6``
     - one-credit quanta and requests
     - 790 bank accesses per kcycle per bank
   * - ``R7``
     - one port, bucket 1, rate 1,000
     - 77 grants in 5,000 cycles, bound 78
   * - ``S1``
     - a dead remote at the head of every port
     - 1,000 grants per kcycle
   * - ``S2``
     - the last two bundles to a remote lost
     - both reissued after one audit request
   * - ``S3``
     - the middle bundle of three lost
     - only it is reclaimed and reissued
   * - ``S4``
     - a lost bundle of 16 records over four flows
     - reissue repeats the four flows and counts
   * - ``S5``
     - every bundle on one ledger word
     - word ends at zero with every grant counted
   * - ``S6``
     - two ports race for a remote's last entry, eligibility four cycles old
     - grants given back, none lost
   * - ``M1``
     - three remotes of one slice each lose three bundles in a row
     - walks wait for reissue credits, every credit delivered once

Testbench
~~~~~~~~~

One self-checking top-level testbench, written from this specification and the
interface note by an engineer who did not write the RTL, tests every level in
place. It models the remotes as *Tsavorite-FCS interface, Remote behaviour*
states and the MAC on both sides. In every run it checks that no credit
reaches a remote twice and that the sequences a remote receives never run more
than four ahead of the last sequence that its delivered audits reported. At the
end of every run, once the traffic has drained, it checks that each flow's
requested credits equal its backlog (read from its FLOW register) plus the new
records sent, and the event counters against its own counts. Each run prints
``BENCH PASS`` at its end.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - what it does
     - covers
   * - ``workload``
     - Every port ready, flows over all remotes, remotes that audit promptly.
       It prints ``FIGURE grants_per_kcycle`` (1000), then sends a four-bundle
       audit with a wrong count at slice 3 and prints ``FIGURE
       audit_latency_cycles``. Its activity gives power.
     - R8, rate
   * - ``one_slice``
     - All traffic in slice 0, first two remotes in all eight classes and then
       16 remotes in one class, at 1,000 grants per kcycle in both.
     - R1
   * - ``resets``
     - ``rst_n`` alone and ``s_axil_aresetn`` alone in mid-traffic, and an
       access in the first cycle after each ends. Every flow that carried
       traffic reads zero after ``rst_n``.
     - resets
   * - ``axil``
     - The register map, and a master on its own phase that drops ready after
       each transfer, with the assertion that ``clk_axil`` rises on the
       master's edges. Each select register keeps its value over writes to
       the other slice registers.
     - R2
   * - ``window``
     - One remote's audits withheld beyond its window while the others keep
       the full rate, with no unaudited log word overwritten.
     - R3
   * - ``loss``
     - Lost bundles and audits, a long transmit stall, the last bundles of a
       burst lost, one bundle lost in the middle of three, three remotes of one
       slice losing three bundles each at once, and reissues of reissues. Lost
       bundles found by audit requests beside a dead remote whose timer expires
       every period, REMOTE_STATE read in every cycle around audits with a
       loss, silent remotes in every timer group of one slice served in turn,
       once for each lane of the groups, and timers turned on long after four
       silent remotes sent bundles. A withheld remote's second bundle, and
       then an audit of the first of its two bundles, is moved a cycle at a
       time across a whole timer step around the service of its due timer.
     - R4, S2, S3, M1
   * - ``errors``
     - CRC, ``tuser``, format and stale audits, and a credit mismatch with
       ``irq``. Eight audits for one slice with an empty audit queue are taken
       in eight consecutive cycles.
     - events
   * - ``flows``
     - Requests for the served flow, quantum order on one port with three
       flows and on every port at once with two flows of one remote (quantum 0
       included), a quantum of 200 on one port, one-credit quanta and requests
       with the rate reported, flow-table writes while running, backlog
       saturation, and every port's live flow beside a flow of a full remote,
       eight ports at a time.
     - R5, R6
   * - ``shaper``
     - One eligible port holding one token, and the shaper bounds from both
       sides, with buckets of 2 to 15 tokens. One port alone at rate 65535
       with buckets of 0 and 1, against the same port unshaped.
     - R7
   * - ``ecc``
     - Single and double errors planted with ``ECC_INVERT``, ledger reads
       while the word is updated, a ledger read while a run of audits holds
       its bank, reads of a word whose latest one to four bundles are still
       flagged while such a run holds its bank, reads taken while one audit
       walks four such bundles, and lost bundles of two slices found by audit
       requests while the other two slices keep requests waiting on a slow
       ``mac_tx``. Three inverted check bits, which the decoder takes for an
       error in a data bit, then set two high bits of one word, and the word
       must keep them through both lanes and the bypass from the drain lane's
       write.
     - SEC-DED
   * - ``stress``
     - A dead remote at the head of every port, a lost four-flow bundle, all
       bundles on one ledger word (both lanes on one bank, reconciles while
       flagged, on banks 0 and 1), two ports taking one remote's last place,
       and every remote filling its window and taking one more credit each
       before four-bundle audits arrive back to back, with beats that have one
       keep bit clear waiting behind them in the skid register.
     - S1, S4, S5, S6, M2, M3
   * - ``priority``
     - An audit request raised during a transmit stall, a loaded head whose
       remote fills its window while the other ports of its room checker keep
       loading heads, new heads in every room checker, a remote's last entry
       taken just after other ports opened bundles, credit requests among grant
       returns, and a silent remote's four-flow bundle closing by age as more
       flows are granted.
     - pass-over, dispatch, transmit order

The twelve runs must take under 40 seconds together, because the sign-off
flow repeats them for gate-level simulation and mutants.
