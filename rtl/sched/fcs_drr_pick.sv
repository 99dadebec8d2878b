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

  localparam int GROUPS = 8;
  localparam int MEMBERS = PORTS / GROUPS;
  localparam int FIELD_BITS = 6 + 4 + REMOTE_BITS + CLASS_BITS;

  logic [PORTS-1:0]      port_ready_q;
  logic [PORTS-1:0]      eligible;
  logic [PORTS-1:0]      spent;
  logic [PORTS-1:0]      above;
  logic [PORTS-1:0]      upper;
  logic [PORTS-1:0]      upper_first;        // first candidate of each group, above the pointer
  logic [PORTS-1:0]      all_first;          // first candidate of each group
  logic [GROUPS-1:0]     upper_found;
  logic [GROUPS-1:0]     all_found;
  logic [GROUPS-1:0]     upper_group;
  logic [GROUPS-1:0]     all_group;
  logic [GROUPS-1:0]     upper_group_prefix;
  logic [GROUPS-1:0]     all_group_prefix;
  logic                  any_upper;
  logic                  picked;
  logic [GROUPS-1:0]     winner_group;
  logic [PORTS-1:0]      winner_first;
  logic [PORTS-1:0]      winner_after;       // members above the winner, within each group
  logic [GROUPS-1:0]     group_after;        // groups above the winner's
  logic [FIELD_BITS-1:0] field [PORTS];
  logic [FIELD_BITS-1:0] upper_field [GROUPS];
  logic [FIELD_BITS-1:0] all_field [GROUPS];
  logic [FIELD_BITS-1:0] upper_selected;
  logic [FIELD_BITS-1:0] all_selected;
  logic [FIELD_BITS-1:0] selected;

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
  // Two levels of eight: each group finds its first candidate above the last grant and its first
  // overall, and the groups are then ranked the same way. The grant fields are selected inside
  // each group while the groups are ranked, which keeps the field multiplexer short.
  assign upper = grantable & above;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [MEMBERS-1:0] upper_prefix;
    logic [MEMBERS-1:0] all_prefix;

    always_comb begin
      upper_prefix[0] = upper[group*MEMBERS];
      all_prefix[0] = grantable[group*MEMBERS];
      for (int m = 1; m < MEMBERS; m++) begin
        upper_prefix[m] = upper_prefix[m-1] | upper[group*MEMBERS + m];
        all_prefix[m] = all_prefix[m-1] | grantable[group*MEMBERS + m];
      end
    end

    assign upper_first[group*MEMBERS +: MEMBERS] = upper[group*MEMBERS +: MEMBERS] & ~{upper_prefix[MEMBERS-2:0], 1'b0};
    assign all_first[group*MEMBERS +: MEMBERS] = grantable[group*MEMBERS +: MEMBERS] & ~{all_prefix[MEMBERS-2:0], 1'b0};
    assign upper_found[group] = upper_prefix[MEMBERS-1];
    assign all_found[group] = all_prefix[MEMBERS-1];

    always_comb begin
      upper_field[group] = '0;
      all_field[group] = '0;
      for (int m = 0; m < MEMBERS; m++) begin
        upper_field[group] = upper_field[group] | (field[group*MEMBERS + m] & {FIELD_BITS{upper_first[group*MEMBERS + m]}});
        all_field[group] = all_field[group] | (field[group*MEMBERS + m] & {FIELD_BITS{all_first[group*MEMBERS + m]}});
      end
    end
  end

  always_comb begin
    upper_group_prefix[0] = upper_found[0];
    all_group_prefix[0] = all_found[0];
    for (int g = 1; g < GROUPS; g++) begin
      upper_group_prefix[g] = upper_group_prefix[g-1] | upper_found[g];
      all_group_prefix[g] = all_group_prefix[g-1] | all_found[g];
    end
  end

  assign upper_group = upper_found & ~{upper_group_prefix[GROUPS-2:0], 1'b0};
  assign all_group = all_found & ~{all_group_prefix[GROUPS-2:0], 1'b0};
  assign any_upper = upper_group_prefix[GROUPS-1];
  assign picked = all_group_prefix[GROUPS-1];

  assign winner_group = any_upper ? upper_group : all_group;
  assign winner_first = any_upper ? upper_first : all_first;
  assign group_after = {any_upper ? upper_group_prefix[GROUPS-2:0] : all_group_prefix[GROUPS-2:0], 1'b0};

  for (genvar group = 0; group < GROUPS; group++) begin : g_grant
    assign grant[group*MEMBERS +: MEMBERS] = winner_first[group*MEMBERS +: MEMBERS] & {MEMBERS{winner_group[group]}};

    always_comb begin
      winner_after[group*MEMBERS] = 1'b0;
      for (int m = 1; m < MEMBERS; m++) begin
        winner_after[group*MEMBERS + m] = winner_after[group*MEMBERS + m - 1] | winner_first[group*MEMBERS + m - 1];
      end
    end
  end

  // POINTER
  // Every port above the winner, in later groups or later in its own group.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (picked) begin
      for (int g = 0; g < GROUPS; g++) begin
        above[g*MEMBERS +: MEMBERS] <= {MEMBERS{group_after[g]}} | (winner_after[g*MEMBERS +: MEMBERS] & {MEMBERS{winner_group[g]}});
      end
    end
  end

  // GRANT FIELDS
  for (genvar port = 0; port < PORTS; port++) begin : g_field
    assign field[port] = {6'(port), head_index[port*4 +: 4], head_remote[port*REMOTE_BITS +: REMOTE_BITS],
                          head_class[port*CLASS_BITS +: CLASS_BITS]};
  end

  always_comb begin
    upper_selected = '0;
    all_selected = '0;
    for (int g = 0; g < GROUPS; g++) begin
      upper_selected = upper_selected | (upper_field[g] & {FIELD_BITS{upper_group[g]}});
      all_selected = all_selected | (all_field[g] & {FIELD_BITS{all_group[g]}});
    end
  end

  assign selected = any_upper ? upper_selected : all_selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= picked;
    end
  end

  always_ff @(posedge clk) begin
    if (picked) begin
      grant_flow <= selected[FIELD_BITS-1 -: FLOW_BITS];
      grant_remote <= selected[CLASS_BITS +: REMOTE_BITS];
      grant_class <= selected[CLASS_BITS-1:0];
    end
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n)
    ((grant & (grant - 1'b1)) == '0) && ((grant & ~grantable) == '0));

endmodule
