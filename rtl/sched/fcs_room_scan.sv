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
  output logic [PORTS-1:0]               room_select,
  output logic [PORTS-1:0]               room_write,
  output logic [PORTS-1:0]               room_value
);

  // Four checkers each look at one port of their group of 16 every cycle. They alternate between
  // a new head, whose room is not known yet, and the next port in turn, so a loaded head is
  // refreshed once in 32 cycles however many new heads its group loads. A check takes three
  // stages: the port and its head's remote and class are registered, then the room, and then the
  // flag is written. A port marks itself when it is selected and ignores the write if its head
  // changed in between. A stale "room" costs a grant that the builder gives back, and a stale
  // "no room" passes a head over early.
  localparam int UNITS = 4;
  localparam int GROUP = PORTS / UNITS;

  logic       refresh;
  logic [3:0] position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh <= 1'b0;
      position <= '0;
    end else begin
      refresh <= ~refresh;
      if (refresh) begin
        position <= position + 4'd1;
      end
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic [GROUP-1:0]       needed;
    logic [GROUP-1:0]       needed_prefix;
    logic [GROUP-1:0]       needed_first;
    logic [GROUP-1:0]       chosen;
    logic [3:0]             chosen_member;
    logic [REMOTE_BITS-1:0] chosen_remote;
    logic [CLASS_BITS-1:0]  chosen_class;

    logic                   lookup_valid;
    logic [3:0]             lookup_member;
    logic [REMOTE_BITS-1:0] lookup_remote;
    logic [CLASS_BITS-1:0]  lookup_class;
    logic                   full;
    logic                   open_room;

    logic                   result_valid;
    logic [3:0]             result_member;
    logic                   result_room;

    // SELECT
    assign needed = room_needed[unit*GROUP +: GROUP];

    fcs_prefix_or16 u_needed (
      .value  (needed),
      .prefix (needed_prefix)
    );

    assign needed_first = needed & ~{needed_prefix[GROUP-2:0], 1'b0};
    assign chosen = refresh ? (GROUP'(1) << position) : needed_first;

    always_comb begin
      chosen_member = '0;
      chosen_remote = '0;
      chosen_class = '0;
      for (int m = 0; m < GROUP; m++) begin
        if (chosen[m]) begin
          chosen_member = chosen_member | 4'(m);
          chosen_remote = chosen_remote | head_remote[(unit*GROUP + m)*REMOTE_BITS +: REMOTE_BITS];
          chosen_class = chosen_class | head_class[(unit*GROUP + m)*CLASS_BITS +: CLASS_BITS];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lookup_valid <= 1'b0;
      end else begin
        lookup_valid <= refresh | needed_prefix[GROUP-1];
      end
    end

    always_ff @(posedge clk) begin
      lookup_member <= chosen_member;
      lookup_remote <= chosen_remote;
      lookup_class <= chosen_class;
    end

    // LOOK UP
    assign full = ({1'b0, lookup_remote} >= 9'(REMOTES)) | remote_full[lookup_remote];

    always_comb begin
      open_room = 1'b0;
      for (int s = 0; s < OPEN_SLOTS; s++) begin
        if (slot_valid[s] & slot_room[s]
            & (slot_remote[s*REMOTE_BITS +: REMOTE_BITS] == lookup_remote)
            & (slot_class[s*CLASS_BITS +: CLASS_BITS] == lookup_class)) begin
          open_room = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_valid <= 1'b0;
      end else begin
        result_valid <= lookup_valid;
      end
    end

    always_ff @(posedge clk) begin
      result_member <= lookup_member;
      result_room <= ~full | open_room;
    end

    // WRITE
    for (genvar member = 0; member < GROUP; member++) begin : g_member
      assign room_select[unit*GROUP + member] = chosen[member];
      assign room_write[unit*GROUP + member] = result_valid & (result_member == 4'(member));
      assign room_value[unit*GROUP + member] = result_room;
    end
  end

endmodule
