// Sends queued frames on the MAC transmit stream, one beat a cycle, with the CRC-32 in the last beat.
module fcs_frame_transmitter
  import fcs_pkg::*;
#(
  localparam int FRAME_IMAGE_BITS = 48 + MAX_RECORDS * (2 + FLOW_BITS)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // FRAME QUEUE
  input  logic                          read_valid,
  input  logic [1:0]                    read_last_beat,
  input  logic [FRAME_IMAGE_BITS-1:0]   read_image,
  output logic                          read_want,
  output logic                          read_blank,
  output logic                          take,

  // AUDIT REQUESTS
  input  logic                          request_write,
  input  logic [REMOTE_BITS-1:0]        request_write_remote,
  input  logic [SEQUENCE_BITS-1:0]      request_write_sequence,
  output logic                          request_room,

  // MAC TRANSMIT
  output logic [127:0]                  tx_tdata,
  output logic [15:0]                   tx_tkeep,
  output logic                          tx_tlast,
  output logic                          tx_tvalid,
  input  logic                          tx_tready,

  // SENT FRAMES
  output logic                          sent_valid,
  output logic [REMOTE_BITS-1:0]        sent_remote,
  output logic                          event_frame,
  output logic                          event_audit_request
);

  localparam int BEAT_BITS = 128;
  localparam int CRC_BITS = 32;
  localparam int REST_BITS = FRAME_IMAGE_BITS - BEAT_BITS;
  localparam int REQUEST_ENTRIES = 4;
  localparam int REQUESTS_AHEAD = 4;    // request frames in a row that may pass a waiting bundle frame

  // AUDIT REQUEST FRAMES
  // A request waits here, not in the frame buffer, and goes out at the next frame boundary ahead
  // of the bundle frames waiting there. The count misses the request in the notice register, so
  // one entry is kept for it.
  logic [REQUEST_ENTRIES-1:0] request_full;
  logic [1:0]                 request_write_entry;
  logic [1:0]                 request_read_entry;
  logic [2:0]                 request_count;
  logic                       request_valid;
  logic                       load_request;
  logic [REMOTE_BITS-1:0]     entry_remote [REQUEST_ENTRIES];
  logic [SEQUENCE_BITS-1:0]   entry_sequence [REQUEST_ENTRIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_full <= '0;
      request_write_entry <= '0;
      request_read_entry <= '0;
      request_count <= '0;
    end else begin
      request_full <= (request_full | (request_write ? REQUEST_ENTRIES'(1) << request_write_entry : '0))
                    & ~(load_request ? REQUEST_ENTRIES'(1) << request_read_entry : '0);
      request_write_entry <= request_write_entry + 2'(request_write);
      request_read_entry <= request_read_entry + 2'(load_request);
      request_count <= request_count + 3'(request_write) - 3'(load_request);
    end
  end

  for (genvar entry = 0; entry < REQUEST_ENTRIES; entry++) begin : g_request
    logic                     entry_clk;
    logic [REMOTE_BITS-1:0]   stored_remote;
    logic [SEQUENCE_BITS-1:0] stored_sequence;

    fcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (request_write && request_write_entry == 2'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_remote <= request_write_remote;
      stored_sequence <= request_write_sequence;
    end

    assign entry_remote[entry] = stored_remote;
    assign entry_sequence[entry] = stored_sequence;
  end

  assign request_valid = |request_full;
  assign request_room = request_count < 3'(REQUEST_ENTRIES - 1);

  // a request never lands on one still waiting
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(request_write && request_full[request_write_entry]));
    end
  end

  // CURRENT FRAME
  // The beat to send sits in its own register and the rest of the image shifts into it,
  // so the CRC reads a register and not a beat select.
  logic                   frame_valid;
  logic                   frame_clk;
  logic [BEAT_BITS-1:0]   frame_beat;
  logic [REST_BITS-1:0]   frame_rest;
  logic [1:0]             frame_left;     // beats after this one
  logic [CRC_BITS-1:0]    frame_crc;
  logic [CRC_BITS-1:0]    frame_carry;    // last 32 bits of the beat before
  logic                   frame_bundle;
  logic [REMOTE_BITS-1:0] frame_remote;
  logic                   skid_valid;
  logic                   produce;
  logic                   last;
  logic                   boundary;
  logic                   refill;         // the gate opens only to load a new frame
  logic [2:0]             passed;         // request frames sent in a row past a waiting bundle frame
  logic                   request_first;
  logic [CRC_BITS-1:0]    crc_next;
  logic [BEAT_BITS-1:0]   beat_out;

  assign produce = frame_valid && !skid_valid;
  assign last = frame_left == '0;
  assign refill = !frame_valid || last;
  assign boundary = !frame_valid || produce && last;

  // A waiting request goes next unless it would be the fifth in a row to pass a bundle frame,
  // so that bundle frames keep moving while timers keep raising requests.
  assign request_first = request_valid && !(read_valid && passed == 3'(REQUESTS_AHEAD));
  assign load_request = request_first && boundary;
  assign take = read_valid && !request_first && boundary;
  assign read_blank = request_first;
  assign read_want = take || !frame_valid || (produce ? frame_left <= 2'd1 : last);

  // The frame is hashed as if it began with four zero bytes, from a start value that those
  // bytes take to all ones. Each beat then hashes the 32 bits held back from the beat before
  // and its own first 96 bits, so one 128-bit update serves every beat, the last included.
  localparam logic [CRC_BITS-1:0] CRC_START = 32'h9226F562;

  fcs_crc32_update128 u_crc (
    .crc_in  (frame_crc),
    .data    ({frame_carry, frame_beat[BEAT_BITS-1:CRC_BITS]}),
    .crc_out (crc_next)
  );

  assign beat_out = last ? {frame_beat[BEAT_BITS-1:CRC_BITS], ~crc_next} : frame_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else if (take || load_request) begin
      frame_valid <= 1'b1;
    end else if (produce && last) begin
      frame_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed <= '0;
    end else if (take) begin
      passed <= '0;
    end else if (load_request && read_valid) begin
      passed <= passed + 3'd1;
    end
  end

  fcs_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (take || load_request || produce && !last),
    .test_enable (test_mode),
    .gated_clk   (frame_clk)
  );

  // AUDIT REQUEST BEAT
  // The frame buffer reads zero while a request is chosen, beat count included, so the request's
  // fields are ORed in after the bank select rather than selected against the macros' data.
  logic [BEAT_BITS-1:0] request_beat;
  logic [BEAT_BITS-1:0] load_beat;

  always_comb begin
    request_beat = '0;
    request_beat[BEAT_BITS-1 -: 4] = TYPE_AUDIT_REQUEST;
    request_beat[BEAT_BITS-9 -: REMOTE_BITS] = entry_remote[request_read_entry];
    request_beat[BEAT_BITS-33 -: SEQUENCE_BITS] = entry_sequence[request_read_entry];
  end

  assign load_beat = read_image[FRAME_IMAGE_BITS-1 -: BEAT_BITS] | request_beat & {BEAT_BITS{request_first}};

  // The frame registers take the new frame whenever the gate opens on an empty or finished
  // frame, which is exactly when take or load_request is high. That keeps the late take off the
  // wide select.
  always_ff @(posedge frame_clk) begin
    if (refill) begin
      frame_beat <= load_beat;
      frame_rest <= read_image[REST_BITS-1:0];
      frame_left <= read_last_beat;
      frame_crc <= CRC_START;
      frame_carry <= '0;
      frame_bundle <= !request_first;
      frame_remote <= load_beat[BEAT_BITS-9 -: REMOTE_BITS];
    end else begin
      frame_beat <= {frame_rest, (BEAT_BITS - REST_BITS)'(0)};
      frame_rest <= '0;
      frame_left <= frame_left - 2'd1;
      frame_crc <= crc_next;
      frame_carry <= frame_beat[CRC_BITS-1:0];
    end
  end

  // OUTPUT AND SKID REGISTERS
  // tready only steers these registers. The frame logic sees the registered skid state,
  // so a beat made while the output waits lands in the skid register.
  logic                   output_open;
  logic                   accept;
  logic [BEAT_BITS-1:0]   skid_data;
  logic                   skid_last;
  logic                   skid_bundle;
  logic [REMOTE_BITS-1:0] skid_remote;
  logic                   out_bundle;
  logic [BEAT_BITS-1:0]   tx_data_inverted;  // held inverted, so the port takes the flops' inverted output
  logic [REMOTE_BITS-1:0] out_remote;

  assign output_open = !tx_tvalid || tx_tready;
  assign accept = tx_tvalid && tx_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_open) begin
      tx_tvalid <= skid_valid || produce;
      skid_valid <= 1'b0;
    end else if (produce) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_tlast <= 1'b0;
    end else if (output_open && skid_valid) begin
      tx_tlast <= skid_last;
    end else if (output_open && produce) begin
      tx_tlast <= last;
    end
  end

  // The beat registers sit behind clock gates, so they need no hold path.
  logic output_clk;
  logic skid_clk;

  fcs_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_open && (skid_valid || produce)),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  fcs_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!output_open && produce),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      tx_data_inverted <= ~skid_data;
      out_bundle <= skid_bundle;
      out_remote <= skid_remote;
    end else begin
      tx_data_inverted <= ~beat_out;
      out_bundle <= frame_bundle;
      out_remote <= frame_remote;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_out;
    skid_last <= last;
    skid_bundle <= frame_bundle;
    skid_remote <= frame_remote;
  end

  assign tx_tdata = ~tx_data_inverted;

  // Every beat is whole, so the byte enables follow the valid register.
  assign tx_tkeep = {16{tx_tvalid}};

  // SENT FRAMES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      event_audit_request <= 1'b0;
    end else begin
      sent_valid <= accept && tx_tlast && out_bundle;
      event_audit_request <= accept && tx_tlast && !out_bundle;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && tx_tlast) begin
      sent_remote <= out_remote;
    end
  end

  assign event_frame = sent_valid;

endmodule
