// Sent-bundle log: one log word for each bundle in flight, read back to reissue a lost bundle.
module fcs_ledger_log
  import fcs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic                                  init_done,

  // NEW LOG WORDS
  input  logic                                  push,
  input  logic [LOCAL_BITS+1:0]                 push_address,
  input  logic [CLASS_BITS+PAIRS_BITS-1:0]      push_data,

  // LOST BUNDLES
  input  logic                                  lost_valid,
  input  logic [LOCAL_BITS+1:0]                 lost_address,

  // TO THE SCHEDULER
  output logic                                  slice_reissue_valid,
  output logic [LOCAL_BITS-1:0]                 slice_reissue_local,
  output logic [CLASS_BITS-1:0]                 slice_reissue_class,
  output logic [PAIRS_BITS-1:0]                 slice_reissue_pairs,
  output logic                                  slice_hold
);

  localparam int ADDRESS_BITS = LOCAL_BITS + 2;
  localparam int DATA_BITS = CLASS_BITS + PAIRS_BITS;
  localparam int BUFFER_DEPTH = 8;
  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);

  // Hold is raised at four waiting words. Four more can still arrive before the scheduler stops: one in the
  // intake, one on the ports, and the two that the scheduler may send after it first sees hold.
  localparam int HOLD_LEVEL = BUFFER_DEPTH - 4;

  // READ QUEUE
  logic [REISSUE_CREDITS-1:0][ADDRESS_BITS-1:0] lost;
  logic                                         lost_head;
  logic                                         lost_tail;
  logic [1:0]                                   lost_count;
  logic [ADDRESS_BITS-1:0]                      read_address;
  logic                                         reading;

  assign reading = lost_count != '0;
  assign read_address = lost[lost_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_head <= 1'b0;
      lost_tail <= 1'b0;
      lost_count <= '0;
    end else begin
      lost_head <= lost_head ^ reading;
      lost_tail <= lost_tail ^ lost_valid;
      lost_count <= lost_count + 2'(lost_valid) - 2'(reading);
    end
  end

  always_ff @(posedge clk) begin
    if (lost_valid) begin
      lost[lost_tail] <= lost_address;
    end
  end

  // WRITE BUFFER
  // Reads go first: a lost bundle's word must be read before a later bundle of its remote can reuse the entry.
  logic [BUFFER_DEPTH-1:0][ADDRESS_BITS-1:0]  buffer_address;
  logic [BUFFER_DEPTH-1:0][DATA_BITS-1:0]     buffer_data;
  logic [POINTER_BITS-1:0]                    buffer_head;
  logic [POINTER_BITS-1:0]                    buffer_tail;
  logic [POINTER_BITS:0]                      buffer_count;
  logic                                       writing;

  assign writing = !reading && buffer_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      buffer_head <= buffer_head + POINTER_BITS'(writing);
      buffer_tail <= buffer_tail + POINTER_BITS'(push);
      buffer_count <= buffer_count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(writing);
    end
  end

  for (genvar position = 0; position < BUFFER_DEPTH; position++) begin : g_buffer
    logic entry_enable;
    logic entry_clock;

    assign entry_enable = push && buffer_tail == POINTER_BITS'(position);

    fcs_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    logic [ADDRESS_BITS-1:0] address_register;
    logic [DATA_BITS-1:0]    data_register;

    always_ff @(posedge entry_clock) begin
      address_register <= push_address;
      data_register <= push_data;
    end

    assign buffer_address[position] = address_register;
    assign buffer_data[position] = data_register;
  end

  // LOG MEMORY
  logic [63:0] memory_read_data;

  fcs_ram_256x64 u_log (
    .clk          (clk),
    .chip_enable  (reading || writing),
    .write_enable (writing),
    .address      (reading ? read_address : buffer_address[buffer_head]),
    .write_data   ({1'b0, buffer_data[buffer_head]}),
    .read_data    (memory_read_data)
  );

  // FORWARDING
  // A word still in the buffer is taken from there, the youngest copy first. The buffer is searched in
  // the cycle after the read: no entry that was waiting at the read can leave or change by then.
  logic                     fetch_valid;
  logic [ADDRESS_BITS-1:0]  fetch_address;
  logic [POINTER_BITS-1:0]  fetch_tail;
  logic [POINTER_BITS:0]    fetch_count;
  logic [BUFFER_DEPTH-1:0]  match;
  logic                     forward;
  logic [POINTER_BITS-1:0]  forward_position;
  logic [DATA_BITS-1:0]     fetched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    fetch_address <= read_address;
    fetch_tail <= buffer_tail;
    fetch_count <= buffer_count;
  end

  always_comb begin
    for (int position = 0; position < BUFFER_DEPTH; position++) begin
      match[position] = buffer_address[position] == fetch_address;
    end
  end

  always_comb begin
    forward = 1'b0;
    forward_position = '0;
    for (int age = BUFFER_DEPTH - 1; age >= 0; age--) begin
      if ((POINTER_BITS + 1)'(age) < fetch_count && match[POINTER_BITS'(fetch_tail - POINTER_BITS'(age + 1))]) begin
        forward = 1'b1;
        forward_position = POINTER_BITS'(fetch_tail - POINTER_BITS'(age + 1));
      end
    end
  end

  assign fetched = forward ? buffer_data[forward_position] : memory_read_data[DATA_BITS-1:0];

  // REISSUE REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_reissue_valid <= 1'b0;
    end else begin
      slice_reissue_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_reissue_local <= fetch_address[ADDRESS_BITS-1:2];
    {slice_reissue_class, slice_reissue_pairs} <= fetched;
  end

  // HOLD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_hold <= 1'b1;
    end else begin
      slice_hold <= !init_done || buffer_count >= (POINTER_BITS + 1)'(HOLD_LEVEL);
    end
  end

  // CHECKS
  // The buffer never overflows, and no new log word lands on a lost bundle's word before it is read.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !writing && buffer_count == (POINTER_BITS + 1)'(BUFFER_DEPTH)));
      assert (!(push && ((lost_count != '0 && lost[lost_head] == push_address) || (lost_count == 2'd2 && lost[~lost_head] == push_address))));
    end
  end

endmodule
