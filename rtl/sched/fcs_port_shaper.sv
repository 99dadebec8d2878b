// Token bucket for one egress port, refilled through a 16-bit fraction.
module fcs_port_shaper
  import fcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // CONFIGURATION
  input  logic        config_write,
  input  logic [23:0] config_data,         // {bucket, rate}
  input  logic        config_shaped,       // rate is not zero
  input  logic        config_bucket_zero,  // bucket is zero and counts as 1
  output logic [15:0] rate,
  output logic [7:0]  bucket,

  // PICK
  input  logic        grant,
  output logic        token,
  output logic        last_token
);

  logic        config_clock;
  logic        shaped;
  logic        bucket_zero;
  logic [15:0] fraction;
  logic [7:0]  tokens;
  logic [16:0] fraction_sum;
  logic        carry;
  logic [7:0]  bucket_limit;
  logic [7:0]  config_limit;
  logic [7:0]  cap;
  logic [7:0]  tokens_up;
  logic [7:0]  tokens_down;
  logic [7:0]  kept;
  logic [7:0]  spent;
  logic [7:0]  kept_clipped;
  logic [7:0]  spent_clipped;

  // CONFIGURATION
  fcs_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!rst_n) begin
      rate <= '0;
      bucket <= '0;
      shaped <= 1'b0;
      bucket_zero <= 1'b1;
    end else begin
      rate <= config_data[15:0];
      bucket <= config_data[23:16];
      shaped <= config_shaped;
      bucket_zero <= config_bucket_zero;
    end
  end

  assign bucket_limit = {bucket[7:1], bucket[0] | bucket_zero};
  assign config_limit = {config_data[23:17], config_data[16] | config_bucket_zero};

  // REFILL
  assign fraction_sum = {1'b0, fraction} + {1'b0, rate};
  assign carry = fraction_sum[16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fraction <= '0;
    end else begin
      fraction <= fraction_sum[15:0];
    end
  end

  // TOKENS
  // A refill into a full bucket is lost, and a grant with a refill leaves the count alone. Both
  // outcomes are clipped before the grant selects one, so a write clips to the new bucket in the
  // same cycle. An unshaped port keeps its bucket full, so shaping starts from a full bucket.
  assign cap = config_write ? config_limit : bucket_limit;
  assign tokens_up = (tokens == bucket_limit) ? tokens : tokens + 8'd1;
  assign tokens_down = tokens - 8'd1;
  assign kept = carry ? tokens_up : tokens;
  assign spent = carry ? tokens : tokens_down;
  assign kept_clipped = (config_write & (kept > config_limit)) ? config_limit : kept;
  assign spent_clipped = (config_write & (spent > config_limit)) ? config_limit : spent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= 8'd1;
    end else if (~shaped) begin
      tokens <= cap;
    end else if (grant) begin
      tokens <= spent_clipped;
    end else begin
      tokens <= kept_clipped;
    end
  end

  assign token = ~shaped | (tokens != '0);
  assign last_token = shaped & (tokens == 8'd1);

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n) !(grant && shaped && (tokens == '0)));

endmodule
