module fcs_tb_mac_rx
  import fcs_pkg::*;
  import fcs_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic [127:0] tdata,
  output logic [15:0]  tkeep,
  output logic         tlast,
  output logic         tuser,
  output logic         tvalid,
  input  logic         tready
);

  localparam int BLOCKED_LIMIT = 64;       // eight queued audits of four bundles, reconciled one a cycle

  RxMessage current;
  int       reset_edges;
  longint   released;                      // first edge with rst_n high after a reset
  int       blocked;
  int       last_type;
  bit       ready_seen;

  initial begin
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    tuser = 1'b0;
    tvalid = 1'b0;
    reset_edges = 0;
    released = -1;
    blocked = 0;
    last_type = 0;
    ready_seen = 1'b0;
  end

  always @(posedge clk) begin
    // handshake
    // A beat taken on the edge that first samples rst_n low is lost with the reset; the ready checks below judge later edges.
    if (tvalid && tready && current != null) begin
      if (rst_n) begin
        sb.accepted(current);
        last_type = int'(current.data[127:124]);
      end
      current = null;
    end

    // ready rules
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    if (!rst_n) begin
      released <= -1;
      ready_seen <= 1'b0;
      last_type = 0;
    end else if (released < 0) begin
      released <= longint'(cycle);
    end
    if (checks_on) begin
      if (!rst_n && reset_edges >= STREAM_RESET_EDGES && tready) begin
        fail("mac_rx_tready high while rst_n is low");
      end
      if (rst_n && released >= 0 && tready) begin
        ready_seen <= 1'b1;
      end
      if (rst_n && released >= 0 && !ready_seen && !tready && longint'(cycle) - released > longint'(INIT_CYCLES)) begin
        fail($sformatf("mac_rx_tready still low %0d cycles after rst_n rose", longint'(cycle) - released));
        ready_seen <= 1'b1;
      end
      if (rst_n && ready_seen && !tready) begin
        blocked <= blocked + 1;
        // An audit waits for its slice's queue and a request for its flow-table bank.
        if (last_type != int'(TYPE_AUDIT) && last_type != int'(TYPE_REQUEST)) begin
          fail("mac_rx_tready low with neither an audit nor a request in the receive register");
          ready_seen <= 1'b0;
          released <= longint'(cycle);
        end
        if (blocked == BLOCKED_LIMIT) begin
          fail($sformatf("mac_rx_tready low for %0d cycles", BLOCKED_LIMIT));
        end
      end else begin
        blocked <= 0;
      end
    end

    // next beat
    if (!sb.link_up) begin
      current = null;
    end else if (current == null) begin
      current = sb.next_message();
    end
    sb.rx_busy = (current != null);
    if (current != null) begin
      tdata <= current.data;
      tkeep <= current.keep;
      tlast <= current.last;
      tuser <= current.user;
      tvalid <= 1'b1;
    end else begin
      tvalid <= 1'b0;
      tuser <= 1'b0;
    end
  end

endmodule
