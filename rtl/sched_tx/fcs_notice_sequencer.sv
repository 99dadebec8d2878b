// Chooses one notice a cycle, waits for its sequence from the slice and writes the frame word.
module fcs_notice_sequencer
  import fcs_pkg::*;
#(
  localparam int RECORD_BITS = 2 + FLOW_BITS,
  localparam int HEADER_BITS = 48,
  localparam int FRAME_IMAGE_BITS = HEADER_BITS + MAX_RECORDS * RECORD_BITS   // frame bits 0 to 239
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  // FROM THE SLICES
  input  logic [SLICES-1:0]               slice_sequence_valid,
  input  logic [SLICES*SEQUENCE_BITS-1:0] slice_sequence,
  input  logic [SLICES-1:0]               slice_reissue_valid,
  input  logic [SLICES*LOCAL_BITS-1:0]    slice_reissue_local,
  input  logic [SLICES*CLASS_BITS-1:0]    slice_reissue_class,
  input  logic [SLICES*PAIRS_BITS-1:0]    slice_reissue_pairs,
  input  logic [SLICES-1:0]               slice_request_valid,
  input  logic [SLICES*LOCAL_BITS-1:0]    slice_request_local,
  input  logic [SLICES*SEQUENCE_BITS-1:0] slice_request_sequence,
  input  logic [SLICES-1:0]               slice_hold,
  output logic [SLICES-1:0]               slice_ready,

  // CLOSED BUNDLES
  input  logic                            close_head_valid,
  input  logic [REMOTE_BITS-1:0]          close_head_remote,
  input  logic [CLASS_BITS-1:0]           close_head_class,
  input  logic [COUNT_BITS-1:0]           close_head_count,
  input  logic [MAX_PAIRS*FLOW_BITS-1:0]  close_head_flows,
  input  logic [2*MAX_RECORDS-1:0]        close_head_order,
  output logic                            close_pop,

  // NOTICES TO THE SLICES
  output logic                            bundle_valid,
  output logic [1:0]                      bundle_kind,
  output logic [REMOTE_BITS-1:0]          bundle_remote,
  output logic [CLASS_BITS-1:0]           bundle_class,
  output logic [COUNT_BITS-1:0]           bundle_count,
  output logic [PAIRS_BITS-1:0]           bundle_pairs,

  // FRAME QUEUE
  input  logic                            frame_room,
  output logic                            frame_reserve,
  output logic                            frame_write_valid,
  output logic [1:0]                      frame_write_last_beat,
  output logic [FRAME_IMAGE_BITS-1:0]     frame_write_image,

  // AUDIT REQUEST FRAMES
  input  logic                            request_room,
  output logic                            request_write,
  output logic [REMOTE_BITS-1:0]          request_write_remote,
  output logic [SEQUENCE_BITS-1:0]        request_write_sequence,

  output logic                            event_bundle,
  output logic                            event_reissue
);

  localparam int SLICE_BITS = 2;        // four slices
  localparam int INDEX_BITS = 2;
  localparam int ORDER_BITS = MAX_RECORDS * INDEX_BITS;
  localparam int ONE_BEAT_RECORDS = 4;  // ceil((80 + 12 * count) / 128) beats
  localparam int TWO_BEAT_RECORDS = 14;

  // SLICE STATE
  // Hold starts set, so a slice gets nothing before it first drops hold after initialisation.
  logic [SLICES-1:0] hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '1;
      slice_ready <= '0;
    end else begin
      hold <= slice_hold;
      slice_ready <= slice_ready | ~hold;
    end
  end

  // REISSUE AND AUDIT REQUEST QUEUES
  logic [SLICES-1:0]        reissue_valid;
  logic [LOCAL_BITS-1:0]    reissue_local [SLICES];
  logic [CLASS_BITS-1:0]    reissue_class [SLICES];
  logic [PAIRS_BITS-1:0]    reissue_pairs [SLICES];
  logic [SLICES-1:0]        reissue_pop;
  logic [SLICES-1:0]        request_valid;
  logic [LOCAL_BITS-1:0]    request_local [SLICES];
  logic [SEQUENCE_BITS-1:0] request_sequence [SLICES];
  logic [SLICES-1:0]        request_pop;

  for (genvar lane = 0; lane < SLICES; lane++) begin : g_lane
    fcs_reissue_queue u_reissue_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .slice_valid  (slice_reissue_valid[lane]),
      .slice_local  (slice_reissue_local[lane*LOCAL_BITS +: LOCAL_BITS]),
      .slice_class  (slice_reissue_class[lane*CLASS_BITS +: CLASS_BITS]),
      .slice_pairs  (slice_reissue_pairs[lane*PAIRS_BITS +: PAIRS_BITS]),
      .head_valid   (reissue_valid[lane]),
      .head_local   (reissue_local[lane]),
      .head_class   (reissue_class[lane]),
      .head_pairs   (reissue_pairs[lane]),
      .pop          (reissue_pop[lane])
    );

    fcs_request_queue u_request_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .slice_valid    (slice_request_valid[lane]),
      .slice_local    (slice_request_local[lane*LOCAL_BITS +: LOCAL_BITS]),
      .slice_sequence (slice_request_sequence[lane*SEQUENCE_BITS +: SEQUENCE_BITS]),
      .head_valid     (request_valid[lane]),
      .head_local     (request_local[lane]),
      .head_sequence  (request_sequence[lane]),
      .pop            (request_pop[lane])
    );
  end

  // NOTICE CHOICE
  // Reissues go first, then audit requests, then closed bundles. The lanes take turns
  // through a free-running pointer. An audit request needs room among the transmitter's
  // request frames and none in the frame buffer.
  logic [SLICE_BITS-1:0]  turn;
  logic [SLICES-1:0]      reissue_ready;
  logic [SLICE_BITS-1:0]  reissue_lane;
  logic [SLICE_BITS-1:0]  request_lane;
  logic                   close_ready;
  logic                   send_reissue;
  logic                   send_request;
  logic                   send_close;
  logic                   send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + SLICE_BITS'(1);
    end
  end

  function automatic logic [SLICE_BITS-1:0] first_ready(input logic [SLICES-1:0] ready, input logic [SLICE_BITS-1:0] start);
    logic [SLICE_BITS-1:0] lane;
    logic                  found;
    first_ready = start;
    found = 1'b0;
    for (int step = 0; step < SLICES; step++) begin
      lane = start + SLICE_BITS'(step);
      if (!found && ready[lane]) begin
        first_ready = lane;
        found = 1'b1;
      end
    end
  endfunction

  always_comb begin
    reissue_ready = reissue_valid & ~hold;
    reissue_lane = first_ready(reissue_ready, turn);
    request_lane = first_ready(request_valid, turn);
    close_ready = close_head_valid && !hold[close_head_remote[SLICE_BITS-1:0]];
    send_reissue = frame_room && |reissue_ready;
    send_request = request_room && !send_reissue && |request_valid;
    send_close = frame_room && !(|reissue_ready) && !(request_room && |request_valid) && close_ready;
    send = send_reissue || send_request || send_close;
    for (int lane = 0; lane < SLICES; lane++) begin
      reissue_pop[lane] = send_reissue && reissue_lane == SLICE_BITS'(lane);
      request_pop[lane] = send_request && request_lane == SLICE_BITS'(lane);
    end
  end

  assign close_pop = send_close;

  // CLOSED BUNDLE PAIRS
  // The count of a pair is the number of records that name it. The n records of a closed bundle
  // sit in the top n fields of its order. A pair that no record names is sent as zero, because
  // the builder leaves a stale flow in it.
  logic [PAIRS_BITS-1:0] close_pairs;

  always_comb begin
    for (int pair = 0; pair < MAX_PAIRS; pair++) begin
      logic [COUNT_BITS-1:0] count;
      count = '0;
      for (int field = 0; field < MAX_RECORDS; field++) begin
        count = count + COUNT_BITS'(close_head_order[field*INDEX_BITS +: INDEX_BITS] == INDEX_BITS'(pair)
                                    && COUNT_BITS'(field) >= COUNT_BITS'(MAX_RECORDS) - close_head_count);
      end
      close_pairs[PAIRS_BITS-1-pair*PAIR_BITS -: PAIR_BITS] =
        {close_head_flows[MAX_PAIRS*FLOW_BITS-1-pair*FLOW_BITS -: FLOW_BITS] & {FLOW_BITS{count != '0}}, count};
    end
  end

  // REISSUE COUNT
  logic [PAIRS_BITS-1:0] chosen_reissue_pairs;
  logic [COUNT_BITS-1:0] reissue_count;

  assign chosen_reissue_pairs = reissue_pairs[reissue_lane];

  always_comb begin
    reissue_count = '0;
    for (int pair = 0; pair < MAX_PAIRS; pair++) begin
      reissue_count = reissue_count + chosen_reissue_pairs[PAIRS_BITS-1-pair*PAIR_BITS-FLOW_BITS -: COUNT_BITS];
    end
  end

  // NOTICE REGISTER
  // An audit request carries its sequence in the record order field, which it does not use.
  logic                   notice_clk;
  logic [ORDER_BITS-1:0]  notice_order;

  fcs_clock_gate u_notice_gate (
    .clk         (clk),
    .enable      (send || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (notice_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bundle_valid <= 1'b0;
      frame_reserve <= 1'b0;
      request_write <= 1'b0;
      event_reissue <= 1'b0;
    end else begin
      bundle_valid <= send;
      frame_reserve <= send_reissue || send_close;
      request_write <= send_request;
      event_reissue <= send_reissue;
    end
  end

  assign event_bundle = frame_reserve;

  always_ff @(posedge notice_clk) begin
    if (!rst_n) begin
      bundle_kind <= NOTICE_BUNDLE;
      bundle_remote <= '0;
    end else if (send_reissue) begin
      bundle_kind <= NOTICE_REISSUE;
      bundle_remote <= {reissue_local[reissue_lane], reissue_lane};
    end else if (send_request) begin
      bundle_kind <= NOTICE_REQUEST_TAKEN;
      bundle_remote <= {request_local[request_lane], request_lane};
    end else begin
      bundle_kind <= NOTICE_BUNDLE;
      bundle_remote <= close_head_remote;
    end
  end

  always_ff @(posedge notice_clk) begin
    if (send_reissue) begin
      bundle_class <= reissue_class[reissue_lane];
      bundle_count <= reissue_count;
      bundle_pairs <= chosen_reissue_pairs;
      notice_order <= '0;
    end else if (send_request) begin
      bundle_class <= '0;
      bundle_count <= '0;
      bundle_pairs <= '0;
      notice_order <= ORDER_BITS'(request_sequence[request_lane]);
    end else begin
      bundle_class <= close_head_class;
      bundle_count <= close_head_count;
      bundle_pairs <= close_pairs;
      notice_order <= close_head_order;
    end
  end

  // REISSUE RECORD ORDER
  // A reissue repeats each pair's flow for its count, in pair order.
  logic [ORDER_BITS-1:0] reissue_order;

  always_comb begin
    logic [COUNT_BITS-1:0] pair_end [MAX_PAIRS-1];
    pair_end[0] = bundle_pairs[PAIRS_BITS-1-FLOW_BITS -: COUNT_BITS];
    for (int pair = 1; pair < MAX_PAIRS - 1; pair++) begin
      pair_end[pair] = pair_end[pair-1] + bundle_pairs[PAIRS_BITS-1-pair*PAIR_BITS-FLOW_BITS -: COUNT_BITS];
    end
    for (int record = 0; record < MAX_RECORDS; record++) begin
      logic past_first;
      logic past_second;
      logic past_third;
      past_first = COUNT_BITS'(record) >= pair_end[0];
      past_second = COUNT_BITS'(record) >= pair_end[1];
      past_third = COUNT_BITS'(record) >= pair_end[2];
      reissue_order[record*INDEX_BITS +: INDEX_BITS] = {past_second, past_first ^ past_second ^ past_third};
    end
  end

  // CLOSED BUNDLE RECORD ORDER
  // The builder shifts each record index in from the top, so the records of a bundle of n
  // sit in the top n fields and move down by 16 - n fields here.
  logic [ORDER_BITS-1:0] close_order;
  logic [3:0]            close_shift;

  assign close_shift = 4'(COUNT_BITS'(MAX_RECORDS) - bundle_count);

  always_comb begin
    close_order = notice_order;
    for (int level = 0; level < 4; level++) begin
      if (close_shift[level]) begin
        close_order = close_order >> (INDEX_BITS << level);
      end
    end
  end

  // AUDIT REQUEST FRAME
  assign request_write_remote = bundle_remote;
  assign request_write_sequence = notice_order[SEQUENCE_BITS-1:0];

  // SEQUENCE WAIT
  // The sequence for a kind 0 or 1 notice reaches the sequence register three edges after the
  // notice register, so the notice is carried three stages and meets its sequence there. The
  // frame needs the flows of the pairs but not their counts.
  localparam int WAIT_STAGES = 3;
  localparam int FLOWS_BITS = MAX_PAIRS * FLOW_BITS;

  typedef struct packed {
    logic [1:0]             kind;
    logic [REMOTE_BITS-1:0] remote;
    logic [CLASS_BITS-1:0]  traffic_class;
    logic [COUNT_BITS-1:0]  count;
    logic [FLOWS_BITS-1:0]  flows;
    logic [ORDER_BITS-1:0]  order;
  } waiting_t;

  logic [WAIT_STAGES-1:0] pending_valid;
  waiting_t               entering;
  waiting_t               held [WAIT_STAGES];
  waiting_t               pending [WAIT_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= {pending_valid[WAIT_STAGES-2:0], frame_reserve};
    end
  end

  always_comb begin
    entering.kind = bundle_kind;
    entering.remote = bundle_remote;
    entering.traffic_class = bundle_class;
    entering.count = bundle_count;
    for (int pair = 0; pair < MAX_PAIRS; pair++) begin
      entering.flows[FLOWS_BITS-1-pair*FLOW_BITS -: FLOW_BITS] = bundle_pairs[PAIRS_BITS-1-pair*PAIR_BITS -: FLOW_BITS];
    end
    entering.order = bundle_kind == NOTICE_REISSUE ? reissue_order : close_order;
  end

  // Odd stages hold the word inverted. The flops have an inverted output only, so the word
  // passes from stage to stage with no inverter between, and the last stage holds it true.
  for (genvar stage = 0; stage < WAIT_STAGES; stage++) begin : g_wait
    logic     source_valid;
    waiting_t source;
    logic     stage_clk;
    waiting_t stored;

    if (stage == 0) begin : g_first
      assign source_valid = frame_reserve;
      assign source = entering;
    end else begin : g_next
      assign source_valid = pending_valid[stage-1];
      assign source = held[stage-1];
    end

    fcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (source_valid),
      .test_enable (test_mode),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stored <= stage == 0 ? source : ~source;
    end

    assign held[stage] = stored;
    assign pending[stage] = stage % 2 == 1 ? ~stored : stored;
  end

  // SEQUENCE REGISTER
  logic [SLICES-1:0]        sequence_valid;
  logic [SEQUENCE_BITS-1:0] sequence_lane [SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_valid <= '0;
    end else begin
      sequence_valid <= slice_sequence_valid;
    end
  end

  for (genvar lane = 0; lane < SLICES; lane++) begin : g_sequence
    logic                     sequence_clk;
    logic [SEQUENCE_BITS-1:0] landed_sequence;

    fcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_sequence_valid[lane]),
      .test_enable (test_mode),
      .gated_clk   (sequence_clk)
    );

    always_ff @(posedge sequence_clk) begin
      landed_sequence <= slice_sequence[lane*SEQUENCE_BITS +: SEQUENCE_BITS];
    end

    assign sequence_lane[lane] = landed_sequence;

    // every kind 0 or 1 notice meets its sequence, and no other sequence arrives
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (sequence_valid[lane] == (pending_valid[WAIT_STAGES-1]
                && pending[WAIT_STAGES-1].remote[SLICE_BITS-1:0] == SLICE_BITS'(lane)));
      end
    end
  end

  // FRAME WORD
  logic [1:0]               word_kind;
  logic [REMOTE_BITS-1:0]   word_remote;
  logic [COUNT_BITS-1:0]    word_count;
  logic [FLOWS_BITS-1:0]    word_flows;
  logic [ORDER_BITS-1:0]    word_order;
  logic [SEQUENCE_BITS-1:0] frame_sequence;
  logic [1:0]               record_kind;

  assign word_kind = pending[WAIT_STAGES-1].kind;
  assign word_remote = pending[WAIT_STAGES-1].remote;
  assign word_count = pending[WAIT_STAGES-1].count;
  assign word_flows = pending[WAIT_STAGES-1].flows;
  assign word_order = pending[WAIT_STAGES-1].order;
  assign frame_sequence = sequence_lane[word_remote[SLICE_BITS-1:0]];
  assign record_kind = word_kind == NOTICE_REISSUE ? RECORD_REISSUE : RECORD_NEW;

  always_comb begin
    frame_write_image = '0;
    frame_write_image[FRAME_IMAGE_BITS-1 -: 4] = TYPE_BUNDLE;
    frame_write_image[FRAME_IMAGE_BITS-9 -: REMOTE_BITS] = word_remote;
    frame_write_image[FRAME_IMAGE_BITS-18 -: CLASS_BITS] = pending[WAIT_STAGES-1].traffic_class;
    frame_write_image[FRAME_IMAGE_BITS-28 -: COUNT_BITS] = word_count;
    frame_write_image[FRAME_IMAGE_BITS-33 -: SEQUENCE_BITS] = frame_sequence;
    for (int record = 0; record < MAX_RECORDS; record++) begin
      logic                 used;
      logic [FLOW_BITS-1:0] flow;
      used = COUNT_BITS'(record) < word_count;
      flow = '0;
      for (int pair = 0; pair < MAX_PAIRS; pair++) begin
        flow = flow | word_flows[FLOWS_BITS-1-pair*FLOW_BITS -: FLOW_BITS]
                    & {FLOW_BITS{used && word_order[record*INDEX_BITS +: INDEX_BITS] == INDEX_BITS'(pair)}};
      end
      frame_write_image[FRAME_IMAGE_BITS-HEADER_BITS-1-record*RECORD_BITS -: RECORD_BITS] = {record_kind & {2{used}}, flow};
    end
  end

  assign frame_write_valid = pending_valid[WAIT_STAGES-1];
  assign frame_write_last_beat = word_count <= COUNT_BITS'(ONE_BEAT_RECORDS) ? 2'd0
                               : word_count <= COUNT_BITS'(TWO_BEAT_RECORDS) ? 2'd1 : 2'd2;

endmodule
