package fcs_tb_pkg;
  import fcs_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_PARAMS = 16'h0004;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] REG_SENSOR_CONTROL = 16'h0010;
  localparam logic [15:0] REG_SENSOR_DATA = 16'h0014;
  localparam logic [15:0] REG_SCRATCH = 16'h0018;
  localparam logic [15:0] REG_SCHED_CONTROL = 16'h1000;
  localparam logic [15:0] REG_BUNDLE_AGE = 16'h1004;

  localparam logic [15:0] SLICE_AUDIT_TIMEOUT = 16'h000;
  localparam logic [15:0] SLICE_ECC_INVERT = 16'h004;
  localparam logic [15:0] SLICE_LEDGER_SELECT = 16'h008;
  localparam logic [15:0] SLICE_LEDGER_OUTSTANDING = 16'h00C;
  localparam logic [15:0] SLICE_LEDGER_GRANTED = 16'h010;
  localparam logic [15:0] SLICE_LEDGER_RECLAIMED = 16'h014;
  localparam logic [15:0] SLICE_REMOTE_SELECT = 16'h018;
  localparam logic [15:0] SLICE_REMOTE_STATE = 16'h01C;

  localparam logic [31:0] ID_VALUE = 32'h4643_5301;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  function automatic logic [15:0] counter_low(int index);
    return 16'h0100 + 16'(8 * index);
  endfunction

  function automatic logic [15:0] counter_high(int index);
    return 16'h0104 + 16'(8 * index);
  endfunction

  function automatic logic [15:0] shaper_register(int port);
    return 16'h1100 + 16'(4 * port);
  endfunction

  function automatic logic [15:0] flow_register(int flow);
    return 16'h2000 + 16'(4 * flow);
  endfunction

  function automatic logic [15:0] slice_register(int slice, logic [15:0] offset);
    return 16'h4000 + 16'(slice * 16'h1000) + offset;
  endfunction

  // EVENT COUNTERS AND IRQ BITS
  localparam int EV_REQUEST = 0;
  localparam int EV_GRANT = 1;
  localparam int EV_BUNDLE = 2;
  localparam int EV_FRAME = 3;
  localparam int EV_AUDIT = 4;
  localparam int EV_CRC_ERROR = 5;
  localparam int EV_FORMAT_ERROR = 6;
  localparam int EV_REISSUE = 7;
  localparam int EV_AUDIT_REQUEST = 8;
  localparam int EV_RECONCILED = 9;
  localparam int EV_RECLAIMED = 10;
  localparam int EV_MISMATCH = 11;
  localparam int EV_STALE = 12;
  localparam int EV_ECC_CORRECTED = 13;
  localparam int EV_ECC_UNCORRECTABLE = 14;
  localparam int EV_TIMEOUT = 15;
  localparam int EV_REQUEST_OVERFLOW = 16;
  localparam int EV_GRANT_RETURN = 17;

  localparam int IRQ_CRC_ERROR = 0;
  localparam int IRQ_FORMAT_ERROR = 1;
  localparam int IRQ_STALE = 2;
  localparam int IRQ_MISMATCH = 3;
  localparam int IRQ_ECC_UNCORRECTABLE = 4;
  localparam int IRQ_ECC_CORRECTED = 5;
  localparam int IRQ_SENSOR = 6;

  localparam int BACKLOG_MAX = 4095;
  // Edges after the first that samples rst_n low until each port is quiet
  localparam int STREAM_RESET_EDGES = 1;   // mac_rx_tready and mac_tx_tvalid
  localparam int AXIL_RESET_EDGES = 2;     // AXI4-Lite ready outputs, at the first clk_axil edge
  localparam int IRQ_RESET_EDGES = 3;      // irq, behind the reset registers and its own
  localparam int TIMER_SLACK = 80;         // timer unit, request path and transmit queue ahead of an audit request

  // The timer checks count from the slice's restart register, whose edges are read from the RTL. A bundle's
  // last beat taken on mac_tx sets it 2 edges later, behind the transmitter's sent register and the slice's
  // intake register. An audit taken on mac_rx sets it 4 edges later when the slice's audit queue is empty,
  // and later otherwise. A request sets it at the edge that raises the request, and its frame is taken on
  // mac_tx no sooner than 8 edges after that.
  localparam int TRANSMIT_RESTART_EDGES = 2;
  localparam int AUDIT_RESTART_EDGES = 4;
  localparam int REQUEST_FRAME_EDGES = 8;

  // RUN STATE
  longint unsigned cycle;
  int failures;
  bit checks_on;                           // set once both resets have acted

  function automatic void fail(string text);
    failures++;
    if (failures <= 25) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  // CRC-32 AS ZLIB, BYTE 0 IN BITS [383:376]
  function automatic logic [31:0] crc32(logic [383:0] bytes, int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {24'd0, bytes[383 - 8 * i -: 8]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [127:0] with_crc(logic [127:0] beat);
    logic [127:0] sealed;
    sealed = beat;
    sealed[31:0] = crc32({beat, 256'd0}, 12);
    return sealed;
  endfunction

  function automatic logic [127:0] request_beat(int flow, int credits);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = TYPE_REQUEST;
    beat[113:104] = flow[9:0];
    beat[91:80] = credits[11:0];
    return with_crc(beat);
  endfunction

  function automatic logic [127:0] audit_beat(int remote, int sequence_number, int map, int credits);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = TYPE_AUDIT;
    beat[119:112] = remote[7:0];
    beat[111:96] = sequence_number[15:0];
    beat[95:92] = map[3:0];
    beat[79:64] = credits[15:0];
    return with_crc(beat);
  endfunction

  function automatic int wrap16(int value);
    return value & 16'hFFFF;
  endfunction

  // PSEUDO-RANDOM NUMBERS
  // Stimulus comes from this generator, not $urandom, so that a run repeats exactly on netlists.
  class Rng;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // REGISTER ACCESSES
  class AxilJob;
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe = 4'hF;
    int address_delay;
    int data_delay;
    int response_limit = 20;
    logic [1:0] response;
    bit ok;
    bit done;
    longint accepted;
  endclass

  // RECEIVE MESSAGES
  typedef enum int {
    MESSAGE_REQUEST,
    MESSAGE_AUDIT,
    MESSAGE_BAD
  } message_kind_e;

  class RxMessage;
    message_kind_e kind;
    logic [127:0] data;
    logic [15:0] keep = 16'hFFFF;
    logic last = 1'b1;
    logic user = 1'b0;
    int flow;
    int credits;
    int remote;
    int sequence_number;
    int map;
    int error_event;                       // counter index of a bad beat
    bit from_device;                       // built by a remote model
    longint not_before;                    // earliest cycle on the wire
    longint accepted = -1;
  endclass

  // BUNDLES
  class Bundle;
    int remote;
    int traffic_class;
    int sequence_number;
    int count;
    int kind;
    int flows[$];
    bit received;

    function int records_of(int flow);
      int total = 0;
      foreach (flows[i]) begin
        if (flows[i] == flow) begin
          total++;
        end
      end
      return total;
    endfunction

    function int distinct_flows();
      int seen[int];
      foreach (flows[i]) begin
        seen[flows[i]] = 1;
      end
      return seen.num();
    endfunction

    function bit same_pairs(Bundle other);
      if (other.traffic_class != traffic_class || other.count != count) begin
        return 0;
      end
      foreach (flows[i]) begin
        if (records_of(flows[i]) != other.records_of(flows[i])) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function string describe();
      string text;
      text = $sformatf("remote %0d class %0d seq %0d kind %0d count %0d flows", remote, traffic_class, sequence_number, kind, count);
      foreach (flows[i]) begin
        text = {text, $sformatf(" %0d", flows[i])};
      end
      return text;
    endfunction
  endclass

  // REMOTE DEVICE AND ITS EXPECTED STATE IN THE DESIGN
  class Remote;
    int id;

    // far end
    int received_sequence;                 // S
    int received_map;                      // bit j set when S-j was received
    int received_credits;                  // C
    int audit_batch = 2;                   // audit at once when this many bundles wait
    int audit_delay_min = 16;
    int audit_delay_max = 40;
    bit withhold;                          // dead remote: no audit, requests ignored
    bit silent;                            // audits only in answer to an audit request
    bit answering;
    int drop_sequences[$];
    int corrupt_audits;
    int credit_error;
    longint audit_due = -1;
    int waiting;
    int delivered[int];                    // flow to records accepted
    bit log_records;
    int records[$];                        // new records in transmit order, while log_records is set

    // design side
    int last_sent;                         // last sequence transmitted
    int audited;                           // A
    int audit_total;                       // T
    Bundle in_flight[$];
    Bundle lost[$];
    int sent_new[int];                     // flow to new records transmitted
    longint timer_event;                   // soonest edge of the last timer restart in the slice
    longint restart_before[int];           // sequence to the timer_event before its bundle left
    longint restart_before_audit;          // timer_event before the last case 1 audit
    longint audit_restart = -1;            // timer_event of the last case 1/2 audit
    longint restart_before_last_audit;     // timer_event before it
    longint sent_bundles;
    int audit_requests;

    function new(int number);
      id = number;
    endfunction

    // Tests queue drops through this method only. Verilator 5.046 turns a push_back on the queue
    // of remotes[r], with r a variable, into a push on a temporary that starts empty and is then
    // copied over the queue, so a loop over remotes gave each one the drops of those before it.
    function void drop_ahead(int ahead);
      drop_sequences.push_back(wrap16(last_sent + ahead));
    endfunction

    function void note_send(int sequence_number);
      restart_before[sequence_number] = timer_event;
    endfunction

    function void log_record(int flow);
      records.push_back(flow);
    endfunction
  endclass

  // FLOWS AS THE BENCH HAS CONFIGURED THEM
  class Flow;
    int id;
    bit enable;
    int remote;
    int traffic_class;
    int quantum;
    bit allowed[int];                      // remote * 8 + class held since the last quiet point
    int requested;                         // after saturation
    int new_records;
    int queued;
    bit used;
    bit exact;                             // no grant can be in progress: saturation is modelled
    bit emptied;                           // every credit requested is granted by the next quiet point
    bit generating;
    int target;
    int low_water;
    int request_size;                      // 0: top up to target

    function new(int number);
      id = number;
    endfunction
  endclass

  // SCOREBOARD
  class Scoreboard;
    Rng rng;
    Remote remotes[REMOTES];
    Flow flows[FLOWS];
    longint expected[EVENTS];
    longint new_records_total;
    int outstanding[REMOTES * CLASSES];
    int granted[REMOTES * CLASSES];
    int reclaimed[REMOTES * CLASSES];
    bit pair_used[int];
    int irq_possible;                      // IRQ_STATUS bits that bench traffic may have set
    longint irq_cause[7];                  // cycle of the latest cause of each bit
    int irq_enable_possible;

    RxMessage audits[$];
    RxMessage others[$];
    RxMessage last_request;
    bit link_up;
    bit rx_busy;
    longint last_tx_beat;
    longint last_rx_beat;
    int scheduled[int];                    // remotes with an audit due
    int watched[int];                      // remotes whose audit requests are timed from above too
    int generated[$];
    int generate_next;
    int total_in_flight;
    int total_lost;
    int audit_timeout[SLICES];
    int bundle_age = 32;
    longint frames_seen;
    longint requests_seen;
    longint reissues_seen;
    int record_log_remote = -1;
    int record_log[$];                     // new records of one remote in transmit order

    function new(logic [63:0] seed);
      rng = new(seed);
      reset_core();
    endfunction

    // Everything behind rst_n starts again, and so do the remote links.
    function void reset_core();
      foreach (remotes[r]) begin
        remotes[r] = new(r);
      end
      foreach (flows[f]) begin
        flows[f] = new(f);
      end
      foreach (expected[i]) begin
        expected[i] = 0;
      end
      foreach (outstanding[i]) begin
        outstanding[i] = 0;
        granted[i] = 0;
        reclaimed[i] = 0;
      end
      pair_used.delete();
      new_records_total = 0;
      irq_possible = 0;
      irq_enable_possible = 0;
      audits.delete();
      others.delete();
      scheduled.delete();
      watched.delete();
      generated.delete();
      generate_next = 0;
      total_in_flight = 0;
      total_lost = 0;
      foreach (audit_timeout[k]) begin
        audit_timeout[k] = 16'h0100;
      end
      bundle_age = 32;
    endfunction

    function void expect_event(int index);
      expected[index]++;
      case (index)
        EV_CRC_ERROR: raise(IRQ_CRC_ERROR);
        EV_FORMAT_ERROR: raise(IRQ_FORMAT_ERROR);
        EV_STALE: raise(IRQ_STALE);
        EV_MISMATCH: raise(IRQ_MISMATCH);
        EV_ECC_UNCORRECTABLE: raise(IRQ_ECC_UNCORRECTABLE);
        EV_ECC_CORRECTED: raise(IRQ_ECC_CORRECTED);
        default: ;
      endcase
    endfunction

    function void raise(int bit_index);
      irq_possible |= 1 << bit_index;
      irq_cause[bit_index] = cycle;
    endfunction

    // FLOW TABLE
    function void configure_flow(int f, bit enable, int remote, int traffic_class, int quantum);
      Flow flow = flows[f];
      flow.enable = enable;
      flow.remote = remote;
      flow.traffic_class = traffic_class;
      flow.quantum = quantum;
      flow.used = 1;
      flow.allowed[remote * CLASSES + traffic_class] = 1;
      pair_used[remote * CLASSES + traffic_class] = 1;
    endfunction

    // Old remote and class values stay acceptable on records until the next quiet point.
    function void end_epoch();
      foreach (flows[f]) begin
        if (flows[f].used) begin
          flows[f].allowed.delete();
          flows[f].allowed[flows[f].remote * CLASSES + flows[f].traffic_class] = 1;
        end
      end
    endfunction

    // RECEIVE QUEUES
    function void push_request(int f, int credits, longint not_before = 0);
      RxMessage message = new;
      message.kind = MESSAGE_REQUEST;
      message.flow = f;
      message.credits = credits;
      message.data = request_beat(f, credits);
      message.not_before = not_before;
      flows[f].queued += credits;
      flows[f].used = 1;
      others.push_back(message);
      last_request = message;
    endfunction

    // A bad beat may also queue among the audits, to follow one that waits for its slice's credit.
    function void push_bad(logic [127:0] data, logic [15:0] keep, logic last, logic user, int error_event, bit among_audits = 0);
      RxMessage message = new;
      message.kind = MESSAGE_BAD;
      message.data = data;
      message.keep = keep;
      message.last = last;
      message.user = user;
      message.error_event = error_event;
      if (among_audits) begin
        audits.push_back(message);
      end else begin
        others.push_back(message);
      end
    endfunction

    function RxMessage push_audit(int remote, int sequence_number, int map, int credits, longint not_before = 0);
      RxMessage message = new;
      message.kind = MESSAGE_AUDIT;
      message.remote = remote;
      message.sequence_number = wrap16(sequence_number);
      message.map = map & 4'hF;
      message.credits = wrap16(credits);
      message.data = audit_beat(remote, sequence_number, map, credits);
      message.not_before = not_before;
      audits.push_back(message);
      return message;
    endfunction

    function RxMessage next_message();
      RxMessage message;
      if (audits.size() != 0 && audits[0].not_before <= longint'(cycle)) begin
        message = audits.pop_front();
      end else if (others.size() != 0 && others[0].not_before <= longint'(cycle)) begin
        message = others.pop_front();
      end
      return message;
    endfunction

    // ACCEPTED ON MAC_RX
    function void accepted(RxMessage message);
      message.accepted = cycle;
      last_rx_beat = cycle;
      case (message.kind)
        MESSAGE_REQUEST: accept_request(message);
        MESSAGE_AUDIT: judge_audit(message);
        default: expect_event(message.error_event);
      endcase
    endfunction

    function void accept_request(RxMessage message);
      Flow flow = flows[message.flow];
      int backlog;
      expect_event(EV_REQUEST);
      requests_seen++;
      flow.queued -= message.credits;
      backlog = flow.requested - flow.new_records;
      if (backlog + message.credits <= BACKLOG_MAX) begin
        flow.requested += message.credits;
      end else if (flow.exact) begin
        expect_event(EV_REQUEST_OVERFLOW);
        flow.requested += BACKLOG_MAX - backlog;
      end else begin
        fail($sformatf("bench: a request for flow %0d may saturate a backlog that is not known exactly", flow.id));
      end
    endfunction

    // The design's audit handling, applied at the edge that accepts the audit.
    function void judge_audit(RxMessage message);
      Remote remote = remotes[message.remote];
      int distance = wrap16(message.sequence_number - remote.audited);
      int found = 0;
      expect_event(EV_AUDIT);
      if (distance >= 1 && distance <= remote.in_flight.size()) begin
        for (int k = 1; k <= distance; k++) begin
          Bundle bundle = remote.in_flight.pop_front();
          int pair = bundle.remote * CLASSES + bundle.traffic_class;
          bit shown = message.map[distance - k];
          total_in_flight--;
          if (message.from_device && shown != bundle.received) begin
            fail($sformatf("bench: remote %0d map disagrees with what it received", remote.id));
          end
          outstanding[pair] = (outstanding[pair] - bundle.count) & 16'hFFFF;
          if (shown) begin
            expect_event(EV_RECONCILED);
            found += bundle.count;
          end else begin
            expect_event(EV_RECLAIMED);
            reclaimed[pair] = (reclaimed[pair] + bundle.count) & 16'hFFFF;
            remote.lost.push_back(bundle);
            total_lost++;
          end
        end
        remote.audited = message.sequence_number;
        if (message.credits != wrap16(remote.audit_total + found)) begin
          expect_event(EV_MISMATCH);
        end
        remote.audit_total = message.credits;
        remote.restart_before_audit = remote.timer_event;
        remote.restart_before_last_audit = remote.timer_event;
        remote.timer_event = cycle + AUDIT_RESTART_EDGES;
        remote.audit_restart = remote.timer_event;
      end else if (distance == 0) begin
        if (message.credits != remote.audit_total) begin
          expect_event(EV_MISMATCH);
        end
        remote.audit_total = message.credits;
        remote.restart_before_last_audit = remote.timer_event;
        remote.timer_event = cycle + AUDIT_RESTART_EDGES;
        remote.audit_restart = remote.timer_event;
      end else begin
        expect_event(EV_STALE);
      end
    endfunction

    // TRANSMIT FRAMES
    function void frame(logic [383:0] bits, int beats);
      logic [127:0] first;
      int frame_type;
      int crc_bytes;
      logic [31:0] crc_sent;
      first = bits[383:256];
      frame_type = int'(first[127:124]);
      crc_bytes = beats * 16 - 4;
      crc_sent = bits[415 - beats * 128 -: 32];
      last_tx_beat = cycle;
      if (crc_sent != crc32(bits, crc_bytes)) begin
        fail($sformatf("transmit frame of type %0d: CRC 0x%08h, expected 0x%08h", frame_type, crc_sent, crc32(bits, crc_bytes)));
        return;
      end
      if (frame_type == int'(TYPE_BUNDLE)) begin
        bundle_frame(bits, beats);
      end else if (frame_type == int'(TYPE_AUDIT_REQUEST)) begin
        request_frame(first, beats);
      end else begin
        fail($sformatf("transmit frame of unknown type %0d", frame_type));
      end
    endfunction

    function void bundle_frame(logic [383:0] bits, int beats);
      logic [127:0] first;
      Bundle bundle = new;
      Remote remote;
      int pair;
      int padding_from;
      int padding_to;
      first = bits[383:256];
      bundle.remote = int'(first[119:112]);
      bundle.traffic_class = int'(first[110:108]);
      bundle.count = int'(first[100:96]);
      bundle.sequence_number = int'(first[95:80]);
      remote = remotes[bundle.remote];
      pair = bundle.remote * CLASSES + bundle.traffic_class;
      frames_seen++;

      // layout
      if (first[123:120] != 0 || first[111] != 0 || first[107:101] != 0) begin
        fail($sformatf("bundle for remote %0d: reserved header bits set (0x%032h)", bundle.remote, first));
      end
      if (bundle.count < 1 || bundle.count > MAX_RECORDS) begin
        fail($sformatf("bundle for remote %0d: count %0d", bundle.remote, bundle.count));
        return;
      end
      if (beats != (80 + 12 * bundle.count + 127) / 128) begin
        fail($sformatf("bundle for remote %0d with %0d records has %0d beats", bundle.remote, bundle.count, beats));
        return;
      end
      if (bundle.remote >= REMOTES) begin
        fail($sformatf("bundle for remote %0d, beyond the chassis", bundle.remote));
        return;
      end
      padding_from = 48 + 12 * bundle.count;
      padding_to = beats * 128 - 33;
      for (int b = padding_from; b <= padding_to; b++) begin
        if (bits[383 - b] != 1'b0) begin
          fail($sformatf("bundle for remote %0d: padding bit %0d set", bundle.remote, b));
          break;
        end
      end

      // records
      for (int i = 0; i < bundle.count; i++) begin
        logic [11:0] record;
        record = bits[335 - 12 * i -: 12];
        if (i == 0) begin
          bundle.kind = int'(record[11:10]);
        end else if (int'(record[11:10]) != bundle.kind) begin
          fail($sformatf("bundle %s mixes record kinds", bundle.describe()));
        end
        bundle.flows.push_back(int'(record[9:0]));
      end
      if (bundle.kind != int'(RECORD_NEW) && bundle.kind != int'(RECORD_REISSUE)) begin
        fail($sformatf("bundle %s: record kind %0d", bundle.describe(), bundle.kind));
        return;
      end
      if (bundle.distinct_flows() > MAX_PAIRS) begin
        fail($sformatf("bundle %s holds more than %0d flows", bundle.describe(), MAX_PAIRS));
      end

      // sequence and window
      if (bundle.sequence_number != wrap16(remote.last_sent + 1)) begin
        fail($sformatf("bundle %s: sequence after %0d", bundle.describe(), remote.last_sent));
      end
      remote.last_sent = bundle.sequence_number;
      if (bundle.kind == int'(RECORD_NEW)) begin
        foreach (bundle.flows[i]) begin
          Flow flow = flows[bundle.flows[i]];
          if (!flow.allowed.exists(pair)) begin
            fail($sformatf("bundle %s carries flow %0d, configured for remote %0d class %0d", bundle.describe(), flow.id, flow.remote, flow.traffic_class));
          end
          flow.new_records++;
          new_records_total++;
          if (bundle.remote == record_log_remote) begin
            record_log.push_back(flow.id);
          end
          if (remote.log_records) begin
            remote.log_record(flow.id);
          end
          if (flow.new_records > flow.requested) begin
            fail($sformatf("flow %0d has %0d records sent against %0d credits requested", flow.id, flow.new_records, flow.requested));
          end
          if (remote.sent_new.exists(flow.id)) begin
            remote.sent_new[flow.id]++;
          end else begin
            remote.sent_new[flow.id] = 1;
          end
        end
      end else begin
        int match = -1;
        foreach (remote.lost[i]) begin
          if (match < 0 && remote.lost[i].same_pairs(bundle)) begin
            match = i;
          end
        end
        if (match < 0) begin
          fail($sformatf("reissued bundle %s matches no bundle audited as lost", bundle.describe()));
        end else begin
          remote.lost.delete(match);
          total_lost--;
        end
        expect_event(EV_REISSUE);
        reissues_seen++;
      end
      if (remote.in_flight.size() + remote.lost.size() >= WINDOW) begin
        fail($sformatf("bundle %s exceeds the window: %0d in flight, %0d awaiting reissue, last audited %0d", bundle.describe(), remote.in_flight.size(), remote.lost.size(), remote.audited));
      end
      remote.in_flight.push_back(bundle);
      total_in_flight++;
      remote.note_send(bundle.sequence_number);
      remote.timer_event = cycle + TRANSMIT_RESTART_EDGES;
      remote.sent_bundles++;
      outstanding[pair] = (outstanding[pair] + bundle.count) & 16'hFFFF;
      granted[pair] = (granted[pair] + bundle.count) & 24'hFF_FFFF;
      pair_used[pair] = 1;
      expect_event(EV_BUNDLE);
      expect_event(EV_FRAME);
      deliver(remote, bundle);
    endfunction

    function void request_frame(logic [127:0] first, int beats);
      int remote_id = int'(first[119:112]);
      int sequence_number = int'(first[95:80]);
      Remote remote;
      int behind;
      longint restarted;
      longint raised;
      longint timeout;
      bit raised_early;
      if (beats != 1) begin
        fail($sformatf("audit request of %0d beats", beats));
        return;
      end
      if (first[123:120] != 0 || first[111:96] != 0 || first[79:32] != 0) begin
        fail($sformatf("audit request: reserved bits set (0x%032h)", first));
      end
      remote = remotes[remote_id];
      behind = wrap16(remote.last_sent - sequence_number);
      if (remote.sent_bundles == 0 || behind >= WINDOW) begin
        fail($sformatf("audit request for remote %0d with sequence %0d; last transmitted %0d", remote_id, sequence_number, remote.last_sent));
      end
      // The request was raised at the latest REQUEST_FRAME_EDGES before this edge, and no sooner than
      // AUDIT_TIMEOUT x 16 cycles after the timer's last restart before it. A request that names a sequence
      // behind the last one sent was raised before the later bundles left, and one that names the last audited
      // sequence before the audit that set it. A request raised before an audit's restart could register
      // names the same sequence as one raised after it, so the time decides. Each of these is timed from the
      // restart before the later event.
      raised = longint'(cycle) - REQUEST_FRAME_EDGES;
      raised_early = wrap16(sequence_number - remote.audited) == 0;
      restarted = remote.timer_event;
      if (behind != 0 && remote.restart_before.exists(wrap16(sequence_number + 1))) begin
        restarted = remote.restart_before[wrap16(sequence_number + 1)];
      end
      if (raised_early && remote.restart_before_audit < restarted) begin
        restarted = remote.restart_before_audit;
      end else if (restarted == remote.audit_restart && raised < restarted) begin
        raised_early = 1'b1;
        restarted = remote.restart_before_last_audit;
      end
      timeout = 16 * longint'(audit_timeout[remote_id % SLICES]);
      if (audit_timeout[remote_id % SLICES] == 0) begin
        fail($sformatf("audit request for remote %0d while AUDIT_TIMEOUT is 0", remote_id));
      end else if (raised < restarted + timeout) begin
        fail($sformatf("audit request for remote %0d with sequence %0d raised by edge %0d, %0d cycles after its timer restarted at edge %0d, AUDIT_TIMEOUT %0d x 16 cycles",
                       remote_id, sequence_number, raised, raised - restarted, restarted, audit_timeout[remote_id % SLICES]));
      end
      // The request restarted the timer when it was raised, no sooner than a timeout after the restart before.
      if (behind == 0 && !raised_early) begin
        remote.timer_event += timeout;
      end
      expect_event(EV_AUDIT_REQUEST);
      expect_event(EV_TIMEOUT);
      if (!remote.withhold) begin
        int gap = wrap16(sequence_number - remote.received_sequence);
        if (gap > 0 && gap < 32768) begin
          remote.received_map = (gap >= 4) ? 0 : ((remote.received_map << gap) & 4'hF);
          remote.received_sequence = sequence_number;
        end
        remote.answering = 1;
        schedule(remote, remote.audit_delay_min, 1);
      end
      remote.audit_requests++;
    endfunction

    // REMOTE DEVICE
    function void deliver(Remote remote, Bundle bundle);
      int gap;
      int drop_at[$];
      bundle.received = 0;
      drop_at = remote.drop_sequences.find_first_index(s) with (s == bundle.sequence_number);
      if (drop_at.size() != 0) begin
        remote.drop_sequences.delete(drop_at[0]);
        return;
      end
      gap = wrap16(bundle.sequence_number - remote.received_sequence);
      if (gap == 0 || gap >= 32768) begin
        return;
      end
      remote.received_map = (gap >= 4) ? 1 : (((remote.received_map << gap) | 1) & 4'hF);
      remote.received_sequence = bundle.sequence_number;
      remote.received_credits = wrap16(remote.received_credits + bundle.count);
      bundle.received = 1;
      foreach (bundle.flows[i]) begin
        int f = bundle.flows[i];
        if (remote.delivered.exists(f)) begin
          remote.delivered[f]++;
        end else begin
          remote.delivered[f] = 1;
        end
        if (!remote.sent_new.exists(f) || remote.delivered[f] > remote.sent_new[f]) begin
          fail($sformatf("remote %0d received more credits for flow %0d than were granted to it", remote.id, f));
        end
      end
      remote.waiting++;
      if (!remote.withhold) begin
        schedule(remote, rng.range(remote.audit_delay_min, remote.audit_delay_max), remote.waiting >= remote.audit_batch);
      end
    endfunction

    function void schedule(Remote remote, int delay, bit soon);
      longint due = longint'(cycle) + (soon ? remote.audit_delay_min : delay);
      if (remote.audit_due < 0 || due < remote.audit_due) begin
        remote.audit_due = due;
      end
      scheduled[remote.id] = 1;
    endfunction

    function RxMessage send_device_audit(Remote remote, longint not_before = 0);
      RxMessage message;
      int credits = remote.received_credits + remote.credit_error;
      remote.credit_error = 0;
      remote.waiting = 0;
      remote.audit_due = -1;
      remote.answering = 0;
      scheduled.delete(remote.id);
      if (remote.corrupt_audits > 0) begin
        logic [127:0] beat;
        remote.corrupt_audits--;
        beat = audit_beat(remote.id, remote.received_sequence, remote.received_map, credits);
        beat[0] = ~beat[0];
        message = new;
        message.kind = MESSAGE_BAD;
        message.data = beat;
        message.error_event = EV_CRC_ERROR;
        message.not_before = not_before;
        audits.push_back(message);
        return message;
      end
      remote.silent = 0;
      message = push_audit(remote.id, remote.received_sequence, remote.received_map, credits, not_before);
      message.from_device = 1;
      return message;
    endfunction

    // Lets a withheld remote answer again, with one audit.
    function void release_remote(int remote_id);
      Remote remote = remotes[remote_id];
      remote.withhold = 0;
      schedule(remote, remote.audit_delay_min, 1);
    endfunction

    // EVERY CYCLE
    function void tick();
      int due[$];
      int late[$];
      foreach (scheduled[r]) begin
        if (remotes[r].audit_due <= longint'(cycle)) begin
          due.push_back(r);
        end
      end
      foreach (due[i]) begin
        scheduled.delete(due[i]);
        if (remotes[due[i]].silent && !remotes[due[i]].answering) begin
          remotes[due[i]].audit_due = -1;
        end else if (!remotes[due[i]].withhold && remotes[due[i]].audit_due >= 0 && link_up) begin
          void'(send_device_audit(remotes[due[i]]));
        end
      end
      foreach (watched[r]) begin
        Remote remote = remotes[r];
        longint limit = remote.timer_event + 16 * longint'(audit_timeout[r % SLICES]) + TIMER_SLACK;
        if (remote.in_flight.size() != 0 && audit_timeout[r % SLICES] != 0 && longint'(cycle) > limit) begin
          fail($sformatf("no audit request for remote %0d within %0d cycles of its timer restart", r, limit - remote.timer_event));
          late.push_back(r);
        end
      end
      foreach (late[i]) begin
        watched.delete(late[i]);
      end
      if (link_up && others.size() < 2 && generated.size() != 0) begin
        top_up();
      end
    endfunction

    // REQUEST GENERATOR
    function void generate_for(int f, int target, int low_water, int request_size = 0);
      Flow flow = flows[f];
      if (!flow.generating) begin
        generated.push_back(f);
      end
      flow.generating = 1;
      flow.target = target;
      flow.low_water = low_water;
      flow.request_size = request_size;
      flow.used = 1;
    endfunction

    function void stop_flow(int f);
      int at[$];
      at = generated.find_first_index(g) with (g == f);
      if (at.size() != 0) begin
        generated.delete(at[0]);
      end
      flows[f].generating = 0;
      generate_next = 0;
    endfunction

    function void stop_generating();
      foreach (generated[i]) begin
        flows[generated[i]].generating = 0;
      end
      generated.delete();
      generate_next = 0;
    endfunction

    function void top_up();
      for (int tries = 0; tries < 4; tries++) begin
        Flow flow;
        int estimate;
        generate_next = (generate_next + 1) % generated.size();
        flow = flows[generated[generate_next]];
        estimate = flow.requested + flow.queued - flow.new_records;
        if (estimate < flow.low_water) begin
          int credits = (flow.request_size != 0) ? flow.request_size : flow.target - estimate;
          if (estimate + credits <= BACKLOG_MAX) begin
            push_request(flow.id, credits);
          end
          return;
        end
      end
    endfunction

    // QUIET POINT
    function bit quiet(int idle);
      if (audits.size() != 0 || others.size() != 0 || rx_busy || scheduled.num() != 0) begin
        return 0;
      end
      if (total_in_flight != 0 || total_lost != 0) begin
        return 0;
      end
      return longint'(cycle) - last_tx_beat >= idle && longint'(cycle) - last_rx_beat >= idle;
    endfunction

    function string pending_summary();
      string text = $sformatf("%0d audits and %0d other messages queued, beat held %0d, %0d audits scheduled, %0d bundles in flight, %0d awaiting reissue",
                              audits.size(), others.size(), rx_busy, scheduled.num(), total_in_flight, total_lost);
      int shown = 0;
      foreach (scheduled[r]) begin
        text = {text, $sformatf("; remote %0d audit due at %0d", r, remotes[r].audit_due)};
      end
      foreach (remotes[r]) begin
        if ((remotes[r].in_flight.size() != 0 || remotes[r].lost.size() != 0) && shown < 4) begin
          text = {text, $sformatf("; remote %0d: %0d in flight from %0d, %0d lost, withheld %0d", r, remotes[r].in_flight.size(),
                                  remotes[r].in_flight.size() != 0 ? remotes[r].in_flight[0].sequence_number : 0, remotes[r].lost.size(), remotes[r].withhold)};
          shown++;
        end
      end
      return text;
    endfunction
  endclass

  Scoreboard sb;

endpackage
