module fcs_tb_mac_tx
  import fcs_pkg::*;
  import fcs_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] tdata,
  input  logic [15:0]  tkeep,
  input  logic         tlast,
  input  logic         tvalid,
  output logic         tready
);

  localparam int MAX_BEATS = 3;

  int           ready_percent;             // chance of ready in a cycle, 100 for always
  longint       stall_until;               // ready held low until this cycle
  Rng           rng;
  logic [383:0] frame_bits;
  int           beats;
  int           reset_edges;
  logic         held_valid;
  logic [144:0] held_beat;

  initial begin
    tready = 1'b1;
    ready_percent = 100;
    stall_until = 0;
    rng = new(64'h7A11_0C0D);
    frame_bits = '0;
    beats = 0;
    reset_edges = 0;
    held_valid = 1'b0;
    held_beat = '0;
  end

  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;

    if (checks_on) begin
      // stream rules
      if (tvalid && tkeep !== 16'hFFFF) begin
        fail($sformatf("mac_tx_tkeep is 0x%04h", tkeep));
      end
      if (held_valid && (!tvalid || {tdata, tkeep, tlast} !== held_beat)) begin
        fail("mac_tx beat withdrawn or changed before it was accepted");
      end
      if (!rst_n && reset_edges >= STREAM_RESET_EDGES && tvalid) begin
        fail("mac_tx_tvalid high while rst_n is low");
      end

      // frames
      if (!rst_n) begin
        beats = 0;
      end else if (tvalid && tready) begin
        if (beats < MAX_BEATS) begin
          frame_bits[383 - 128 * beats -: 128] = tdata;
        end
        beats++;
        sb.last_tx_beat = cycle;
        if (tlast) begin
          if (beats > MAX_BEATS) begin
            fail($sformatf("mac_tx frame of %0d beats", beats));
          end else begin
            sb.frame(frame_bits, beats);
          end
          frame_bits = '0;
          beats = 0;
        end
      end
    end
    held_valid <= tvalid && !tready && rst_n;
    held_beat <= {tdata, tkeep, tlast};

    if (longint'(cycle) < stall_until) begin
      tready <= 1'b0;
    end else begin
      tready <= (ready_percent >= 100) || rng.chance(ready_percent);
    end
  end

endmodule
