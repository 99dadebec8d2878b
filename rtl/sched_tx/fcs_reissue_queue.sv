// Two reissue requests from one slice, landed straight from the slice's lane.
module fcs_reissue_queue
  import fcs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // SLICE LANE
  input  logic                    slice_valid,
  input  logic [LOCAL_BITS-1:0]   slice_local,
  input  logic [CLASS_BITS-1:0]   slice_class,
  input  logic [PAIRS_BITS-1:0]   slice_pairs,

  // HEAD
  output logic                    head_valid,
  output logic [LOCAL_BITS-1:0]   head_local,
  output logic [CLASS_BITS-1:0]   head_class,
  output logic [PAIRS_BITS-1:0]   head_pairs,
  output logic [COUNT_BITS-1:0]   head_count,
  input  logic                    pop
);

  // The landing entry takes every request as it arrives. The older entry holds one that
  // waits behind another, which the two-request limit of the slice allows.
  logic                  landed;          // a request arrived in the last cycle
  logic                  landing_kept;
  logic                  landing_full;
  logic [LOCAL_BITS-1:0] landing_local;
  logic [CLASS_BITS-1:0] landing_class;
  logic [PAIRS_BITS-1:0] landing_pairs;
  logic                  older_full;
  logic [LOCAL_BITS-1:0] older_local;
  logic [CLASS_BITS-1:0] older_class;
  logic [PAIRS_BITS-1:0] older_pairs;
  logic                  pop_landing;
  logic                  pop_older;
  logic                  move;
  logic                  landing_clk;
  logic                  older_clk;

  assign landing_full = landed || landing_kept;
  assign pop_landing = pop && !older_full;
  assign pop_older = pop && older_full;
  assign move = landing_full && !pop_landing && (!older_full || pop_older);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= 1'b0;
      landing_kept <= 1'b0;
      older_full <= 1'b0;
    end else begin
      landed <= slice_valid;
      landing_kept <= landing_full && !pop_landing && !move;
      older_full <= move || older_full && !pop_older;
    end
  end

  fcs_clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (slice_valid),
    .test_enable (test_mode),
    .gated_clk   (landing_clk)
  );

  fcs_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (test_mode),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing_local <= slice_local;
    landing_class <= slice_class;
    landing_pairs <= slice_pairs;
  end

  always_ff @(posedge older_clk) begin
    older_local <= landing_local;
    older_class <= landing_class;
    older_pairs <= landing_pairs;
  end

  // HEAD
  assign head_valid = landing_full || older_full;
  assign head_local = older_full ? older_local : landing_local;
  assign head_class = older_full ? older_class : landing_class;
  assign head_pairs = older_full ? older_pairs : landing_pairs;

  always_comb begin
    head_count = '0;
    for (int pair = 0; pair < MAX_PAIRS; pair++) begin
      head_count = head_count + head_pairs[PAIRS_BITS-1-pair*PAIR_BITS-FLOW_BITS -: COUNT_BITS];
    end
  end

  // a request never lands on one still waiting
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(slice_valid && landing_full && !pop_landing && !move));
    end
  end

endmodule
