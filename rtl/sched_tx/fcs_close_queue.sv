// Closed bundles waiting for a notice slot, in close order.
module fcs_close_queue
  import fcs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // PUSH FROM THE BUILDER
  input  logic                          push,
  input  logic [REMOTE_BITS-1:0]        push_remote,
  input  logic [CLASS_BITS-1:0]         push_class,
  input  logic [COUNT_BITS-1:0]         push_count,
  input  logic [MAX_PAIRS*FLOW_BITS-1:0] push_flows,
  input  logic [2*MAX_RECORDS-1:0]      push_order,
  output logic                          room,
  output logic                          low,
  output logic                          stall,

  // HEAD
  output logic                          head_valid,
  output logic [REMOTE_BITS-1:0]        head_remote,
  output logic [CLASS_BITS-1:0]         head_class,
  output logic [COUNT_BITS-1:0]         head_count,
  output logic [MAX_PAIRS*FLOW_BITS-1:0] head_flows,
  output logic [2*MAX_RECORDS-1:0]      head_order,
  input  logic                          pop
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 3;
  localparam int FILL_BITS = 4;
  localparam int FLOWS_BITS = MAX_PAIRS * FLOW_BITS;

  // The stall is raised at this fill so that the grants still to be placed after it
  // (two in the builder and three from the pick) can each push one close.
  localparam int GRANTS_IN_FLIGHT = 5;
  localparam int STALL_FILL = DEPTH - GRANTS_IN_FLIGHT;

  // POINTERS AND FILL
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [FILL_BITS-1:0]    fill;
  logic [FILL_BITS-1:0]    fill_next;

  assign fill_next = fill + FILL_BITS'(push) - FILL_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      stall <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      fill <= fill_next;
      // The pop of the same cycle counts. Without it an audit request notice that kept
      // one close waiting was enough to stop the pick for a cycle with two bundles held.
      stall <= fill_next >= FILL_BITS'(STALL_FILL);
    end
  end

  assign room = fill != FILL_BITS'(DEPTH);
  assign low = fill < FILL_BITS'(STALL_FILL - 1);
  assign head_valid = fill != '0;

  // ENTRIES
  logic [REMOTE_BITS-1:0]   entry_remote [DEPTH];
  logic [CLASS_BITS-1:0]    entry_class [DEPTH];
  logic [COUNT_BITS-1:0]    entry_count [DEPTH];
  logic [FLOWS_BITS-1:0]    entry_flows [DEPTH];
  logic [2*MAX_RECORDS-1:0] entry_order [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                     entry_clk;
    logic [REMOTE_BITS-1:0]   stored_remote;
    logic [CLASS_BITS-1:0]    stored_class;
    logic [COUNT_BITS-1:0]    stored_count;
    logic [FLOWS_BITS-1:0]    stored_flows;
    logic [2*MAX_RECORDS-1:0] stored_order;

    fcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_remote <= push_remote;
      stored_class <= push_class;
      stored_count <= push_count;
      stored_flows <= push_flows;
      stored_order <= push_order;
    end

    assign entry_remote[entry] = stored_remote;
    assign entry_class[entry] = stored_class;
    assign entry_count[entry] = stored_count;
    assign entry_flows[entry] = stored_flows;
    assign entry_order[entry] = stored_order;
  end

  assign head_remote = entry_remote[read_pointer];
  assign head_class = entry_class[read_pointer];
  assign head_count = entry_count[read_pointer];
  assign head_flows = entry_flows[read_pointer];
  assign head_order = entry_order[read_pointer];

endmodule
