// Open bundle slots: places each grant, closes bundles and queues them for their notices.
module fcs_bundle_builder
  import fcs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // GRANTS FROM THE PICK
  input  logic                              grant_valid,
  input  logic [FLOW_BITS-1:0]              grant_flow,
  input  logic [REMOTE_BITS-1:0]            grant_remote,
  input  logic [CLASS_BITS-1:0]             grant_class,
  output logic                              grant_return_valid,
  output logic [FLOW_BITS-1:0]              grant_return_flow,
  output logic                              builder_stall,

  // OPEN SLOTS
  output logic [OPEN_SLOTS-1:0]             slot_valid,
  output logic [OPEN_SLOTS*REMOTE_BITS-1:0] slot_remote,
  output logic [OPEN_SLOTS*CLASS_BITS-1:0]  slot_class,
  output logic [OPEN_SLOTS-1:0]             slot_room,
  input  logic [7:0]                        bundle_age,
  input  logic [SLICES-1:0]                 slice_ready,

  // WINDOW TABLE
  output logic [REMOTE_BITS-1:0]            lookup_remote,
  input  logic                              lookup_room,
  input  logic                              lookup_room_two,
  output logic                              open_valid,
  output logic [REMOTE_BITS-1:0]            open_remote,

  // CLOSED BUNDLES
  output logic                              close_head_valid,
  output logic [REMOTE_BITS-1:0]            close_head_remote,
  output logic [CLASS_BITS-1:0]             close_head_class,
  output logic [COUNT_BITS-1:0]             close_head_count,
  output logic [MAX_PAIRS*FLOW_BITS-1:0]    close_head_flows,
  output logic [2*MAX_RECORDS-1:0]          close_head_order,
  input  logic                              close_pop,

  output logic                              event_grant_return
);

  localparam int SLICE_BITS = 2;        // four slices
  localparam int INDEX_BITS = 2;        // pair index of a record
  localparam int ORDER_BITS = MAX_RECORDS * INDEX_BITS;
  localparam int AGE_BITS = 8;
  localparam int FLOWS_BITS = MAX_PAIRS * FLOW_BITS;
  localparam logic [ORDER_BITS-1:0] ORDER_POLARITY = {(MAX_RECORDS / 2){{INDEX_BITS{1'b1}}, {INDEX_BITS{1'b0}}}};

  // SLOT STATE
  logic [OPEN_SLOTS-1:0]  valid;
  logic [REMOTE_BITS-1:0] key_remote [OPEN_SLOTS];
  logic [CLASS_BITS-1:0]  key_class [OPEN_SLOTS];
  logic [FLOW_BITS-1:0]   pair_flow [OPEN_SLOTS][MAX_PAIRS];
  logic [MAX_PAIRS-1:0]   pair_used [OPEN_SLOTS];
  logic [ORDER_BITS-1:0]  order [OPEN_SLOTS];
  logic [COUNT_BITS-1:0]  records [OPEN_SLOTS];
  logic [OPEN_SLOTS-1:0]  room;
  logic [OPEN_SLOTS-1:0]  expired;
  logic [OPEN_SLOTS-1:0]  older [OPEN_SLOTS];   // older[i][j]: slot i opened before slot j

  // GRANT REGISTER
  logic                   lookup_valid;
  logic [FLOW_BITS-1:0]   lookup_flow;
  logic [CLASS_BITS-1:0]  lookup_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_flow <= grant_flow;
    lookup_remote <= grant_remote;
    lookup_class <= grant_class;
  end

  // LOOKUP STAGE
  // Keys and flows are compared against the slots as they stand. The placement stage
  // corrects the result for whatever the grant ahead changed in the same cycle.
  logic [OPEN_SLOTS-1:0]  lookup_hit;
  logic [OPEN_SLOTS*MAX_PAIRS-1:0] lookup_flow_hit;

  always_comb begin
    for (int slot = 0; slot < OPEN_SLOTS; slot++) begin
      lookup_hit[slot] = valid[slot] && key_remote[slot] == lookup_remote && key_class[slot] == lookup_class;
      for (int pair = 0; pair < MAX_PAIRS; pair++) begin
        lookup_flow_hit[slot*MAX_PAIRS+pair] = pair_flow[slot][pair] == lookup_flow;
      end
    end
  end

  logic                   place_valid;
  logic [FLOW_BITS-1:0]   place_flow;
  logic [REMOTE_BITS-1:0] place_remote;
  logic [CLASS_BITS-1:0]  place_class;
  logic [OPEN_SLOTS-1:0]  place_hit;
  logic [OPEN_SLOTS*MAX_PAIRS-1:0] place_flow_hit;
  logic                   place_same_key;      // same remote and class as the grant ahead
  logic                   place_same_flow;
  logic                   place_same_remote;
  logic                   place_room;
  logic                   place_room_two;
  logic                   place_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    place_flow <= lookup_flow;
    place_remote <= lookup_remote;
    place_class <= lookup_class;
    place_hit <= lookup_hit;
    place_flow_hit <= lookup_flow_hit;
    place_same_key <= place_remote == lookup_remote && place_class == lookup_class;
    place_same_flow <= place_flow == lookup_flow;
    place_same_remote <= place_remote == lookup_remote;
    place_room <= lookup_room;
    place_room_two <= lookup_room_two;
    place_ready <= slice_ready[lookup_remote[SLICE_BITS-1:0]];
  end

  // CHANGES MADE BY THE PREVIOUS PLACEMENT
  logic [OPEN_SLOTS-1:0]  last_open;
  logic [OPEN_SLOTS-1:0]  last_rekey;           // opened or closed
  logic [MAX_PAIRS-1:0]   last_write [OPEN_SLOTS];

  // PLACEMENT STAGE
  logic [OPEN_SLOTS-1:0]  hit;
  logic [OPEN_SLOTS-1:0]  found;
  logic [MAX_PAIRS-1:0]   write_pair [OPEN_SLOTS];
  logic [OPEN_SLOTS-1:0]  pairs_full;
  logic [OPEN_SLOTS-1:0]  reopen;

  // A slot that changes in this cycle is reopened exactly when reopen is set. The slot registers
  // take their data from reopen, which each slot finds alone, and only their clock gates wait
  // for the decision over all slots.
  always_comb begin
    for (int slot = 0; slot < OPEN_SLOTS; slot++) begin
      logic [MAX_PAIRS-1:0] flow_hit;
      logic [MAX_PAIRS-1:0] found_pair;
      logic [MAX_PAIRS-1:0] new_pair;
      hit[slot] = place_valid && (place_hit[slot] && !last_rekey[slot] || last_open[slot] && place_same_key);
      for (int pair = 0; pair < MAX_PAIRS; pair++) begin
        flow_hit[pair] = last_write[slot][pair] ? place_same_flow : place_flow_hit[slot*MAX_PAIRS+pair];
      end
      found_pair = flow_hit & pair_used[slot];
      new_pair = ~pair_used[slot] & {pair_used[slot][MAX_PAIRS-2:0], 1'b1};
      found[slot] = |found_pair;
      write_pair[slot] = found[slot] ? found_pair : new_pair;
      pairs_full[slot] = pair_used[slot][MAX_PAIRS-1];
      reopen[slot] = !hit[slot] || !room[slot] || pairs_full[slot] && !found[slot];
    end
  end

  logic                   hit_any;
  logic                   hit_found;
  logic                   hit_pairs_full;
  logic                   hit_records_full;
  logic                   any_free;
  logic [OPEN_SLOTS-1:0]  first_free;
  logic [OPEN_SLOTS-1:0]  due;
  logic [OPEN_SLOTS-1:0]  due_oldest;
  logic [OPEN_SLOTS-1:0]  oldest;
  logic [OPEN_SLOTS-1:0]  yield_slot;
  logic                   accept;
  logic                   add;
  logic                   need_new;
  logic                   need_close;
  logic                   window_room;
  logic                   open;
  logic                   grant_close;
  logic                   give_back;
  logic [OPEN_SLOTS-1:0]  open_slot;
  logic                   slot_close;
  logic                   close_from_hit;
  logic                   close;
  logic [OPEN_SLOTS-1:0]  close_slot;
  logic [OPEN_SLOTS-1:0]  opened;
  logic [OPEN_SLOTS-1:0]  added;
  logic [OPEN_SLOTS-1:0]  closed;
  logic                   queue_room;
  logic                   queue_low;

  always_comb begin
    hit_any = |hit;
    hit_found = |(hit & found);
    hit_pairs_full = |(hit & pairs_full);
    hit_records_full = |(hit & ~room);
    any_free = !(&valid);
    first_free = ~valid & (valid + OPEN_SLOTS'(1));

    // The slot given up next is the oldest of those due to close, else the oldest. A grant that
    // needs a slot when all are open takes it, and otherwise it closes on its own when its turn
    // comes. Due slots close in the order they opened. With a fixed order by slot, a low slot
    // reopened at every grant with a short age would keep the others open while grants came.
    due = valid & (~room | expired);
    for (int slot = 0; slot < OPEN_SLOTS; slot++) begin
      oldest[slot] = &older[slot];
      due_oldest[slot] = due[slot] && &(older[slot] | ~due);
    end
    yield_slot = |due ? due_oldest : oldest;

    // A grant joins its open bundle unless that would make a 17th record or a fifth flow.
    accept = place_valid && place_ready;
    add = accept && hit_any && !hit_records_full && (hit_found || !hit_pairs_full);
    need_new = accept && !add;
    need_close = need_new && (hit_any || !any_free);
    window_room = open_valid && place_same_remote ? place_room_two : place_room;
    open = need_new && window_room && (!need_close || queue_room);
    grant_close = open && need_close;
    give_back = place_valid && !add && !open;
    open_slot = hit_any ? hit : any_free ? first_free : yield_slot;

    // A due slot closes on its own in every cycle in which the grant closes no slot and adds
    // nothing to it, so grants given back never hold it. While the close queue is low, need_close
    // with window_room is a grant close, which keeps the queue term of open off this path.
    slot_close = |due && queue_low && !(need_close && window_room) && !(add && |(due_oldest & hit));
    close_from_hit = need_new && hit_any && window_room;
    close = grant_close || slot_close;
    close_slot = close_from_hit ? hit : yield_slot;

    opened = open ? open_slot : '0;
    added = add ? hit : '0;
    closed = close ? close_slot : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      grant_return_valid <= 1'b0;
      open_valid <= 1'b0;
    end else begin
      valid <= opened | valid & ~closed;
      grant_return_valid <= give_back;
      open_valid <= open;
    end
  end

  always_ff @(posedge clk) begin
    grant_return_flow <= place_flow;
    open_remote <= place_remote;
    last_open <= opened;
    last_rekey <= opened | closed;
    for (int slot = 0; slot < OPEN_SLOTS; slot++) begin
      last_write[slot] <= (opened[slot] ? MAX_PAIRS'(1) : '0) | (added[slot] ? write_pair[slot] : '0);
    end
  end

  assign event_grant_return = grant_return_valid;

  // SLOT REGISTERS
  // Each slot keeps the cycle at which its age runs out, against one free-running count, so it
  // needs no counter of its own.
  logic [AGE_BITS-1:0] age_load;
  logic [AGE_BITS-1:0] now;
  logic [AGE_BITS-1:0] deadline_load;

  always_ff @(posedge clk) begin
    age_load <= bundle_age - AGE_BITS'(bundle_age != '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + AGE_BITS'(1);
    end
  end

  assign deadline_load = now + age_load;

  for (genvar slot = 0; slot < OPEN_SLOTS; slot++) begin : g_slot
    logic                   key_clk;
    logic                   content_clk;
    logic [REMOTE_BITS-1:0] slot_key_remote;
    logic [CLASS_BITS-1:0]  slot_key_class;
    logic [FLOW_BITS-1:0]   first_flow;
    logic [FLOW_BITS-1:0]   slot_pair_flow [MAX_PAIRS];
    logic [MAX_PAIRS-1:0]   slot_pair_used;
    logic [ORDER_BITS-1:0]  slot_order;
    logic [COUNT_BITS-1:0]  slot_records;
    logic                   slot_has_room;
    logic [AGE_BITS-1:0]    deadline;
    logic                   slot_expired;
    logic [INDEX_BITS-1:0]  write_index;

    fcs_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (opened[slot]),
      .test_enable (test_mode),
      .gated_clk   (key_clk)
    );

    fcs_clock_gate u_content_gate (
      .clk         (clk),
      .enable      (opened[slot] || added[slot] || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (content_clk)
    );

    always_ff @(posedge key_clk) begin
      slot_key_remote <= place_remote;
      slot_key_class <= place_class;
      deadline <= deadline_load;
      first_flow <= place_flow;
    end

    assign slot_pair_flow[0] = first_flow;

    // Pairs after the first are written only when a grant takes them, each behind its own gate.
    // A pair that the bundle does not use keeps a stale flow, which the used bits mask.
    for (genvar pair = 1; pair < MAX_PAIRS; pair++) begin : g_pair
      logic                 pair_clk;
      logic [FLOW_BITS-1:0] stored_flow;

      fcs_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (added[slot] && write_pair[slot][pair]),
        .test_enable (test_mode),
        .gated_clk   (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        stored_flow <= place_flow;
      end

      assign slot_pair_flow[pair] = stored_flow;
    end

    always_ff @(posedge content_clk) begin
      if (!rst_n) begin
        slot_has_room <= 1'b0;
      end else begin
        slot_has_room <= reopen[slot] || slot_records != COUNT_BITS'(MAX_RECORDS - 1);
      end
    end

    assign write_index = {write_pair[slot][3] || write_pair[slot][2], write_pair[slot][3] || write_pair[slot][1]};

    always_ff @(posedge content_clk) begin
      slot_records <= reopen[slot] ? COUNT_BITS'(1) : slot_records + COUNT_BITS'(1);
      slot_pair_used <= reopen[slot] ? MAX_PAIRS'(1) : slot_pair_used | write_pair[slot];
      // Record indexes shift in from the top, so the order needs no write decode. The notice
      // side aligns it by the record count. The first record of a new bundle is always pair 0.
      // Odd fields are held inverted, so each field takes the inverted output of the one above
      // with no inverter between.
      slot_order <= ~{reopen[slot] ? INDEX_BITS'(0) : write_index, slot_order[ORDER_BITS-1:INDEX_BITS]};
    end

    always_ff @(posedge clk) begin
      if (opened[slot]) begin
        slot_expired <= age_load == '0;
      end else if (now == deadline) begin
        slot_expired <= 1'b1;
      end
    end

    // The slot opened last is younger than every other.
    for (genvar other = 0; other < OPEN_SLOTS; other++) begin : g_other
      if (other == slot) begin : g_self
        assign older[slot][other] = 1'b1;
      end else if (other > slot) begin : g_pair
        logic slot_first;
        always_ff @(posedge clk) begin
          if (opened[other]) begin
            slot_first <= 1'b1;
          end else if (opened[slot]) begin
            slot_first <= 1'b0;
          end
        end
        assign older[slot][other] = slot_first;
        assign older[other][slot] = !slot_first;
      end
    end

    assign key_remote[slot] = slot_key_remote;
    assign key_class[slot] = slot_key_class;
    assign pair_used[slot] = slot_pair_used;
    assign order[slot] = slot_order ^ ORDER_POLARITY;
    assign records[slot] = slot_records;
    assign room[slot] = slot_has_room;
    assign expired[slot] = slot_expired;
    for (genvar pair = 0; pair < MAX_PAIRS; pair++) begin : g_pair_out
      assign pair_flow[slot][pair] = slot_pair_flow[pair];
    end

    assign slot_remote[slot*REMOTE_BITS +: REMOTE_BITS] = slot_key_remote;
    assign slot_class[slot*CLASS_BITS +: CLASS_BITS] = slot_key_class;
  end

  // A bundle with four flows shows no room, even to a flow that it holds. Once its remote's
  // window is full, a fifth flow is then passed over at its next room check rather than granted
  // and given back until the bundle closes.
  assign slot_valid = valid;
  assign slot_room = room & ~pairs_full;

  // CLOSE SELECT
  // A grant-driven close takes the slot that it reopens, so its contents are copied on the same edge.
  logic [REMOTE_BITS-1:0] close_remote;
  logic [CLASS_BITS-1:0]  close_class;
  logic [COUNT_BITS-1:0]  close_count;
  logic [FLOWS_BITS-1:0]  close_flows;
  logic [ORDER_BITS-1:0]  close_order;

  always_comb begin
    close_remote = '0;
    close_class = '0;
    close_count = '0;
    close_flows = '0;
    close_order = '0;
    for (int slot = 0; slot < OPEN_SLOTS; slot++) begin
      logic [FLOWS_BITS-1:0] flows;
      for (int pair = 0; pair < MAX_PAIRS; pair++) begin
        flows[FLOWS_BITS-1-pair*FLOW_BITS -: FLOW_BITS] = pair_flow[slot][pair];
      end
      close_remote = close_remote | key_remote[slot] & {REMOTE_BITS{close_slot[slot]}};
      close_class = close_class | key_class[slot] & {CLASS_BITS{close_slot[slot]}};
      close_count = close_count | records[slot] & {COUNT_BITS{close_slot[slot]}};
      close_flows = close_flows | flows & {FLOWS_BITS{close_slot[slot]}};
      close_order = close_order | order[slot] & {ORDER_BITS{close_slot[slot]}};
    end
  end

  fcs_close_queue u_close_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .push         (close),
    .push_remote  (close_remote),
    .push_class   (close_class),
    .push_count   (close_count),
    .push_flows   (close_flows),
    .push_order   (close_order),
    .room         (queue_room),
    .low          (queue_low),
    .stall        (builder_stall),
    .head_valid   (close_head_valid),
    .head_remote  (close_head_remote),
    .head_class   (close_head_class),
    .head_count   (close_head_count),
    .head_flows   (close_head_flows),
    .head_order   (close_head_order),
    .pop          (close_pop)
  );

  // ASSERTIONS
  // The stall threshold leaves room for every grant already picked.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(need_close && window_room && !queue_room));
    end
  end

endmodule
