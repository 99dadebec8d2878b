// Sixty-four-bit event counters, with the slice events summed over the four slices.
module fcs_event_counters
  import fcs_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  // SCHEDULER EVENTS
  input  logic              event_request,
  input  logic              event_grant,
  input  logic              event_bundle,
  input  logic              event_frame,
  input  logic              event_audit,
  input  logic              event_crc_error,
  input  logic              event_format_error,
  input  logic              event_reissue,
  input  logic              event_audit_request,
  input  logic              event_request_overflow,
  input  logic              event_grant_return,

  // SLICE EVENTS, ONE BIT A SLICE
  input  logic [SLICES-1:0] event_reconciled,
  input  logic [SLICES-1:0] event_reclaimed,
  input  logic [SLICES-1:0] event_mismatch,
  input  logic [SLICES-1:0] event_stale,
  input  logic [SLICES-1:0] event_ecc_corrected,
  input  logic [SLICES-1:0] event_ecc_uncorrectable,
  input  logic [SLICES-1:0] event_timeout,

  // COUNTER READ
  input  logic              read_enable,
  input  logic [4:0]        read_index,
  output logic [15:0]       read_low,
  output logic [47:0]       read_upper,
  output logic              read_carry,

  // INTERRUPT SOURCES
  output logic [5:0]        irq_events        // IRQ_STATUS bits 5 to 0
);

  localparam int SCHED_EVENTS = 11;
  localparam int SLICE_EVENTS = 7;

  // EVENT REGISTERS
  // The pulses come from partitions across the die, so they are registered
  // here before any counting.
  logic [SCHED_EVENTS-1:0] sched_event;
  logic [SLICES-1:0]       slice_event [SLICE_EVENTS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sched_event <= '0;
      for (int j = 0; j < SLICE_EVENTS; j++) begin
        slice_event[j] <= '0;
      end
    end else begin
      sched_event <= {event_grant_return,
                      event_request_overflow,
                      event_audit_request,
                      event_reissue,
                      event_format_error,
                      event_crc_error,
                      event_audit,
                      event_frame,
                      event_bundle,
                      event_grant,
                      event_request};
      slice_event[0] <= event_reconciled;
      slice_event[1] <= event_reclaimed;
      slice_event[2] <= event_mismatch;
      slice_event[3] <= event_stale;
      slice_event[4] <= event_ecc_corrected;
      slice_event[5] <= event_ecc_uncorrectable;
      slice_event[6] <= event_timeout;
    end
  end

  assign irq_events = {|slice_event[4],
                       |slice_event[5],
                       |slice_event[2],
                       |slice_event[3],
                       sched_event[6],
                       sched_event[5]};

  // INCREMENTS
  // Counters 0 to 8, 16 and 17 count scheduler events, 9 to 15 slice events.
  logic [2:0] increment [EVENTS];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      increment[i] = {2'b00, sched_event[i]};
    end
    for (int j = 0; j < SLICE_EVENTS; j++) begin
      increment[9 + j] = '0;
      for (int k = 0; k < SLICES; k++) begin
        increment[9 + j] = increment[9 + j] + {2'b00, slice_event[j][k]};
      end
    end
    increment[16] = {2'b00, sched_event[9]};
    increment[17] = {2'b00, sched_event[10]};
  end

  // COUNTERS
  logic [15:0]       count_low [EVENTS];
  logic [47:0]       count_upper [EVENTS];
  logic [EVENTS-1:0] count_carry;

  for (genvar i = 0; i < EVENTS; i++) begin : g_counter
    logic [16:0] low_sum;
    logic [15:0] low;
    logic        carry;
    logic [47:0] upper;
    logic        upper_clk;

    assign low_sum = {1'b0, low} + {14'd0, increment[i]};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        low <= '0;
        carry <= 1'b0;
      end else begin
        low <= low_sum[15:0];
        carry <= low_sum[16];
      end
    end

    // The upper word moves at most once in 16384 cycles, so its clock is gated
    // by the registered carry. The gate stays open in reset to clear the word.
    fcs_clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (carry | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      if (!reset_n) begin
        upper <= '0;
      end else begin
        upper <= upper + 48'd1;
      end
    end

    assign count_low[i] = low;
    assign count_carry[i] = carry;
    assign count_upper[i] = upper;
  end

  // READ MULTIPLEXER
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_low <= '0;
      read_upper <= '0;
      read_carry <= 1'b0;
      for (int i = 0; i < EVENTS; i++) begin
        if (read_index == 5'(i)) begin
          read_low <= count_low[i];
          read_upper <= count_upper[i];
          read_carry <= count_carry[i];
        end
      end
    end
  end

endmodule
