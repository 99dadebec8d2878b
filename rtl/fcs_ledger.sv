// Ledger slice partition: sequence numbers, in-flight bundles, sent-bundle log, SEC-DED ledger and audits for one quarter of the remotes.
module fcs_ledger
  import fcs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // NOTICES FROM THE SCHEDULER
  input  logic                          bundle_valid,
  input  logic [1:0]                    bundle_kind,
  input  logic [LOCAL_BITS-1:0]         bundle_local,
  input  logic [CLASS_BITS-1:0]         bundle_class,
  input  logic [COUNT_BITS-1:0]         bundle_count,
  input  logic [PAIRS_BITS-1:0]         bundle_pairs,
  input  logic                          sent_valid,
  input  logic [LOCAL_BITS-1:0]         sent_local,

  // AUDITS
  input  logic                          audit_valid,
  input  logic [LOCAL_BITS-1:0]         audit_local,
  input  logic [SEQUENCE_BITS-1:0]      audit_sequence,
  input  logic [WINDOW-1:0]             audit_map,
  input  logic [CREDIT_BITS-1:0]        audit_credits,

  // TO THE SCHEDULER
  output logic                          slice_sequence_valid,
  output logic [SEQUENCE_BITS-1:0]      slice_sequence,
  output logic                          slice_release_valid,
  output logic [LOCAL_BITS-1:0]         slice_release_local,
  output logic                          slice_reissue_valid,
  output logic [LOCAL_BITS-1:0]         slice_reissue_local,
  output logic [CLASS_BITS-1:0]         slice_reissue_class,
  output logic [PAIRS_BITS-1:0]         slice_reissue_pairs,
  output logic                          slice_request_valid,
  output logic [LOCAL_BITS-1:0]         slice_request_local,
  output logic [SEQUENCE_BITS-1:0]      slice_request_sequence,
  output logic                          slice_audit_credit,
  output logic                          slice_hold,

  // REGISTER BUS
  input  logic                          reg_valid,
  input  logic                          reg_write,
  input  logic [REG_ADDRESS_BITS-1:0]   reg_address,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_done,
  output logic [31:0]                   reg_rdata,

  // EVENTS
  output logic                          event_reconciled,
  output logic                          event_reclaimed,
  output logic                          event_mismatch,
  output logic                          event_stale,
  output logic                          event_ecc_corrected,
  output logic                          event_ecc_uncorrectable,
  output logic                          event_timeout,

  // SCAN
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

endmodule
