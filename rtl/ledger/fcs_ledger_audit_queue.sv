// Audit queue: a head register that the engine reads directly, a buffer behind it, and the queue's credits.
module fcs_ledger_audit_queue
  import fcs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          init_done,

  // AUDITS
  input  logic                          audit_valid,
  input  logic [LOCAL_BITS-1:0]         audit_local,
  input  logic [SEQUENCE_BITS-1:0]      audit_sequence,
  input  logic [WINDOW-1:0]             audit_map,
  input  logic [CREDIT_BITS-1:0]        audit_credits,

  // HEAD
  output logic                          head_valid,
  output logic [LOCAL_BITS-1:0]         head_local,
  output logic [SEQUENCE_BITS-1:0]      head_sequence,
  output logic [WINDOW-1:0]             head_map,
  output logic [CREDIT_BITS-1:0]        head_credits,
  input  logic                          take,

  output logic                          slice_audit_credit
);

  localparam int AUDIT_BITS = LOCAL_BITS + SEQUENCE_BITS + WINDOW + CREDIT_BITS;
  localparam int BUFFER_DEPTH = AUDIT_QUEUE_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);
  localparam int COUNT_WIDTH = $clog2(BUFFER_DEPTH + 1);

  // BUFFER
  // Every arriving audit is written at the tail, and the tail moves on only when the audit does not
  // go straight to the head. That keeps the engine's take out of the buffer's clock gates.
  logic [AUDIT_BITS-1:0]                    arrival;
  logic [BUFFER_DEPTH-1:0][AUDIT_BITS-1:0]  buffer;
  logic [POINTER_BITS-1:0]                  buffer_head;
  logic [POINTER_BITS-1:0]                  buffer_tail;
  logic [COUNT_WIDTH-1:0]                   buffer_count;
  logic                                     buffered;
  logic                                     load;
  logic                                     push;
  logic                                     pop;

  assign arrival = {audit_local, audit_sequence, audit_map, audit_credits};
  assign buffered = buffer_count != '0;
  assign load = take || !head_valid;
  assign pop = load && buffered;
  assign push = audit_valid && !(load && !buffered);

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(BUFFER_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (pop) begin
        buffer_head <= advance(buffer_head);
      end
      if (push) begin
        buffer_tail <= advance(buffer_tail);
      end
      buffer_count <= buffer_count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  for (genvar position = 0; position < BUFFER_DEPTH; position++) begin : g_entry
    logic                  entry_enable;
    logic                  entry_clock;
    logic [AUDIT_BITS-1:0] entry_register;

    assign entry_enable = audit_valid && buffer_tail == POINTER_BITS'(position);

    fcs_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_register <= arrival;
    end

    assign buffer[position] = entry_register;
  end

  // HEAD
  // An audit into an empty queue goes to the head at the input edge, so it is not delayed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= buffered || audit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {head_local, head_sequence, head_map, head_credits} <= buffered ? buffer[buffer_head] : arrival;
    end
  end

  // CREDITS
  logic [$clog2(AUDIT_QUEUE_DEPTH + 1)-1:0] initial_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_credits <= ($clog2(AUDIT_QUEUE_DEPTH + 1))'(AUDIT_QUEUE_DEPTH);
    end else if (init_done && !take && initial_credits != '0) begin
      initial_credits <= initial_credits - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_audit_credit <= 1'b0;
    end else begin
      slice_audit_credit <= take || (init_done && initial_credits != '0);
    end
  end

endmodule
