Tsavorite-FCS design review record
==================================

The plan was reviewed twice by reviewers who had no part in it and had only the
requirements and the plan. Each finding below was shown with a concrete failing
case, and the plan was changed as stated unless the row is open. Rows R1 to R9
come from the first review and S1 to S6 from the second, made on the fixed
plan. Rows M1 to M3 are faults that the Murphi models found in the first
reading of the fixed plan, and B1 was found while deriving the flow bank budget
for the specification. C1 is a later change of the architecture, with the
hazard that it brings, and F1 a fault found by a testbench run. The last column names the testbench run, the model or
the flow run that covers each row. A reference model entry is a scenario of the
Python reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Two remotes of one slice in all eight classes give 16 (remote, class)
       pairs over eight open slots, so a one-record bundle closes every cycle
       in one slice. With a log write, a log read and two ledger updates on
       single-port memories for each bundle, the slice settled at 500 grants
       per kcycle, and a late increment could land after its own decrement.
     - high
     - Slices by ``remote[1:0]``; class and count of each bundle in flight in
       flops, so reconcile reads no log word; two ledger update lanes.
     - ``one_slice``; reference model R1, R1-one-record
   * - R2
     - A register on ``axil_clken`` made ``clk_axil`` rise one core cycle after
       the master's clock. The write handshake was missed, and the real input
       margin was 174 ps while timing reported 1,198 ps.
     - high
     - ``axil_clken`` drives the gate enable directly, with no register or
       reset.
     - ``axil``
   * - R3
     - The slice reported a full window four cycles late, so another class of
       the same remote got sequence s+4 while bundle s was unaudited and its
       log word was overwritten. A held-open full bundle also stalled the
       pick.
     - high
     - The builder counts each remote's bundles in flight and closes only with
       a free entry; a port whose head remote has no room is not eligible.
     - ``window``; reference model R3
   * - R4
     - A transmit stall longer than the audit timer, or an audit dropped after
       the last bundle arrived, made the timer reissue credits the remote held
       or would still receive, once per expiry.
     - high
     - The timer starts at the bundle's last beat on ``mac_tx``, and on expiry
       only asks for an audit; credits are reissued only when an audit shows
       them lost.
     - ``loss``; bundle protocol model; reference model R4
   * - R5
     - A request for the head flow updated the RAM copy, and the flop copy's
       write-back overwrote it, since the banks have no write mask. The
       request was lost.
     - high
     - A request for a port's loaded head goes to the flops only.
     - ``flows``; reference model R5
   * - R6
     - Banked by ``flow[1:0]``, flows 0, 4, 8 and 12 of every port shared
       bank 0, and one-credit quanta needed two accesses a cycle there. Spread
       evenly, one-credit quanta and requests still need four accesses a
       cycle over four banks.
     - medium
     - Banks by ``port[1:0]``, loaded-flow requests in flops, and the bank
       budget written into the specification.
     - ``flows``; reference model R6
   * - R7
     - A two-stage pick chose port 5 again in the cycle after granting it, from
       state not yet updated, so a port with one token got two grants.
     - high
     - Pick and pointer update in one cycle, eligibility pipelined, and last
       cycle's winner masked when its grant used its last token, quantum or
       backlog.
     - ``shaper``; reference model R7
   * - R8
     - The latency table held for a one-bundle audit only. A four-bundle audit
       wrote its fourth word at edge 12, against a limit of 10.
     - high
     - The top router register and the separate parse stage were removed, and
       the in-flight flops replace the log read; the fourth word is written at
       edge 9.
     - ``workload`` (``FIGURE audit_latency_cycles``)
   * - R9
     - Point feeds 50 um apart gave about 2.5% drop over a slice, over the
       top's 2% share, and left the sensor up to 35 um from a feed.
     - medium
     - Each feed is a pad's width of source points on the M9 straps, and the
       VDD and VSS lattices are offset so that a feed of each lands over the
       sensor.
     - first power-grid run
   * - S1
     - One remote that stops answering fills its window. Every port whose head
       flow goes to it becomes ineligible, and with such a flow on each port
       all 64 ports stop.
     - high
     - A head flow whose remote has no room is passed over with its backlog
       kept, and the port serves its next active flow.
     - ``stress``; reference model S1
   * - S2
     - The last bundles sent to a remote are lost. Its audits never show the
       gap, so the credits are never reissued, or a timer-driven reissue sends
       credits twice.
     - high
     - An audit request carries the last sequence transmitted, and the remote
       advances to it before answering, so the lost bundles show as gaps.
     - ``loss``; bundle protocol model; reference model S2
   * - S3
     - An audit that covers several bundles with a credit total short by one
       bundle's count cannot show which bundle was lost.
     - high
     - Every audit carries a received map of the last four sequences; the
       slice reclaims by the map and keeps the credit count as a check only.
     - ``loss``; reference model S3
   * - S4
     - A lost bundle of 16 records over several flows cannot be reissued,
       because the log word and the reissue request have no room for its
       flows.
     - high
     - A bundle closes before a fifth flow joins it; log words, notices and
       reissue requests carry four ``{flow, count}`` pairs and the class.
     - ``stress``; reference model S4
   * - S5
     - When the audit lane holds one bank every cycle, send-side increments for
       that bank never drain and the pending buffer overflows.
     - high
     - No pending buffer: each in-flight entry carries an increment-pending
       flag, the drain lane takes flagged increments to free banks, and a
       flagged bundle's reconcile cancels both.
     - ``stress``; ledger pipeline model; reference model S5
   * - S6
     - Two ports are granted in consecutive cycles for a remote with one
       window entry left, both on stale eligibility, and the second grant has
       nowhere to go.
     - medium
     - A window entry is claimed when a bundle opens, and a grant that finds
       no room is given back to its flow's backlog (``grant_return``).
     - ``stress``; reference model S6
   * - M1
     - Bundles 1 and 2 of a remote are lost while the slice's other reissue
       credit is taken. The walk passes bundle 2 by, bundle 1's reissue is
       received and releases an entry, and a new bundle gets sequence 4 and
       overwrites bundle 2's log word before its reissue is built.
     - high
     - A lost bundle holds the audit walk until a reissue credit is free.
     - ``loss``; bundle protocol model; reference model M1
   * - M2
     - With the ledger bypass at the update stage only, an update two cycles
       behind another on the same word reads the bank before that write and
       updates after it has left the update register, and loses it.
     - high
     - Every pipeline register loaded at an edge takes the word written at
       that edge when the addresses match, in both lanes.
     - ``stress``; ledger pipeline model
   * - M3
     - A cancel that makes no ledger write leaves ``granted`` (and for a lost
       bundle ``reclaimed``) short by the bundle's count.
     - medium
     - The cancelling step writes the word with ``outstanding`` unchanged.
     - ``stress``; ledger pipeline model
   * - B1
     - One-credit requests for unloaded flows of one bank, one a cycle, need a
       read and a write a cycle in one single-port bank. The bank's request
       queue fills, and the interface note gives no back-pressure for
       requests.
     - medium
     - ``mac_rx_tready`` is low while the request queue of the bank of the
       request in the receive register is full.
     - ``flows`` keeps such streams below one request every two cycles a
       bank, so no run drives the back-pressure yet
   * - C1
     - A later change removed the prefetched flow word of each port to bring
       the scheduler's size down. Without it a port whose head turn ends has
       no loaded flow until its bank has written the head back and read the
       next active flow, and a port with one active flow would lose a cycle
       at each quantum.
     - medium
     - A port is not eligible without a loaded head, so a bank conflict
       delays one port and not the grant rate. A port whose head is its only
       active flow keeps it loaded and renews the quantum in the cycle of its
       last grant.
     - ``workload``, ``one_slice``, ``flows`` and ``shaper`` at 1000 grants
       per kcycle; the one-credit case of ``flows``
   * - F1
     - The close queue stopped the pick when its fill plus the push of the
       cycle reached three, without the pop of the same cycle. An audit
       request that took the notice slot between two closes then stalled the
       pick for a cycle with two bundles held, and one grant was lost.
     - medium
     - The stall compares the next fill, pop included, with three.
     - ``window`` at 1000 grants per kcycle with the slices reset one edge
       apart from the scheduler
