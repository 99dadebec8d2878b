// Rotating check of each port's head flow against the builder's window-full map and open bundles.
module fcs_room_scan
  import fcs_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [PORTS*REMOTE_BITS-1:0]   head_remote,
  input  logic [PORTS*CLASS_BITS-1:0]    head_class,
  input  logic [PORTS-1:0]               room_needed,
  input  logic [REMOTES-1:0]             remote_full,
  input  logic [OPEN_SLOTS-1:0]          slot_valid,
  input  logic [OPEN_SLOTS*REMOTE_BITS-1:0] slot_remote,
  input  logic [OPEN_SLOTS*CLASS_BITS-1:0]  slot_class,
  input  logic [OPEN_SLOTS-1:0]          slot_room,
  output logic [PORTS-1:0]               room_write,
  output logic [PORTS-1:0]               room_value
);

  // Two checkers each look at one port of their group of 32 every cycle. A new head, whose room
  // is not known yet, is checked first, otherwise the group is refreshed in turn. Heads change at
  // most once a cycle in steady state, so a new head waits about one cycle and a loaded head's
  // flag is refreshed every 32 to 64 cycles. A stale "room" costs a grant that the builder gives
  // back, and a stale "no room" passes a head over early.
  localparam int UNITS = 2;
  localparam int GROUP = PORTS / UNITS;

  logic [4:0] position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position <= position + 5'd1;
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic [GROUP-1:0]       needed;
    logic [REMOTE_BITS-1:0] remote;
    logic [CLASS_BITS-1:0]  traffic_class;
    logic                   full;
    logic                   open_room;

    assign needed = room_needed[unit*GROUP +: GROUP];

    logic [15:0]            low_prefix;
    logic [15:0]            high_prefix;
    logic [15:0]            low_first;
    logic [15:0]            high_first;
    logic [GROUP-1:0]       chosen;

    fcs_prefix_or16 u_low (
      .value  (needed[15:0]),
      .prefix (low_prefix)
    );

    fcs_prefix_or16 u_high (
      .value  (needed[31:16]),
      .prefix (high_prefix)
    );

    assign low_first = needed[15:0] & ~{low_prefix[14:0], 1'b0};
    assign high_first = needed[31:16] & ~{high_prefix[14:0], 1'b0};

    always_comb begin
      if (low_prefix[15]) begin
        chosen = {16'd0, low_first};
      end else if (high_prefix[15]) begin
        chosen = {high_first, 16'd0};
      end else begin
        chosen = GROUP'(1) << position;
      end
    end

    always_comb begin
      remote = '0;
      traffic_class = '0;
      for (int m = 0; m < GROUP; m++) begin
        if (chosen[m]) begin
          remote = remote | head_remote[(unit*GROUP + m)*REMOTE_BITS +: REMOTE_BITS];
          traffic_class = traffic_class | head_class[(unit*GROUP + m)*CLASS_BITS +: CLASS_BITS];
        end
      end
    end
    assign full = ({1'b0, remote} >= 9'(REMOTES)) | remote_full[remote];

    always_comb begin
      open_room = 1'b0;
      for (int s = 0; s < OPEN_SLOTS; s++) begin
        if (slot_valid[s] & slot_room[s]
            & (slot_remote[s*REMOTE_BITS +: REMOTE_BITS] == remote)
            & (slot_class[s*CLASS_BITS +: CLASS_BITS] == traffic_class)) begin
          open_room = 1'b1;
        end
      end
    end

    for (genvar member = 0; member < GROUP; member++) begin : g_member
      assign room_write[unit*GROUP + member] = chosen[member];
      assign room_value[unit*GROUP + member] = ~full | open_room;
    end
  end

endmodule
