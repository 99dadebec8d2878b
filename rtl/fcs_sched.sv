// Scheduler partition: receive parser, flow table, shapers, DRR pick, bundle builder and transmitter.
module fcs_sched
  import fcs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // MAC RECEIVE
  input  logic [127:0]                  rx_tdata,
  input  logic [15:0]                   rx_tkeep,
  input  logic                          rx_tlast,
  input  logic                          rx_tuser,
  input  logic                          rx_tvalid,
  output logic                          rx_tready,

  // MAC TRANSMIT
  output logic [127:0]                  tx_tdata,
  output logic [15:0]                   tx_tkeep,
  output logic                          tx_tlast,
  output logic                          tx_tvalid,
  input  logic                          tx_tready,

  // EGRESS PORT READY
  input  logic [PORTS-1:0]              port_ready,

  // NOTICES TO SLICES
  output logic                          bundle_valid,
  output logic [1:0]                    bundle_kind,
  output logic [REMOTE_BITS-1:0]        bundle_remote,
  output logic [CLASS_BITS-1:0]         bundle_class,
  output logic [COUNT_BITS-1:0]         bundle_count,
  output logic [PAIRS_BITS-1:0]         bundle_pairs,
  output logic                          sent_valid,
  output logic [REMOTE_BITS-1:0]        sent_remote,

  // AUDITS TO SLICES
  output logic                          audit_valid,
  output logic [REMOTE_BITS-1:0]        audit_remote,
  output logic [SEQUENCE_BITS-1:0]      audit_sequence,
  output logic [WINDOW-1:0]             audit_map,
  output logic [CREDIT_BITS-1:0]        audit_credits,

  // FROM SLICES, ONE LANE EACH
  input  logic [SLICES-1:0]             slice_sequence_valid,
  input  logic [SLICES*SEQUENCE_BITS-1:0] slice_sequence,
  input  logic [SLICES-1:0]             slice_release_valid,
  input  logic [SLICES*LOCAL_BITS-1:0]  slice_release_local,
  input  logic [SLICES-1:0]             slice_reissue_valid,
  input  logic [SLICES*LOCAL_BITS-1:0]  slice_reissue_local,
  input  logic [SLICES*CLASS_BITS-1:0]  slice_reissue_class,
  input  logic [SLICES*PAIRS_BITS-1:0]  slice_reissue_pairs,
  input  logic [SLICES-1:0]             slice_request_valid,
  input  logic [SLICES*LOCAL_BITS-1:0]  slice_request_local,
  input  logic [SLICES*SEQUENCE_BITS-1:0] slice_request_sequence,
  input  logic [SLICES-1:0]             slice_audit_credit,
  input  logic [SLICES-1:0]             slice_hold,

  // REGISTER BUS
  input  logic                          reg_valid,
  input  logic                          reg_write,
  input  logic [REG_ADDRESS_BITS-1:0]   reg_address,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_done,
  output logic [31:0]                   reg_rdata,

  // EVENTS
  output logic                          event_request,
  output logic                          event_grant,
  output logic                          event_bundle,
  output logic                          event_frame,
  output logic                          event_audit,
  output logic                          event_crc_error,
  output logic                          event_format_error,
  output logic                          event_reissue,
  output logic                          event_audit_request,
  output logic                          event_request_overflow,
  output logic                          event_grant_return,

  // SCAN
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

endmodule
