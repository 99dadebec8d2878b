// Audit engine: judges each audit against its remote and reconciles the bundles it covers, one a cycle.
module fcs_ledger_engine
  import fcs_pkg::*;
(
  input  logic                                                      clk,
  input  logic                                                      rst_n,
  input  logic                                                      test_mode,
  input  logic                                                      init_done,

  // QUEUE HEAD
  input  logic                                                      head_valid,
  input  logic [LOCAL_BITS-1:0]                                     head_local,
  input  logic [SEQUENCE_BITS-1:0]                                  head_sequence,
  input  logic [WINDOW-1:0]                                         head_map,
  input  logic [CREDIT_BITS-1:0]                                    head_credits,
  output logic                                                      take,

  // REMOTE STATE
  input  logic [REMOTES_PER_SLICE-1:0][SEQUENCE_BITS-1:0]           audited,
  input  logic [REMOTES_PER_SLICE-1:0][CREDIT_BITS-1:0]             credit_total,
  input  logic [REMOTES_PER_SLICE-1:0][2:0]                         sent_count,
  input  logic [REMOTES_PER_SLICE-1:0][WINDOW-1:0][CLASS_BITS-1:0]  entry_class,
  input  logic [REMOTES_PER_SLICE-1:0][WINDOW-1:0][COUNT_BITS-1:0]  entry_count,
  input  logic [REMOTES_PER_SLICE-1:0][WINDOW-1:0]                  pending,
  input  logic                                                      transmit_write,
  input  logic [LOCAL_BITS-1:0]                                     transmit_local,
  input  logic                                                      drain_clear,
  input  logic [LOCAL_BITS-1:0]                                     drain_local,
  input  logic [1:0]                                                drain_index,
  output logic                                                      commit_write,
  output logic [LOCAL_BITS-1:0]                                     commit_local,
  output logic [SEQUENCE_BITS-1:0]                                  commit_audited,
  output logic [CREDIT_BITS-1:0]                                    commit_total,
  output logic [WINDOW-1:0]                                         commit_clear,

  // AUDIT LANE
  output logic                                                      issue_valid,
  output logic [LOCAL_BITS+CLASS_BITS-1:0]                          issue_address,
  output logic                                                      op_write,
  output logic [COUNT_BITS-1:0]                                     op_count,
  output logic                                                      op_increment,
  output logic                                                      op_reclaim,

  // DRAIN LANE COORDINATION
  output logic                                                      lookup_reserve,
  output logic [1:0]                                                lookup_bank,
  output logic                                                      engine_reserve,
  output logic [1:0]                                                engine_bank,
  output logic                                                      kill_valid,
  output logic [LOCAL_BITS-1:0]                                     kill_local,
  input  logic                                                      pause,

  // REGISTER READ VIEW
  output logic                                                      walk_valid,
  output logic [LOCAL_BITS-1:0]                                     walk_local,
  output logic [WINDOW-1:0]                                         walk_drop,
  output logic [WINDOW-1:0]                                         walk_waiting,
  output logic [WINDOW-1:0][CLASS_BITS-1:0]                         walk_class,
  output logic [WINDOW-1:0][COUNT_BITS-1:0]                         walk_count,

  // REISSUES
  input  logic                                                      reissue_answered,
  input  logic [LOCAL_BITS-1:0]                                     answered_local,
  output logic                                                      lost_valid,
  output logic [LOCAL_BITS+1:0]                                     lost_address,
  output logic [REISSUE_CREDITS-1:0]                                slot_valid,
  output logic [REISSUE_CREDITS-1:0][LOCAL_BITS-1:0]                slot_local,
  output logic                                                      waiting_valid,
  output logic [LOCAL_BITS-1:0]                                     waiting_local,
  output logic [2:0]                                                waiting_count,

  // RESULTS
  output logic                                                      slice_release_valid,
  output logic [LOCAL_BITS-1:0]                                     slice_release_local,
  output logic                                                      event_reconciled,
  output logic                                                      event_reclaimed,
  output logic                                                      event_stale,
  output logic                                                      event_mismatch
);

  // LOOKUP
  // The first bundle's ledger word is read here, before the audit is judged, to meet the latency.
  logic [SEQUENCE_BITS-1:0]                  lookup_audited;
  logic [CREDIT_BITS-1:0]                    lookup_total;
  logic [2:0]                                lookup_sent;
  logic [3:0]                                lookup_low;
  logic [SEQUENCE_BITS-4:0]                  sequence_high_less;
  logic                                      lookup_near;
  logic [2:0]                                lookup_outstanding;
  logic [WINDOW-1:0][CLASS_BITS-1:0]         lookup_class;
  logic [WINDOW-1:0][COUNT_BITS-1:0]         lookup_count;
  logic [WINDOW-1:0]                         lookup_pending;

  assign lookup_audited = audited[head_local];
  assign lookup_total = credit_total[head_local];
  assign lookup_sent = sent_count[head_local] + 3'(transmit_write && transmit_local == head_local);

  // d = sequence - A is below 8 exactly when the upper bits agree after the borrow of the lower three.
  assign lookup_low = {1'b0, head_sequence[2:0]} - {1'b0, lookup_audited[2:0]};
  assign sequence_high_less = head_sequence[SEQUENCE_BITS-1:3] - 1'b1;
  assign lookup_near = lookup_low[3] ? lookup_audited[SEQUENCE_BITS-1:3] == sequence_high_less
                                     : lookup_audited[SEQUENCE_BITS-1:3] == head_sequence[SEQUENCE_BITS-1:3];
  assign lookup_outstanding = lookup_sent - lookup_audited[2:0];

  // bundles A+1 to A+4
  logic [WINDOW-1:0][CLASS_BITS-1:0]         remote_class;
  logic [WINDOW-1:0][COUNT_BITS-1:0]         remote_count;
  logic [WINDOW-1:0]                         remote_pending;

  assign remote_class = entry_class[head_local];
  assign remote_count = entry_count[head_local];
  assign remote_pending = pending[head_local];

  // An increment whose drain has read the ledger is no longer waiting, though its flag clears a cycle later.
  always_comb begin
    for (int bundle = 0; bundle < WINDOW; bundle++) begin
      lookup_class[bundle] = remote_class[2'(lookup_audited[1:0] + 2'(bundle + 1))];
      lookup_count[bundle] = remote_count[2'(lookup_audited[1:0] + 2'(bundle + 1))];
      lookup_pending[bundle] = remote_pending[2'(lookup_audited[1:0] + 2'(bundle + 1))]
        && !(drain_clear && drain_local == head_local && drain_index == 2'(lookup_audited[1:0] + 2'(bundle + 1)));
    end
  end

  // ENGINE REGISTER
  logic                                      engine_valid;
  logic                                      engine_first;
  logic [2:0]                                engine_next;      // next bundle, 1 to 4
  logic [LOCAL_BITS-1:0]                     engine_local;
  logic [SEQUENCE_BITS-1:0]                  engine_sequence;
  logic [WINDOW-1:0]                         engine_map;
  logic [CREDIT_BITS-1:0]                    engine_credits;
  logic [SEQUENCE_BITS-1:0]                  engine_audited;
  logic [CREDIT_BITS-1:0]                    engine_total;
  logic                                      engine_near;
  logic [2:0]                                engine_distance;
  logic [2:0]                                engine_outstanding;
  logic [WINDOW-1:0][CLASS_BITS-1:0]         engine_class;
  logic [WINDOW-1:0][COUNT_BITS-1:0]         engine_count;
  logic [WINDOW-1:0]                         engine_pending;
  logic                                      capture_clock;

  fcs_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    engine_local <= head_local;
    engine_sequence <= head_sequence;
    engine_map <= head_map;
    engine_credits <= head_credits;
    engine_audited <= lookup_audited;
    engine_total <= lookup_total;
    engine_near <= lookup_near;
    engine_distance <= lookup_low[2:0];
    engine_outstanding <= lookup_outstanding;
    engine_class <= lookup_class;
    engine_count <= lookup_count;
    engine_pending <= lookup_pending;
  end

  // JUDGEMENT
  logic             case_audit;
  logic             case_duplicate;
  logic [WINDOW-1:0] received;

  assign case_audit = engine_near && engine_distance != '0 && engine_distance <= engine_outstanding;
  assign case_duplicate = engine_near && engine_distance == '0;

  // bundle A+k against map bit d-k
  always_comb begin
    for (int bundle = 0; bundle < WINDOW; bundle++) begin
      received[bundle] = 3'(bundle + 1) <= engine_distance && engine_map[2'(engine_distance - 3'(bundle + 1))];
    end
  end

  // BUNDLE ISSUE
  // A lost bundle waits for a reissue credit, and at most one credit is taken a cycle.
  logic             credit;
  logic             first_go;
  logic             first_lost;
  logic [2:0]       candidate;
  logic [1:0]       candidate_slot;
  logic             candidate_received;
  logic             candidate_open;
  logic             issue_go;
  logic             issue_lost;
  logic [2:0]       advanced;
  logic             finished;
  logic             free;

  assign credit = !(&slot_valid);

  assign first_go = engine_valid && engine_first && case_audit && (received[0] || credit);
  assign first_lost = first_go && !received[0];

  assign candidate = engine_first ? 3'd2 : engine_next;
  assign candidate_slot = 2'(candidate - 1'b1);
  assign candidate_received = received[candidate_slot];
  assign candidate_open = engine_valid && !pause && case_audit && candidate <= engine_distance && (!engine_first || first_go);
  assign issue_go = candidate_open && (candidate_received || (credit && !first_lost));
  assign issue_lost = issue_go && !candidate_received;

  always_comb begin
    if (engine_first) begin
      advanced = first_go ? (issue_go ? 3'd3 : 3'd2) : 3'd1;
    end else begin
      advanced = engine_next + 3'(issue_go);
    end
  end

  assign finished = !case_audit || advanced > engine_distance;
  assign free = !engine_valid || (finished && !issue_go);

  // Back-to-back audits of one remote wait a cycle, so the second sees the state that the first commits.
  // A paused lane issues no read, and the walk and the queue head wait a cycle.
  assign take = init_done && !pause && head_valid && free && !(engine_valid && engine_first && head_local == engine_local);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
      engine_first <= 1'b0;
      engine_next <= 3'd1;
    end else if (take) begin
      engine_valid <= 1'b1;
      engine_first <= 1'b1;
      engine_next <= 3'd1;
    end else begin
      engine_valid <= engine_valid && !finished;
      engine_first <= 1'b0;
      engine_next <= advanced;
    end
  end

  // COMMIT
  always_comb begin
    commit_clear = '0;
    for (int bundle = 0; bundle < WINDOW; bundle++) begin
      if (case_audit && 3'(bundle + 1) <= engine_distance) begin
        commit_clear[2'(engine_audited[1:0] + 2'(bundle + 1))] = 1'b1;
      end
    end
  end

  assign commit_write = engine_valid && engine_first && (case_audit || case_duplicate);
  assign commit_local = engine_local;
  assign commit_audited = case_audit ? engine_sequence : engine_audited;
  assign commit_total = engine_credits;

  // AUDIT LANE
  logic                    stage_valid;
  logic                    stage_speculative;
  logic                    stage_received;
  logic [LOCAL_BITS-1:0]   stage_local;
  logic [COUNT_BITS-1:0]   stage_count;
  logic                    stage_pending;
  logic                    stage_received_now;
  logic                    stage_last;
  logic                    op_last;

  assign issue_valid = take || issue_go;
  assign issue_address = take ? {head_local, lookup_class[0]} : {engine_local, engine_class[candidate_slot]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_speculative <= take;
    stage_last <= candidate == engine_distance;
    stage_received <= candidate_received;
    stage_local <= take ? head_local : engine_local;
    stage_count <= take ? lookup_count[0] : engine_count[candidate_slot];
    stage_pending <= take ? lookup_pending[0] : engine_pending[candidate_slot];
  end

  // The speculative read is confirmed in the engine's first cycle, which is its data cycle.
  assign stage_received_now = stage_speculative ? received[0] : stage_received;
  assign op_write = stage_valid && (!stage_speculative || first_go);
  assign op_count = stage_count;
  assign op_increment = stage_pending;
  assign op_reclaim = !stage_received_now;
  assign op_last = stage_speculative ? engine_distance == 3'd1 : stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_release_valid <= 1'b0;
      event_reclaimed <= 1'b0;
    end else begin
      slice_release_valid <= op_write && stage_received_now;
      event_reclaimed <= op_write && !stage_received_now;
    end
  end

  assign event_reconciled = slice_release_valid;

  always_ff @(posedge clk) begin
    slice_release_local <= stage_local;
  end

  // DRAIN COORDINATION
  assign lookup_reserve = head_valid;
  assign lookup_bank = head_local[1:0];
  assign engine_reserve = engine_valid;
  assign engine_bank = engine_local[1:0];
  assign kill_valid = engine_valid && engine_first;
  assign kill_local = engine_local;

  // REGISTER READ VIEW
  // The walk clears its remote's flags in its first cycle and issues the bundles after it, so a ledger
  // read of that remote drops the first bundle once its write is confirmed, and later counts the
  // flagged bundles whose writes are not yet issued. Both masks stay clear outside a walk.
  assign walk_valid = engine_valid;
  assign walk_local = engine_local;
  assign walk_class = engine_class;
  assign walk_count = engine_count;

  always_comb begin
    walk_drop = '0;
    walk_waiting = '0;
    if (engine_first) begin
      walk_drop[2'(engine_audited[1:0] + 2'd1)] = first_go;
    end else begin
      for (int bundle = 0; bundle < WINDOW; bundle++) begin
        walk_waiting[bundle] = case_audit && engine_pending[bundle] && 3'(bundle + 1) >= engine_next
          && 3'(bundle + 1) <= engine_distance;
      end
    end
  end

  // REISSUE CREDITS
  logic [1:0]                      lost_bundle;
  logic                            fill_slot;
  logic                            answer_slot;

  assign lost_valid = first_lost || issue_lost;
  assign lost_bundle = first_lost ? 2'd1 : candidate[1:0];
  assign lost_address = {engine_local, 2'(engine_audited[1:0] + lost_bundle)};

  assign fill_slot = slot_valid[0];

  always_comb begin
    if (slot_valid[0] && slot_local[0] == answered_local) begin
      answer_slot = 1'b0;
    end else if (slot_valid[1] && slot_local[1] == answered_local) begin
      answer_slot = 1'b1;
    end else begin
      answer_slot = !slot_valid[0];
    end
  end

  for (genvar slot = 0; slot < REISSUE_CREDITS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
      end else if (lost_valid && fill_slot == 1'(slot)) begin
        slot_valid[slot] <= 1'b1;
      end else if (reissue_answered && answer_slot == 1'(slot)) begin
        slot_valid[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (lost_valid && fill_slot == 1'(slot)) begin
        slot_local[slot] <= engine_local;
      end
    end
  end

  // window entries still held
  assign waiting_valid = engine_valid && !engine_first;
  assign waiting_local = engine_local;
  assign waiting_count = engine_distance - engine_next + 1'b1;

  // CREDIT CHECK
  logic                      check_valid;
  logic [CREDIT_BITS-1:0]    check_total;
  logic [CREDIT_BITS-1:0]    check_credits;
  logic [COUNT_BITS+1:0]     received_sum;
  logic [COUNT_BITS+1:0]     check_sum;

  always_comb begin
    received_sum = '0;
    for (int bundle = 0; bundle < WINDOW; bundle++) begin
      if (case_audit && received[bundle]) begin
        received_sum = received_sum + (COUNT_BITS + 2)'(engine_count[bundle]);
      end
    end
  end

  // The check's events wait for the audit's last ledger write (three edges after
  // its lane cycle), so that irq shows when the audit is done. A duplicate or a
  // stale audit has no write and reports at the edge of its would-be first one.
  logic             mismatch_hold;
  logic             audit_done;
  logic [1:0]       done_delay;
  logic [1:0]       stale_delay;

  assign audit_done = (op_write && op_last) || (engine_valid && engine_first && case_duplicate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      done_delay <= '0;
      stale_delay <= '0;
      event_mismatch <= 1'b0;
      event_stale <= 1'b0;
    end else begin
      check_valid <= commit_write;
      done_delay <= {done_delay[0], audit_done};
      stale_delay <= {stale_delay[0], engine_valid && engine_first && !case_audit && !case_duplicate};
      event_mismatch <= done_delay[1] && mismatch_hold;
      event_stale <= stale_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    check_total <= engine_total;
    check_sum <= received_sum;
    check_credits <= engine_credits;
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      mismatch_hold <= check_total + CREDIT_BITS'(check_sum) != check_credits;
    end
  end

endmodule
