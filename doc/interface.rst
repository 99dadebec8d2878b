Tsavorite-FCS interface
=======================

This note gives what is seen at the ports and registers of ``fcs_top`` and at
the boundaries of its two partitions, fully enough to build a testbench from.
Sizes are given for ``REMOTES_PER_SLICE`` = R (package ``fcs_pkg``). The
number of remote devices is 4R, and a remote number is ``{local[5:0],
slice[1:0]}`` with ``local < R``.

Every time below is in core clock cycles (``clk``, 1.024 ns) unless a port is
on ``clk_axil``. A signal is sampled at the rising edge of its clock. Reserved
fields are sent as zero and ignored on receipt unless the text says otherwise.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous
   * - ``mac_rx_tdata``
     - in
     - 128
     - ``clk``
     - receive message (one message a beat)
   * - ``mac_rx_tkeep``
     - in
     - 16
     - ``clk``
     - must be all ones
   * - ``mac_rx_tlast``
     - in
     - 1
     - ``clk``
     - must be 1 (every message is one beat)
   * - ``mac_rx_tuser``
     - in
     - 1
     - ``clk``
     - the MAC saw a bad frame check; the beat is dropped
   * - ``mac_rx_tvalid``, ``mac_rx_tready``
     - in, out
     - 1
     - ``clk``
     - handshake
   * - ``mac_tx_tdata``
     - out
     - 128
     - ``clk``
     - transmit frames
   * - ``mac_tx_tkeep``
     - out
     - 16
     - ``clk``
     - all ones with ``tvalid``, every beat being whole
   * - ``mac_tx_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a frame
   * - ``mac_tx_tvalid``, ``mac_tx_tready``
     - out, in
     - 1
     - ``clk``
     - handshake; ``tvalid`` holds until accepted and data holds with it
   * - ``tm_port_ready``
     - in
     - 64
     - ``clk``
     - egress port p may be granted while bit p is high
   * - ``s_axil_aresetn``
     - in
     - 1
     - ``clk_axil``
     - AXI4-Lite reset, active low, synchronous to ``clk_axil``
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 16
     - ``clk_axil``
     - byte address; bits [1:0] are ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``clk_axil``
     -
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - ``clk_axil``
     -
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``clk_axil``
     -
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - ``clk_axil``
     -
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``clk_axil``
     -
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``clk_axil``
     -
   * - ``axil_clken``
     - in
     - 1
     - ``clk``
     - high in the core cycle that ends on a rising edge of the AXI4-Lite clock
   * - ``irq``
     - out
     - 1
     - ``clk``
     - level interrupt, ``IRQ_STATUS & IRQ_ENABLE`` not zero
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - ``clk``
     - held low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     - ``clk``
     - scan chains (4 in the top, 4 in each partition)

AXI4-Lite clock
~~~~~~~~~~~~~~~

``clk_axil`` is ``clk`` passed through a clock gate whose enable is
``axil_clken``, with no register between. The chip's AXI4-Lite clock rises on
the ``clk`` edge that ends each cycle in which ``axil_clken`` is high, and so
does ``clk_axil``. The AXI4-Lite master drives ``axil_clken`` high in every
other core cycle. ``clk_axil`` runs while either reset is asserted.
``test_mode`` high passes every ``clk`` edge to ``clk_axil`` and ``clk_sensor``.

Resets
~~~~~~

``rst_n`` and ``s_axil_aresetn`` are independent and either may be asserted
at any time for at least 4 cycles of its own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what is kept
     - ports meanwhile
   * - ``rst_n`` low
     - the scheduler, all four slices, the register file, counters, the
       sensor interface and the clock phase counter
     - the AXI4-Lite slave's state
     - ``mac_rx_tready`` low, ``mac_tx_tvalid`` low, ``irq`` low,
       ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` low
   * - ``s_axil_aresetn`` low
     - the AXI4-Lite slave only
     - everything on ``clk``
     - ``s_axil_*ready`` low, ``s_axil_bvalid`` and ``s_axil_rvalid`` low

Let edge R be the first ``clk`` edge that samples ``rst_n`` low. The top
passes ``rst_n`` through two registers to its own logic, and from the first
register to the ``rst_n`` port of each partition, which registers it once more
before it fans out. The scheduler, the slices and the top are therefore all
reset at edge R + 2 and after. They also leave reset together, at the second
edge after the first that samples ``rst_n`` high. The ports follow this
timing.

- ``mac_rx_tready`` and ``mac_tx_tvalid`` are low at edge R + 1 and after. A
  beat can pass only at edge R, when nothing is in reset yet, and it is lost
  with the reset.
- ``irq`` is low at edge R + 3 and after.
- The AXI4-Lite ready outputs fall at the first ``clk_axil`` edge at which
  ``rst_n`` is low, so they are low at edge R + 2 and after. An access that
  is not yet answered and of which the slave had taken any part by then is
  answered with ``SLVERR`` once complete, with read data zero and no effect.

After ``rst_n`` rises, the scheduler and the slices clear their memories:
``mac_rx_tready`` stays low and no frame is sent for at most 300 cycles
(``INIT_CYCLES``). The AXI4-Lite ready outputs rise at the first
``clk_axil`` edge at which ``rst_n`` is high, so the first handshake can be
at the next ``clk_axil`` edge. An access that reaches a partition before its
initialisation is done is held there and completes once it is.

``s_axil_aresetn`` acts on ``clk_axil`` edges only. The ready outputs fall at
the first ``clk_axil`` edge that samples it low and rise at the first that
samples it high, so the first handshake can again be at the next
``clk_axil`` edge. An access in progress when ``s_axil_aresetn`` falls is
completed inside the core (a write takes effect or not, the order is free)
and its response is never given.

Receive messages
----------------

Each beat on ``mac_rx`` is one message of 16 bytes. Byte 0 is
``tdata[127:120]`` and byte 15 is ``tdata[7:0]``. Bits [31:0] hold the
CRC-32 of bytes 0 to 11 (IEEE 802.3 polynomial, reflected, initial value and
final inversion all ones, as zlib's ``crc32``), with the CRC's most
significant byte in byte 12.

.. list-table::
   :header-rows: 1

   * - type [127:124]
     - message
     - fields
   * - 1
     - credit request
     - flow [113:104], credits [91:80] (added to the flow's backlog)
   * - 2
     - audit
     - remote [119:112], sequence [111:96], received map [95:92],
       credits [79:64]

A beat is dropped and counted (events ``crc_error`` or ``format_error``) when
``tuser`` is high (crc_error), the CRC does not match (crc_error), ``tkeep`` is
not all ones or ``tlast`` is low (format_error), the type is not 1 or 2
(format_error), or an audit names a remote of 4R or more (format_error). A
beat with both a CRC fault (``tuser`` or CRC) and a format fault counts
``crc_error`` only. ``mac_rx_tready`` is low in reset and initialisation, and
while the slice that owns the remote of the audit at the receive register has
no audit queue space, or while the flow-table bank of the request at the
receive register has a full request queue. A request never waits for an
audit, and an audit never waits for a request. A given-back grant can take
the flow table ahead of a request for one cycle, never two in a row, so
``mac_rx_tready`` may also fall for one cycle.

Transmit frames
---------------

A frame is one or more beats, and ``tlast`` marks its last. The frame's bits
are numbered from bit 0 = ``tdata[127]`` of its first beat. The last 32 bits
of the last beat hold the CRC-32 (as above) of all the frame's bytes before
them, padding included.

.. list-table::
   :header-rows: 1

   * - frame
     - type
     - layout
   * - bundle
     - 3
     - beat 0: type [127:124], remote [119:112], class [110:108],
       count [100:96] (1 to 16), sequence [95:80]; records from frame bit 48
       on, 12 bits each, then zero padding, then the CRC. Beats:
       ``ceil((80 + 12 * count) / 128)``, so 1 beat for up to 4 records, 2 for
       5 to 14 and 3 for 15 or 16.
   * - audit request
     - 4
     - one beat: type [127:124], remote [119:112], sequence [95:80] (A + n
       when the slice raises the request, the last sequence transmitted to that
       remote then), CRC [31:0]

A record is ``{kind[1:0], flow[9:0]}`` and stands for one 2 KB credit for the
flow. Kind 1 is a new grant and kind 2 a reissued one. The records of a new
bundle are in grant order. A reissued bundle repeats the lost bundle's flows
and counts, flow by flow, in the order of their first records in the lost
bundle.

Bundle rules
~~~~~~~~~~~~

- A bundle holds grants for one remote and one traffic class (the flow's
  class), at most 16 records and at most 4 different flows.
- A bundle is closed when it has 16 records, when it has been open for
  ``BUNDLE_AGE`` cycles, when a grant for a fifth flow arrives while its
  remote has a free window entry, or when its open slot is needed for another
  remote and class. Eight bundles can be open.
  A bundle keeps the ``BUNDLE_AGE`` that was in force when it opened.
- Each remote has a window of 4 bundles. A bundle takes a window entry when it
  opens and gives it back only when an audit shows it received. A lost bundle's
  entry passes to its reissue.
- Sequence numbers count per remote from 1 after reset, 16 bits, wrapping, one
  for each bundle sent (reissues included), in transmit order.
- A frame's first beat is on ``mac_tx`` at most 12 cycles after its bundle
  closes when ``tready`` is high and no other frame is ahead of it.

Remote behaviour
~~~~~~~~~~~~~~~~

The design relies on the remotes doing as follows, and the testbench models
them so. A remote is reset with the device, since sequences restart at 1. A remote keeps its cumulative sequence S (0 after reset), the
received flags of sequences S-3 to S, and its cumulative credit count C.

- A bundle with a good CRC and a sequence s with ``0 < s - S < 2**15``
  (16-bit arithmetic) is accepted: S becomes s, s is marked received, the
  sequences skipped are marked not received, and C grows by the count. Any
  other bundle is discarded.
- An audit request with sequence t with ``0 < t - S < 2**15`` sets S to t and
  marks the skipped sequences not received. An audit is sent after every audit
  request, and may be sent at any other time.
- An audit carries S, the map (bit j set when S-j was received) and C mod
  2**16.

Audit handling
~~~~~~~~~~~~~~

The slice that owns remote r keeps A, the last audited sequence, and T, the
credit total at the last audit. Let n be the number of bundles of r that have
been transmitted and not audited, and d = sequence - A (16-bit). An audit
counts in n every bundle of r whose last beat was accepted on ``mac_tx`` at an
earlier edge than the audit's own acceptance on ``mac_rx``.

.. list-table::
   :header-rows: 1

   * - case
     - action
   * - 1 <= d <= n
     - bundles A+1 to A+d are taken in order, one a cycle. Bundle A+k was
       received if map bit d-k is set: its credits leave the ledger and its
       window entry is released. Otherwise it is lost: its credits leave the
       ledger, are counted as reclaimed, and the bundle is reissued. A becomes
       the audit's sequence.
   * - d = 0
     - duplicate: only the credit check is made
   * - otherwise
     - the audit is stale or ahead of transmission: event ``stale``, no change

The credit check compares the audit's credits with T plus the counts of the
bundles found received. A difference counts a ``mismatch`` event and sets
IRQ_STATUS bit 3. T then takes the audit's credits in cases 1 and 2, and a
stale audit changes nothing.

The audit timer of a remote runs while n > 0. It restarts when a bundle of
the remote is transmitted, when an audit of case 1 or 2 arrives and when its
audit request is raised. The timer counts in steps of 16 cycles, so it
expires from ``AUDIT_TIMEOUT`` times 16 cycles after its last restart to 16
cycles later. While ``AUDIT_TIMEOUT`` is 0 a timer keeps its count, and a
restart still clears it. An expired timer waits for a free request credit,
and expired timers are served in turn by local remote number, so none is
served twice while another waits. Serving a timer raises an audit request
and counts a ``timeout`` event. Nothing is reclaimed on a timeout.

Latency: an audit that reaches the receive register at edge 0 has its first
bundle's ledger word written by edge 6 and its fourth by edge 9, in every
slice, when its slice's audit queue is empty (``FIGURE audit_latency_cycles``).
The slice's ``mismatch`` and ``stale`` events for an audit pulse in the cycle
after the edge that writes its last ledger word (for a stale audit, the edge
that would have written its first). The top registers slice events once
before they reach IRQ_STATUS, so IRQ_STATUS takes the event two edges later
and ``irq`` follows at the edge after that. For a four-bundle audit with a
credit mismatch ``irq`` therefore rises at edge 12 when bit 3 is enabled, and
the audit latency is that edge minus 3.

Grants
------

Flows are numbered ``{port[5:0], index[3:0]}``. Each egress port owns 16 flows.

- A flow is active when it is enabled, its remote is below 4R, and its
  backlog is above zero.
- A port is eligible when ``SCHED_CONTROL.enable`` is set, its
  ``tm_port_ready`` bit is high, its shaper holds a token, and it has an active
  flow whose remote has a free window entry or an open bundle of the flow's
  class with fewer than 16 records and fewer than 4 flows.
- One eligible port is granted a credit each cycle, round robin over ports.
  A port serves one flow for up to ``quantum`` credits (0 counts as 1) or
  until its backlog is 0, then moves to its next active flow by index, round
  robin. A flow whose remote has neither room nor a free window entry is
  passed over and keeps its backlog, so one remote that stops answering holds
  up no other remote.
- A grant takes one credit from the flow's backlog and one token from the
  port. A grant that finds no room in its bundle is given back to the flow's
  backlog and not sent. Credits are never created or lost: at any time, the
  credits requested (after backlog saturation) equal the backlog plus the new
  records sent and the credits in bundles not yet sent.
- Backlog saturates at 4095. Credits beyond it, from a request or from a
  given-back grant, are dropped and counted (``request_overflow``, one event
  for each request or given-back grant cut).
- A grant reflects ``tm_port_ready``, tokens and register writes with a delay
  of at most 4 cycles. With every port ready and enough backlog and window,
  the grant rate is one a cycle (``FIGURE grants_per_kcycle``).
- Reissued bundles are closed ahead of bundles of new grants. Bundle frames
  leave in the order their bundles close, so sequences stay in transmit order.
  An audit request frame leaves after the frames already in the transmitter
  (at most five beats), ahead of the bundle frames waiting in the frame
  buffer, and at most four request frames in a row pass one bundle frame.

Shapers
~~~~~~~

Each port has a token bucket of ``bucket`` tokens (0 counts as 1), full after
reset. Each cycle ``rate`` is added to a 16-bit fraction, and each carry adds
a token up to ``bucket``. A refill in the cycle of a grant replaces the token
that the grant takes. Rate 0 turns the shaper off (the port always holds
a token), and the fraction is zero after reset and while the shaper is off. A
write that turns the shaper on starts it with a full bucket. A write to the
shaper register clips the tokens to the new bucket.
Over any T cycles a shaped port gets at most ``bucket + ceil(rate * T /
65536)`` grants.

Ledger
------

Each slice holds a ledger word for each (local remote, class). A word holds
``outstanding`` (16 bits, saturating at 0 and 65535, sets ``saturated``),
``granted`` (24 bits, wrapping) and ``reclaimed`` (16 bits, wrapping), all zero
after initialisation. A bundle's count is added to ``outstanding`` and
``granted`` when the bundle closes, and taken from ``outstanding`` when it is
audited. The words are protected by SEC-DED: a single-bit error is corrected,
written back corrected with the update and counted (``ecc_corrected``); a
double-bit error is counted (``ecc_uncorrectable``, IRQ_STATUS bit 4) and the
update is made on the data as read. A register read shows the word as
decoded, with a single error corrected, and counts no ECC event. While
``ECC_INVERT`` is not zero, every ledger write has those check bits inverted.

Requests that can meet
----------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - a request and a grant on one flow in one cycle
     - both apply: backlog + credits - 1 (then saturation)
   * - a request for the flow a port is serving
     - added to the served backlog; never lost
   * - a bundle's increment and an audit's decrement on one ledger word
     - both apply and the word ends as if the increment came first; a
       bundle's decrement never comes before its own increment
   * - two audits for one remote
     - taken in arrival order; the second is judged on the state the first
       left (same sequence: a duplicate)
   * - audits for different slices in consecutive cycles
     - independent
   * - an AXI4-Lite write to the flow table while the scheduler runs
     - ``enable``, ``remote``, ``class`` and ``quantum`` change for grants
       picked from the fourth cycle after the write reaches the scheduler;
       the backlog is kept, including for the flow being served. A write to
       the flow that a port is serving ends its turn.
   * - a write to a shaper while its port is granted
     - tokens are clipped to the new bucket; the grant in that cycle stands
   * - a REMOTE_STATE read while an audit of that remote is reconciled
     - [15:0] may already show the audit's sequence, and the bundles that
       it covers are then counted in [31:24] only, until the walk reaches
       each of them
   * - a ledger read while the word is updated
     - returns the word as held at some cycle between the read's start and its
       response; the order is free
   * - a reissue and a new grant for one remote
     - the reissue is closed first

Registers
---------

AXI4-Lite accesses are 32 bits (``wstrb`` all ones). Any other strobe gives
``SLVERR`` and no write, at any address, mapped or not. A write to a
read-only register or field is ignored and answered ``OKAY``. An unmapped
address gives ``DECERR`` and read data 0.
One access is handled at a time, a write and a read in the order their
address and data are complete, a read first when both are.

.. list-table:: Top registers
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x46435301
   * - 0x0004
     - PARAMS
     - RO
     - [7:0] R, [15:8] slices (4), [23:16] ports (64)
   * - 0x0008
     - IRQ_STATUS
     - W1C
     - [0] crc_error, [1] format_error, [2] stale, [3] mismatch,
       [4] ecc_uncorrectable, [5] ecc_corrected, [6] sensor reading
   * - 0x000C
     - IRQ_ENABLE
     - RW
     - as IRQ_STATUS, reset 0
   * - 0x0010
     - SENSOR_CONTROL
     - RW
     - [0] enable, [1] select (0 temperature, 1 voltage), reset 0
   * - 0x0014
     - SENSOR_DATA
     - RO
     - [11:0] last code, [16] its select, [31] a code arrived since enable
       rose (0 while enable is 0, set by the next code)
   * - 0x0018
     - SCRATCH
     - RW
     - 32 bits, reset 0
   * - 0x0100 + 8i
     - COUNTER_LOW i
     - RO
     - low half of event counter i; the read latches the high half
   * - 0x0104 + 8i
     - COUNTER_HIGH i
     - RO
     - high half latched by the last read of any COUNTER_LOW

Event counters (64 bits, zero after ``rst_n``; slice events summed over the
four slices):

.. list-table::
   :header-rows: 1

   * - i
     - event
     - i
     - event
   * - 0
     - request (credit request accepted)
     - 9
     - reconciled (bundle audited as received)
   * - 1
     - grant (credit picked, grants given back included)
     - 10
     - reclaimed (bundle audited as lost)
   * - 2
     - bundle (closed, reissues included)
     - 11
     - mismatch
   * - 3
     - frame (bundle frame sent)
     - 12
     - stale
   * - 4
     - audit (audit message accepted)
     - 13
     - ecc_corrected
   * - 5
     - crc_error
     - 14
     - ecc_uncorrectable
   * - 6
     - format_error
     - 15
     - timeout (audit request raised)
   * - 7
     - reissue (reissued bundle closed)
     - 16
     - request_overflow (request or given-back grant cut at 4095)
   * - 8
     - audit_request (frame sent)
     - 17
     - grant_return (grant given back)

.. list-table:: Scheduler registers
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x1000
     - SCHED_CONTROL
     - RW
     - [0] enable, reset 1
   * - 0x1004
     - BUNDLE_AGE
     - RW
     - [7:0] cycles a bundle may stay open (0 counts as 1), reset 32
   * - 0x1100 + 4p
     - SHAPER p
     - RW
     - [15:0] rate, [23:16] bucket, reset 0
   * - 0x2000 + 4f
     - FLOW f
     - RW
     - [31] enable, [30:23] remote, [22:20] class, [19:12] quantum,
       [11:0] backlog (read only), reset 0

.. list-table:: Slice registers, base 0x4000 + 0x1000k for slice k
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - AUDIT_TIMEOUT
     - RW
     - [15:0] timeout in units of 16 cycles, 0 turns the timers off,
       reset 0x0100
   * - 0x004
     - ECC_INVERT
     - RW
     - [6:0] check bits to invert on every ledger write, reset 0
   * - 0x008
     - LEDGER_SELECT
     - RW
     - [5:0] local remote, [10:8] class; a write starts a read of that word.
       With a local remote of R or more, the word read is undefined.
   * - 0x00C
     - LEDGER_OUTSTANDING
     - RO
     - [15:0] outstanding, [16] saturated, [31] read complete
   * - 0x010
     - LEDGER_GRANTED
     - RO
     - [23:0] granted
   * - 0x014
     - LEDGER_RECLAIMED
     - RO
     - [15:0] reclaimed
   * - 0x018
     - REMOTE_SELECT
     - RW
     - [5:0] local remote. With a local remote of R or more, REMOTE_STATE
       is undefined.
   * - 0x01C
     - REMOTE_STATE
     - RO
     - [15:0] last audited sequence, [18:16] bundles in flight, [31:24]
       window entries held

REMOTE_STATE shows the remote chosen by REMOTE_SELECT as its slice sees it.
The bundles in flight are those whose sequence the slice has given out and
that no audit has covered yet. The window entries held are those bundles, the
bundles of an audit of the remote that are still being reconciled, and the
lost bundles whose reissue request is not yet answered by a kind 1 notice.
Once no notice, release or reissue request is on its way between the
scheduler and the slice, the entries held are the scheduler's window count
for the remote less its open bundles. A remote with nothing outstanding
reads 0 in both fields.

A register access reaches its partition within 3 ``clk`` cycles of the
``clk_axil`` edge that completes it, and its response returns within 12
cycles after that. A flow-table access waits up to 64 cycles more for a free
bank slot. A write that completes together with a read counts from the edge
at which the read's response is taken.

Sensor
------

``SENSOR_CONTROL.enable`` drives the sensor's ``enable`` and ``select`` on
``clk_sensor`` (``clk`` divided by 16). The sensor returns a 12-bit code with
``valid``. Each code is captured on ``clk_sensor``, moved to ``clk``, shown
in SENSOR_DATA and sets IRQ_STATUS bit 6. Its model returns a code every 8
``clk_sensor`` cycles while enabled: 0x3E7 for temperature and 0xA5C for
voltage.

Partition boundaries
--------------------

Every partition port is registered inside its partition. The top joins them
through the router, which is decode and buffers only: a slice's valid is the
scheduler's valid and-ed with ``remote[1:0] == k``, its ``*_local`` is
``remote[7:2]``, and a slice's outputs reach the scheduler on the slice's own
lane of each ``slice_*`` vector. Widths below are per lane.

.. list-table:: Scheduler to slices
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``bundle_valid``, ``bundle_kind``
     - 1, 2
     - notice: kind 0 new bundle, 1 reissued bundle, 2 audit request taken
   * - ``bundle_remote`` (slice: ``bundle_local``)
     - 8 (6)
     - remote
   * - ``bundle_class``, ``bundle_count``
     - 3, 5
     - traffic class, records (kinds 0 and 1)
   * - ``bundle_pairs``
     - 60
     - up to four ``{flow[9:0], count[4:0]}`` pairs, pair 0 in [59:45], unused
       pairs zero
   * - ``sent_valid``, ``sent_remote`` (``sent_local``)
     - 1, 8 (6)
     - last beat of a bundle frame of that remote accepted on ``mac_tx``
   * - ``audit_valid``, ``audit_remote`` (``audit_local``)
     - 1, 8 (6)
     - audit word, as received
   * - ``audit_sequence``, ``audit_map``, ``audit_credits``
     - 16, 4, 16
     -

.. list-table:: Slice to scheduler (lane k of each vector)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``slice_sequence_valid``, ``slice_sequence``
     - 1, 16
     - sequence of a kind 0 or 1 notice, on the slice's ports in the second
       cycle after the notice was on them
   * - ``slice_release_valid``, ``slice_release_local``
     - 1, 6
     - one window entry of that remote released
   * - ``slice_reissue_valid``, ``slice_reissue_local``, ``slice_reissue_class``,
       ``slice_reissue_pairs``
     - 1, 6, 3, 60
     - reissue a lost bundle; pulses, at most 2 not yet answered by a kind 1
       notice
   * - ``slice_request_valid``, ``slice_request_local``, ``slice_request_sequence``
     - 1, 6, 16
     - send an audit request; pulses, at most 2 not yet answered by a kind 2
       notice
   * - ``slice_audit_credit``
     - 1
     - one audit queue entry freed; the scheduler starts with none after reset
       and the slice returns 8 once it is initialised
   * - ``slice_hold``
     - 1
     - while high, at most two more kind 0 or 1 notices arrive (in its first
       two cycles)

Both partitions also have ``clk``, ``rst_n``, the register bus and scan ports.
The register bus (``reg_valid``, ``reg_write``, ``reg_address[13:0]`` (byte
offset from the partition's base, 0x1000 for the scheduler),
``reg_wdata[31:0]`` in; ``reg_done``, ``reg_rdata[31:0]`` out) carries one
access at a time: ``reg_valid`` is a one-cycle pulse and ``reg_done`` a
one-cycle pulse with the read data. Event outputs are one-cycle pulses
(``event_*``).
