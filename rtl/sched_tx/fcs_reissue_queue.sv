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
  input  logic                    pop
);

  // A request lands in the entry that the write pointer names and leaves from the one that the
  // read pointer names, so no request moves between entries.
  localparam int ENTRIES = 2;

  logic [ENTRIES-1:0]    full;
  logic                  write_entry;
  logic                  read_entry;
  logic [LOCAL_BITS-1:0] entry_local [ENTRIES];
  logic [CLASS_BITS-1:0] entry_class [ENTRIES];
  logic [PAIRS_BITS-1:0] entry_pairs [ENTRIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
    end else begin
      full <= (full | (slice_valid ? ENTRIES'(1) << write_entry : '0)) & ~(pop ? ENTRIES'(1) << read_entry : '0);
      write_entry <= write_entry ^ slice_valid;
      read_entry <= read_entry ^ pop;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                  entry_clk;
    logic [LOCAL_BITS-1:0] stored_local;
    logic [CLASS_BITS-1:0] stored_class;
    logic [PAIRS_BITS-1:0] stored_pairs;

    fcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_valid && write_entry == 1'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_local <= slice_local;
      stored_class <= slice_class;
      stored_pairs <= slice_pairs;
    end

    assign entry_local[entry] = stored_local;
    assign entry_class[entry] = stored_class;
    assign entry_pairs[entry] = stored_pairs;
  end

  // HEAD
  assign head_valid = |full;
  assign head_local = entry_local[read_entry];
  assign head_class = entry_class[read_entry];
  assign head_pairs = entry_pairs[read_entry];

  // a request never lands on one still waiting
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(slice_valid && full[write_entry] && !(pop && read_entry == write_entry)));
    end
  end

endmodule
