// Round-robin pick of one eligible egress port a cycle, and the registered grant to the builder.
module fcs_drr_pick
  import fcs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // ELIGIBILITY TERMS
  input  logic                          enable,
  input  logic                          builder_stall,
  input  logic                          return_throttle,
  input  logic [PORTS-1:0]              port_ready,
  input  logic [PORTS-1:0]              head_ready,
  input  logic [PORTS-1:0]              token,
  input  logic [PORTS-1:0]              last_credit,
  input  logic [PORTS-1:0]              last_token,
  input  logic [PORTS-1:0]              head_changed,

  // HEAD FLOWS
  input  logic [PORTS*4-1:0]            head_index,
  input  logic [PORTS*REMOTE_BITS-1:0]  head_remote,
  input  logic [PORTS*CLASS_BITS-1:0]   head_class,

  // PICK
  output logic [PORTS-1:0]              grant,
  output logic [PORTS-1:0]              grantable,

  // GRANT TO THE BUILDER
  output logic                          grant_valid,
  output logic [FLOW_BITS-1:0]          grant_flow,
  output logic [REMOTE_BITS-1:0]        grant_remote,
  output logic [CLASS_BITS-1:0]         grant_class
);

  logic [PORTS-1:0]       port_ready_q;
  logic [PORTS-1:0]       eligible;
  logic [PORTS-1:0]       spent;
  logic [PORTS-1:0]       above;
  logic [PORTS-1:0]       upper;
  logic [PORTS-1:0]       upper_prefix;
  logic [PORTS-1:0]       all_prefix;
  logic [PORTS-1:0]       upper_first;
  logic [PORTS-1:0]       all_first;
  logic                   any_upper;
  logic [5:0]             grant_port;
  logic [3:0]             grant_index;
  logic [REMOTE_BITS-1:0] remote_selected;
  logic [CLASS_BITS-1:0]  class_selected;

  // ELIGIBILITY
  // Registered, so it lags the port state by one cycle. A port whose last grant used its last
  // token, quantum credit or backlog is masked for that cycle instead, and so is a port whose head
  // a register write has just taken away. Splitting the pick itself would grant a port twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready_q <= '0;
      eligible <= '0;
      spent <= '0;
    end else begin
      port_ready_q <= port_ready;
      eligible <= head_ready & token & port_ready_q & {PORTS{enable & ~builder_stall & ~return_throttle}};
      spent <= grant & (last_credit | last_token);
    end
  end

  assign grantable = eligible & ~spent & ~head_changed;

  // PICK
  // Two prefix-OR trees find the first candidate above the last grant and the first overall.
  assign upper = grantable & above;

  fcs_prefix_or u_upper_prefix (
    .value  (upper),
    .prefix (upper_prefix)
  );

  fcs_prefix_or u_all_prefix (
    .value  (grantable),
    .prefix (all_prefix)
  );

  assign upper_first = upper & ~{upper_prefix[PORTS-2:0], 1'b0};
  assign all_first = grantable & ~{all_prefix[PORTS-2:0], 1'b0};
  assign any_upper = upper_prefix[PORTS-1];
  assign grant = any_upper ? upper_first : all_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (all_prefix[PORTS-1]) begin
      above <= {any_upper ? upper_prefix[PORTS-2:0] : all_prefix[PORTS-2:0], 1'b0};
    end
  end

  // GRANT FIELDS
  always_comb begin
    grant_port = '0;
    grant_index = '0;
    remote_selected = '0;
    class_selected = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p]) begin
        grant_port = grant_port | 6'(p);
        grant_index = grant_index | head_index[p*4 +: 4];
        remote_selected = remote_selected | head_remote[p*REMOTE_BITS +: REMOTE_BITS];
        class_selected = class_selected | head_class[p*CLASS_BITS +: CLASS_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= all_prefix[PORTS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (all_prefix[PORTS-1]) begin
      grant_flow <= {grant_port, grant_index};
      grant_remote <= remote_selected;
      grant_class <= class_selected;
    end
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n)
    ((grant & (grant - 1'b1)) == '0) && ((grant & ~grantable) == '0));

endmodule
