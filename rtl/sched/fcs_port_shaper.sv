// Token bucket for one egress port, refilled through a 16-bit fraction.
module fcs_port_shaper
  import fcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // CONFIGURATION
  input  logic        config_write,
  input  logic [23:0] config_data,         // {bucket, rate}, zero while in reset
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
  logic [7:0]  limit;
  logic        full;
  logic [7:0]  held;
  logic        add;
  logic        take;
  logic [7:0]  tokens_next;

  // CONFIGURATION
  // The register slave zeroes the data bus in reset, so these flops need no reset term.
  fcs_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    rate <= config_data[15:0];
    bucket <= config_data[23:16];
    shaped <= config_shaped;
    bucket_zero <= config_bucket_zero;
  end

  assign limit = {bucket[7:1], bucket[0] | bucket_zero};

  // REFILL
  // The fraction is held at zero while the shaper is off.
  assign fraction_sum = {1'b0, fraction} + {1'b0, rate};
  assign carry = fraction_sum[16];

  always_ff @(posedge clk) begin
    fraction <= fraction_sum[15:0] & {16{shaped}};
  end

  // TOKENS
  // An unshaped port holds all ones, and every count is clipped to the bucket where it is used,
  // so shaping starts from a full bucket and a smaller bucket clips the count from the cycle
  // after its write. A refill into a full bucket is lost, and a grant with a refill leaves the
  // count alone, so only a grant without one can take the last token.
  assign full = tokens >= limit;
  assign held = full ? limit : tokens;
  assign add = carry & ~grant & ~full;
  assign take = grant & ~carry;
  assign tokens_next = held + {{7{take}}, add | take};

  always_ff @(posedge clk) begin
    tokens <= tokens_next | {8{~shaped}};
  end

  assign token = ~shaped | (held != '0);
  assign last_token = shaped & (held == 8'd1) & ~carry;

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n) !(grant && shaped && (held == '0)));

endmodule
