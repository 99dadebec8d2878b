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

  // RESET AND HANDSHAKES
  logic                          reset_n;
  logic                          rx_ready;
  logic                          tx_valid;

  // PARSER TO FLOW TABLE
  logic                          init_done;
  logic                          request_valid;
  logic [FLOW_BITS-1:0]          request_flow;
  logic [BACKLOG_BITS-1:0]       request_credits;
  logic                          request_take;

  // REGISTERS
  logic                          enable;
  logic [7:0]                    bundle_age;
  logic [PORTS-1:0]              shaper_write;
  logic [23:0]                   shaper_data;
  logic                          shaper_shaped;
  logic                          shaper_bucket_zero;
  logic [PORTS*16-1:0]           shaper_rate;
  logic [PORTS*8-1:0]            shaper_bucket;
  logic                          flow_start;
  logic                          flow_write;
  logic [FLOW_BITS-1:0]          flow_number;
  logic [19:0]                   flow_config;
  logic                          flow_done;
  logic [31:0]                   flow_data;

  // FLOW TABLE TO PICK
  logic [PORTS-1:0]              head_ready;
  logic [PORTS-1:0]              last_credit;
  logic [PORTS-1:0]              head_changed;
  logic [PORTS*4-1:0]            head_index;
  logic [PORTS*REMOTE_BITS-1:0]  head_remote;
  logic [PORTS*CLASS_BITS-1:0]   head_class;
  logic                          return_throttle;

  // SHAPERS
  logic [PORTS-1:0]              token;
  logic [PORTS-1:0]              last_token;

  // PICK
  logic [PORTS-1:0]              grant;
  logic [PORTS-1:0]              grantable;
  logic                          grant_valid;
  logic [FLOW_BITS-1:0]          grant_flow;
  logic [REMOTE_BITS-1:0]        grant_remote;
  logic [CLASS_BITS-1:0]         grant_class;

  // BUILDER
  logic                          grant_return_valid;
  logic [FLOW_BITS-1:0]          grant_return_flow;
  logic                          builder_stall;
  logic [REMOTES-1:0]            remote_full;
  logic [OPEN_SLOTS-1:0]         slot_valid;
  logic [OPEN_SLOTS*REMOTE_BITS-1:0] slot_remote;
  logic [OPEN_SLOTS*CLASS_BITS-1:0]  slot_class;
  logic [OPEN_SLOTS-1:0]         slot_room;

  // RESET
  // The port comes from the top's first reset register, and it is registered here before it
  // fans out to every flop, so the logic is reset at the second edge after the first that
  // samples the chip's rst_n low. The handshake outputs close on the port itself, one edge
  // earlier, so that no beat passes at an edge that resets the scheduler; they stay closed on
  // the registered reset while the logic behind them is in reset. The port has its own budget
  // for this path to the MAC pins (partition port budgets).
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign rx_tready = rx_ready & reset_n & rst_n;
  assign tx_tvalid = tx_valid & reset_n & rst_n;

  // RECEIVE
  fcs_rx_parser u_rx (
    .clk                (clk),
    .rst_n              (reset_n),
    .init_done          (init_done),
    .rx_tdata           (rx_tdata),
    .rx_tkeep           (rx_tkeep),
    .rx_tlast           (rx_tlast),
    .rx_tuser           (rx_tuser),
    .rx_tvalid          (rx_tvalid),
    .rx_tready          (rx_ready),
    .audit_credit       (slice_audit_credit),
    .audit_valid        (audit_valid),
    .audit_remote       (audit_remote),
    .audit_sequence     (audit_sequence),
    .audit_map          (audit_map),
    .audit_credits      (audit_credits),
    .request_valid      (request_valid),
    .request_flow       (request_flow),
    .request_credits    (request_credits),
    .request_take       (request_take),
    .event_request      (event_request),
    .event_audit        (event_audit),
    .event_crc_error    (event_crc_error),
    .event_format_error (event_format_error)
  );

  // REGISTERS
  fcs_sched_regs u_regs (
    .clk                (clk),
    .rst_n              (reset_n),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_wdata          (reg_wdata),
    .reg_done           (reg_done),
    .reg_rdata          (reg_rdata),
    .enable             (enable),
    .bundle_age         (bundle_age),
    .shaper_write       (shaper_write),
    .shaper_data        (shaper_data),
    .shaper_shaped      (shaper_shaped),
    .shaper_bucket_zero (shaper_bucket_zero),
    .shaper_rate        (shaper_rate),
    .shaper_bucket      (shaper_bucket),
    .flow_start         (flow_start),
    .flow_write         (flow_write),
    .flow_number        (flow_number),
    .flow_config        (flow_config),
    .flow_done          (flow_done),
    .flow_data          (flow_data)
  );

  // FLOW TABLE
  fcs_flow_table u_flows (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .test_mode              (test_mode),
    .init_done              (init_done),
    .request_valid          (request_valid),
    .request_flow           (request_flow),
    .request_credits        (request_credits),
    .request_take           (request_take),
    .return_valid           (grant_return_valid),
    .return_flow            (grant_return_flow),
    .return_throttle        (return_throttle),
    .access_start           (flow_start),
    .access_write           (flow_write),
    .access_flow            (flow_number),
    .access_config          (flow_config),
    .access_done            (flow_done),
    .access_data            (flow_data),
    .grant                  (grant),
    .grantable              (grantable),
    .head_ready             (head_ready),
    .last_credit            (last_credit),
    .head_changed           (head_changed),
    .head_index             (head_index),
    .head_remote            (head_remote),
    .head_class             (head_class),
    .remote_full            (remote_full),
    .slot_valid             (slot_valid),
    .slot_remote            (slot_remote),
    .slot_class             (slot_class),
    .slot_room              (slot_room),
    .event_request_overflow (event_request_overflow)
  );

  // PORT SHAPERS
  for (genvar port = 0; port < PORTS; port++) begin : g_shaper
    fcs_port_shaper u_shaper (
      .clk                (clk),
      .rst_n              (reset_n),
      .test_mode          (test_mode),
      .config_write       (shaper_write[port]),
      .config_data        (shaper_data),
      .config_shaped      (shaper_shaped),
      .config_bucket_zero (shaper_bucket_zero),
      .rate               (shaper_rate[port*16 +: 16]),
      .bucket             (shaper_bucket[port*8 +: 8]),
      .grant              (grant[port]),
      .token              (token[port]),
      .last_token         (last_token[port])
    );
  end

  // PICK
  fcs_drr_pick u_pick (
    .clk             (clk),
    .rst_n           (reset_n),
    .enable          (enable),
    .builder_stall   (builder_stall),
    .return_throttle (return_throttle),
    .port_ready      (port_ready),
    .head_ready      (head_ready),
    .token           (token),
    .last_credit     (last_credit),
    .last_token      (last_token),
    .head_changed    (head_changed),
    .head_index      (head_index),
    .head_remote     (head_remote),
    .head_class      (head_class),
    .grant           (grant),
    .grantable       (grantable),
    .grant_valid     (grant_valid),
    .grant_flow      (grant_flow),
    .grant_remote    (grant_remote),
    .grant_class     (grant_class)
  );

  assign event_grant = grant_valid;

  // BUNDLE BUILDER AND TRANSMITTER
  fcs_sched_tx u_tx (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .test_mode              (test_mode),
    .grant_valid            (grant_valid),
    .grant_flow             (grant_flow),
    .grant_remote           (grant_remote),
    .grant_class            (grant_class),
    .grant_return_valid     (grant_return_valid),
    .grant_return_flow      (grant_return_flow),
    .builder_stall          (builder_stall),
    .remote_full            (remote_full),
    .slot_valid             (slot_valid),
    .slot_remote            (slot_remote),
    .slot_class             (slot_class),
    .slot_room              (slot_room),
    .bundle_age             (bundle_age),
    .bundle_valid           (bundle_valid),
    .bundle_kind            (bundle_kind),
    .bundle_remote          (bundle_remote),
    .bundle_class           (bundle_class),
    .bundle_count           (bundle_count),
    .bundle_pairs           (bundle_pairs),
    .sent_valid             (sent_valid),
    .sent_remote            (sent_remote),
    .tx_tdata               (tx_tdata),
    .tx_tkeep               (tx_tkeep),
    .tx_tlast               (tx_tlast),
    .tx_tvalid              (tx_valid),
    .tx_tready              (tx_tready),
    .slice_sequence_valid   (slice_sequence_valid),
    .slice_sequence         (slice_sequence),
    .slice_release_valid    (slice_release_valid),
    .slice_release_local    (slice_release_local),
    .slice_reissue_valid    (slice_reissue_valid),
    .slice_reissue_local    (slice_reissue_local),
    .slice_reissue_class    (slice_reissue_class),
    .slice_reissue_pairs    (slice_reissue_pairs),
    .slice_request_valid    (slice_request_valid),
    .slice_request_local    (slice_request_local),
    .slice_request_sequence (slice_request_sequence),
    .slice_hold             (slice_hold),
    .event_bundle           (event_bundle),
    .event_frame            (event_frame),
    .event_reissue          (event_reissue),
    .event_audit_request    (event_audit_request),
    .event_grant_return     (event_grant_return)
  );

  // SCAN
  // Chains are stitched by the flow after synthesis.
  assign scan_out = '0;

endmodule
