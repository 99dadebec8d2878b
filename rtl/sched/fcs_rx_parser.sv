// Receive parser: checks each 16-byte message, sends audits to the slices and credit requests to the flow table.
module fcs_rx_parser
  import fcs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       init_done,

  // MAC RECEIVE
  input  logic [127:0]               rx_tdata,
  input  logic [15:0]                rx_tkeep,
  input  logic                       rx_tlast,
  input  logic                       rx_tuser,
  input  logic                       rx_tvalid,
  output logic                       rx_tready,

  // AUDITS TO SLICES
  input  logic [SLICES-1:0]          audit_credit,
  output logic                       audit_valid,
  output logic [REMOTE_BITS-1:0]     audit_remote,
  output logic [SEQUENCE_BITS-1:0]   audit_sequence,
  output logic [WINDOW-1:0]          audit_map,
  output logic [CREDIT_BITS-1:0]     audit_credits,

  // REQUESTS TO THE FLOW TABLE
  output logic                       request_valid,
  output logic [FLOW_BITS-1:0]       request_flow,
  output logic [BACKLOG_BITS-1:0]    request_credits,
  input  logic                       request_take,

  // EVENTS
  output logic                       event_request,
  output logic                       event_audit,
  output logic                       event_crc_error,
  output logic                       event_format_error
);

  // RECEIVE REGISTER AND SKID
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_keep;
  logic         beat_last;
  logic         beat_user;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_keep;
  logic         skid_last;
  logic         skid_user;
  logic         accept;
  logic         beat_free;

  // CHECKS
  logic [31:0]  crc_update;
  logic [3:0]   beat_type;
  logic         is_request;
  logic         is_audit;
  logic [1:0]   beat_slice;
  logic         crc_bad;
  logic         format_bad;
  logic         consume;
  logic         request_space;
  logic         good_request;
  logic         good_audit;

  // AUDIT CREDITS
  logic [SLICES-1:0] audit_credit_q;
  logic [3:0]        credit_count [SLICES];
  logic              credit_ok;
  logic              audit_blocked;

  // RECEIVE REGISTER AND SKID
  // The receive register is the first stage of the audit latency budget. Because mac_rx_tready
  // is registered, a beat can arrive in the first cycle of a stall, and it waits in the skid
  // register. Ready then stays low while the skid is full or the audit in the receive register
  // still lacks credit.
  assign accept = rx_tvalid & rx_tready;
  assign beat_free = ~beat_valid | consume;
  assign audit_blocked = beat_valid & is_audit & ~credit_ok & ~audit_credit_q[beat_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      rx_tready <= 1'b0;
    end else begin
      if (beat_free) begin
        beat_valid <= skid_valid | accept;
      end
      if (beat_free) begin
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
      rx_tready <= init_done & (beat_free | ~(skid_valid | accept)) & ~audit_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_free) begin
      if (skid_valid) begin
        beat_data <= skid_data;
        beat_keep <= skid_keep;
        beat_last <= skid_last;
        beat_user <= skid_user;
      end else begin
        beat_data <= rx_tdata;
        beat_keep <= &rx_tkeep;
        beat_last <= rx_tlast;
        beat_user <= rx_tuser;
      end
    end
    // The skid register loads whenever it is empty and the receive register is held, whether a
    // beat arrives or not: skid_valid says whether it holds one. rx_tvalid then reaches three
    // flops only, and not the enables of the 131 skid bits (a full skid takes no beat, since
    // ready fell the cycle it filled).
    if (~beat_free & ~skid_valid) begin
      skid_data <= rx_tdata;
      skid_keep <= &rx_tkeep;
      skid_last <= rx_tlast;
      skid_user <= rx_tuser;
    end
  end

  // CHECKS
  fcs_crc32_update96 u_crc (
    .crc_in  (32'hFFFF_FFFF),
    .data    (beat_data[127:32]),
    .crc_out (crc_update)
  );

  assign beat_type = beat_data[127:124];
  assign is_request = beat_type == TYPE_REQUEST;
  assign is_audit = beat_type == TYPE_AUDIT;
  assign beat_slice = beat_data[113:112];
  assign crc_bad = beat_user | (~crc_update != beat_data[31:0]);
  assign format_bad = ~beat_keep
                    | ~beat_last
                    | ~(is_request | is_audit)
                    | (is_audit & ({1'b0, beat_data[119:112]} >= 9'(REMOTES)));

  // CONSUME
  // The stall decision looks only at the type field, so the CRC stays off the control path. A
  // damaged audit or request may wait for credit or queue space before it is dropped.
  assign credit_ok = credit_count[beat_slice] != '0;
  assign request_space = ~request_valid | request_take;
  assign consume = beat_valid & (is_audit ? credit_ok : (is_request ? request_space : 1'b1));
  assign good_request = consume & is_request & ~crc_bad & ~format_bad;
  assign good_audit = consume & is_audit & ~crc_bad & ~format_bad;

  // AUDIT CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      audit_credit_q <= '0;
      for (int k = 0; k < SLICES; k++) begin
        credit_count[k] <= '0;
      end
    end else begin
      audit_credit_q <= audit_credit;
      for (int k = 0; k < SLICES; k++) begin
        credit_count[k] <= credit_count[k] + 4'(audit_credit_q[k]) - 4'(good_audit & (beat_slice == 2'(k)));
      end
    end
  end

  // AUDIT OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      audit_valid <= 1'b0;
    end else begin
      audit_valid <= good_audit;
    end
  end

  always_ff @(posedge clk) begin
    if (good_audit) begin
      audit_remote <= beat_data[119:112];
      audit_sequence <= beat_data[111:96];
      audit_map <= beat_data[95:92];
      audit_credits <= beat_data[79:64];
    end
  end

  // REQUEST OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (good_request) begin
      request_valid <= 1'b1;
    end else if (request_take) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (good_request) begin
      request_flow <= beat_data[113:104];
      request_credits <= beat_data[91:80];
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_request <= 1'b0;
      event_audit <= 1'b0;
      event_crc_error <= 1'b0;
      event_format_error <= 1'b0;
    end else begin
      event_request <= good_request;
      event_audit <= good_audit;
      event_crc_error <= consume & crc_bad;
      event_format_error <= consume & ~crc_bad & format_bad;
    end
  end

endmodule
