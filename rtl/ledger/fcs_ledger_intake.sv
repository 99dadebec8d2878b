// Bundle and transmit notices: sequence numbers, bundles in flight and sent-bundle log entries.
module fcs_ledger_intake
  import fcs_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,

  // NOTICES
  input  logic                                              bundle_valid,
  input  logic [1:0]                                        bundle_kind,
  input  logic [LOCAL_BITS-1:0]                             bundle_local,
  input  logic [CLASS_BITS-1:0]                             bundle_class,
  input  logic [COUNT_BITS-1:0]                             bundle_count,
  input  logic [PAIRS_BITS-1:0]                             bundle_pairs,
  input  logic                                              sent_valid,
  input  logic [LOCAL_BITS-1:0]                             sent_local,

  // REMOTE STATE
  input  logic [REMOTES_PER_SLICE-1:0][SEQUENCE_BITS-1:0]   next_sequence,
  input  logic [REMOTES_PER_SLICE-1:0][SEQUENCE_BITS-1:0]   audited,
  output logic                                              open_write,
  output logic [LOCAL_BITS-1:0]                             open_local,
  output logic [1:0]                                        open_index,
  output logic [CLASS_BITS-1:0]                             open_class,
  output logic [COUNT_BITS-1:0]                             open_count,
  output logic [SEQUENCE_BITS-1:0]                          open_next_sequence,
  output logic                                              transmit_write,
  output logic [LOCAL_BITS-1:0]                             transmit_local,

  // SENT-BUNDLE LOG
  output logic                                              log_push,
  output logic [LOCAL_BITS+1:0]                             log_address,
  output logic [CLASS_BITS+PAIRS_BITS-1:0]                  log_data,

  // ANSWERS TO SLICE REQUESTS
  output logic                                              reissue_answered,
  output logic                                              request_answered,
  output logic [LOCAL_BITS-1:0]                             answered_local,

  // SEQUENCE ANSWER
  output logic                                              slice_sequence_valid,
  output logic [SEQUENCE_BITS-1:0]                          slice_sequence
);

  // INPUT REGISTERS
  logic                     arrival_valid;
  logic [1:0]               arrival_kind;
  logic [LOCAL_BITS-1:0]    arrival_local;
  logic [CLASS_BITS-1:0]    arrival_class;
  logic [COUNT_BITS-1:0]    arrival_count;
  logic [PAIRS_BITS-1:0]    arrival_pairs;
  logic                     sent_arrival;
  logic [LOCAL_BITS-1:0]    sent_arrival_local;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      sent_arrival <= 1'b0;
    end else begin
      arrival_valid <= bundle_valid;
      sent_arrival <= sent_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_kind <= bundle_kind;
    arrival_local <= bundle_local;
    arrival_class <= bundle_class;
    arrival_count <= bundle_count;
    arrival_pairs <= bundle_pairs;
    sent_arrival_local <= sent_local;
  end

  // SEQUENCE ASSIGNMENT
  // The remote's entry is written a cycle after its sequence is read. A second notice of the
  // same remote in that cycle takes the sequence from the write still waiting.
  logic                     opens;
  logic                     pending_write;
  logic [LOCAL_BITS-1:0]    pending_local;
  logic [CLASS_BITS-1:0]    pending_class;
  logic [COUNT_BITS-1:0]    pending_count;
  logic [SEQUENCE_BITS-1:0] following;
  logic [SEQUENCE_BITS-1:0] sequence_number;

  assign opens = arrival_valid && (arrival_kind == NOTICE_BUNDLE || arrival_kind == NOTICE_REISSUE);
  assign following = slice_sequence + 1'b1;
  assign sequence_number = (pending_write && pending_local == arrival_local) ? following : next_sequence[arrival_local];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_sequence_valid <= 1'b0;
      pending_write <= 1'b0;
    end else begin
      slice_sequence_valid <= opens;
      pending_write <= opens;
    end
  end

  always_ff @(posedge clk) begin
    slice_sequence <= sequence_number;
    pending_local <= arrival_local;
    pending_class <= arrival_class;
    pending_count <= arrival_count;
  end

  assign open_write = pending_write;
  assign open_local = pending_local;
  assign open_index = slice_sequence[1:0];
  assign open_class = pending_class;
  assign open_count = pending_count;
  assign open_next_sequence = following;

  // window check
  logic [SEQUENCE_BITS-1:0] unaudited;

  assign unaudited = sequence_number - audited[arrival_local];

  always_ff @(posedge clk) begin
    if (rst_n && opens) begin
      assert (unaudited != '0 && unaudited <= SEQUENCE_BITS'(WINDOW));
    end
  end

  // LOG WORD
  assign log_push = opens;
  assign log_address = {arrival_local, sequence_number[1:0]};
  assign log_data = {arrival_class, arrival_pairs};

  // CREDITS RETURNED
  assign reissue_answered = arrival_valid && arrival_kind == NOTICE_REISSUE;
  assign request_answered = arrival_valid && arrival_kind == NOTICE_REQUEST_TAKEN;
  assign answered_local = arrival_local;

  // TRANSMITTED BUNDLES
  assign transmit_write = sent_arrival;
  assign transmit_local = sent_arrival_local;

endmodule
