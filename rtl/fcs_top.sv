// Fabric credit scheduler: one scheduler, four ledger slices, registers, counters and the thermal sensor.
module fcs_top
  import fcs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // MAC RECEIVE
  input  logic [127:0]                  mac_rx_tdata,
  input  logic [15:0]                   mac_rx_tkeep,
  input  logic                          mac_rx_tlast,
  input  logic                          mac_rx_tuser,
  input  logic                          mac_rx_tvalid,
  output logic                          mac_rx_tready,

  // MAC TRANSMIT
  output logic [127:0]                  mac_tx_tdata,
  output logic [15:0]                   mac_tx_tkeep,
  output logic                          mac_tx_tlast,
  output logic                          mac_tx_tvalid,
  input  logic                          mac_tx_tready,

  // EGRESS PORT READY
  input  logic [PORTS-1:0]              tm_port_ready,

  // AXI4-LITE
  input  logic                          s_axil_aresetn,
  input  logic [15:0]                   s_axil_awaddr,
  input  logic                          s_axil_awvalid,
  output logic                          s_axil_awready,
  input  logic [31:0]                   s_axil_wdata,
  input  logic [3:0]                    s_axil_wstrb,
  input  logic                          s_axil_wvalid,
  output logic                          s_axil_wready,
  output logic [1:0]                    s_axil_bresp,
  output logic                          s_axil_bvalid,
  input  logic                          s_axil_bready,
  input  logic [15:0]                   s_axil_araddr,
  input  logic                          s_axil_arvalid,
  output logic                          s_axil_arready,
  output logic [31:0]                   s_axil_rdata,
  output logic [1:0]                    s_axil_rresp,
  output logic                          s_axil_rvalid,
  input  logic                          s_axil_rready,
  input  logic                          axil_clken,
  output logic                          irq,

  // SCAN
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [6*SCAN_CHAINS-1:0]      scan_in,
  output logic [6*SCAN_CHAINS-1:0]      scan_out
);

  // CLOCKS AND RESET
  logic reset_n;
  logic partition_reset_n;
  logic clk_axil;
  logic clk_sensor;
  logic sensor_transfer;

  fcs_clock_unit u_clock_unit (
    .clk               (clk),
    .rst_n             (rst_n),
    .axil_clken        (axil_clken),
    .test_mode         (test_mode),
    .reset_n           (reset_n),
    .partition_reset_n (partition_reset_n),
    .clk_axil          (clk_axil),
    .clk_sensor        (clk_sensor),
    .sensor_transfer   (sensor_transfer)
  );

  // AXI4-LITE SLAVE
  logic        request_valid;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_wdata;
  logic        core_idle;
  logic        response_valid;
  logic        response_decode_error;
  logic [31:0] response_rdata;

  fcs_axil_slave u_axil_slave (
    .clk_axil              (clk_axil),
    .s_axil_aresetn        (s_axil_aresetn),
    .rst_n                 (rst_n),
    .s_axil_awaddr         (s_axil_awaddr[15:2]),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_araddr         (s_axil_araddr[15:2]),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .request_valid         (request_valid),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_wdata         (request_wdata),
    .core_idle             (core_idle),
    .response_valid        (response_valid),
    .response_decode_error (response_decode_error),
    .response_rdata        (response_rdata)
  );

  // REGISTER FILE
  logic                        sched_reg_valid;
  logic [SLICES-1:0]           slice_reg_valid;
  logic                        reg_write;
  logic [REG_ADDRESS_BITS-1:0] reg_address;
  logic [31:0]                 reg_wdata;
  logic                        sched_reg_done;
  logic [31:0]                 sched_reg_rdata;
  logic [SLICES-1:0]           slice_reg_done;
  logic [SLICES*32-1:0]        slice_reg_rdata;
  logic                        counter_read;
  logic [4:0]                  counter_index;
  logic [15:0]                 counter_low;
  logic [47:0]                 counter_upper;
  logic                        counter_carry;
  logic [5:0]                  irq_events;
  logic                        control_enable;
  logic                        control_select;
  logic [11:0]                 data_code;
  logic                        data_select;
  logic                        data_arrived;
  logic                        sensor_reading;

  fcs_register_file u_register_file (
    .clk                   (clk),
    .reset_n               (reset_n),
    .request_valid         (request_valid),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_wdata         (request_wdata),
    .core_idle             (core_idle),
    .response_valid        (response_valid),
    .response_decode_error (response_decode_error),
    .response_rdata        (response_rdata),
    .sched_reg_valid       (sched_reg_valid),
    .slice_reg_valid       (slice_reg_valid),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_wdata             (reg_wdata),
    .sched_reg_done        (sched_reg_done),
    .sched_reg_rdata       (sched_reg_rdata),
    .slice_reg_done        (slice_reg_done),
    .slice_reg_rdata       (slice_reg_rdata),
    .counter_read          (counter_read),
    .counter_index         (counter_index),
    .counter_low           (counter_low),
    .counter_upper         (counter_upper),
    .counter_carry         (counter_carry),
    .irq_events            (irq_events),
    .sensor_enable         (control_enable),
    .sensor_select         (control_select),
    .sensor_code           (data_code),
    .sensor_code_select    (data_select),
    .sensor_arrived        (data_arrived),
    .sensor_reading        (sensor_reading),
    .irq                   (irq)
  );

  // EVENT COUNTERS
  logic              event_request;
  logic              event_grant;
  logic              event_bundle;
  logic              event_frame;
  logic              event_audit;
  logic              event_crc_error;
  logic              event_format_error;
  logic              event_reissue;
  logic              event_audit_request;
  logic              event_request_overflow;
  logic              event_grant_return;
  logic [SLICES-1:0] event_reconciled;
  logic [SLICES-1:0] event_reclaimed;
  logic [SLICES-1:0] event_mismatch;
  logic [SLICES-1:0] event_stale;
  logic [SLICES-1:0] event_ecc_corrected;
  logic [SLICES-1:0] event_ecc_uncorrectable;
  logic [SLICES-1:0] event_timeout;

  fcs_event_counters u_event_counters (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_en                 (scan_en),
    .event_request           (event_request),
    .event_grant             (event_grant),
    .event_bundle            (event_bundle),
    .event_frame             (event_frame),
    .event_audit             (event_audit),
    .event_crc_error         (event_crc_error),
    .event_format_error      (event_format_error),
    .event_reissue           (event_reissue),
    .event_audit_request     (event_audit_request),
    .event_request_overflow  (event_request_overflow),
    .event_grant_return      (event_grant_return),
    .event_reconciled        (event_reconciled),
    .event_reclaimed         (event_reclaimed),
    .event_mismatch          (event_mismatch),
    .event_stale             (event_stale),
    .event_ecc_corrected     (event_ecc_corrected),
    .event_ecc_uncorrectable (event_ecc_uncorrectable),
    .event_timeout           (event_timeout),
    .read_enable             (counter_read),
    .read_index              (counter_index),
    .read_low                (counter_low),
    .read_upper              (counter_upper),
    .read_carry              (counter_carry),
    .irq_events              (irq_events)
  );

  // THERMAL SENSOR
  logic        sensor_enable;
  logic        sensor_select;
  logic [11:0] sensor_code;
  logic        sensor_valid;

  fcs_sensor_interface u_sensor_interface (
    .clk            (clk),
    .clk_sensor     (clk_sensor),
    .reset_n        (reset_n),
    .transfer       (sensor_transfer),
    .control_enable (control_enable),
    .control_select (control_select),
    .sensor_enable  (sensor_enable),
    .sensor_select  (sensor_select),
    .sensor_code    (sensor_code),
    .sensor_valid   (sensor_valid),
    .data_code      (data_code),
    .data_select    (data_select),
    .data_arrived   (data_arrived),
    .reading        (sensor_reading)
  );

  thermal_sensor u_sensor (
    .clk    (clk_sensor),
    .enable (sensor_enable),
    .select (sensor_select),
    .code   (sensor_code),
    .valid  (sensor_valid)
  );

  // SCHEDULER TO SLICES
  logic                     bundle_valid;
  logic [1:0]               bundle_kind;
  logic [REMOTE_BITS-1:0]   bundle_remote;
  logic [CLASS_BITS-1:0]    bundle_class;
  logic [COUNT_BITS-1:0]    bundle_count;
  logic [PAIRS_BITS-1:0]    bundle_pairs;
  logic                     sent_valid;
  logic [REMOTE_BITS-1:0]   sent_remote;
  logic                     audit_valid;
  logic [REMOTE_BITS-1:0]   audit_remote;
  logic [SEQUENCE_BITS-1:0] audit_sequence;
  logic [WINDOW-1:0]        audit_map;
  logic [CREDIT_BITS-1:0]   audit_credits;
  logic [SLICES-1:0]        slice_bundle_valid;
  logic [LOCAL_BITS-1:0]    bundle_local;
  logic [SLICES-1:0]        slice_sent_valid;
  logic [LOCAL_BITS-1:0]    sent_local;
  logic [SLICES-1:0]        slice_audit_valid;
  logic [LOCAL_BITS-1:0]    audit_local;

  fcs_router u_router (
    .bundle_valid       (bundle_valid),
    .bundle_remote      (bundle_remote),
    .sent_valid         (sent_valid),
    .sent_remote        (sent_remote),
    .audit_valid        (audit_valid),
    .audit_remote       (audit_remote),
    .slice_bundle_valid (slice_bundle_valid),
    .bundle_local       (bundle_local),
    .slice_sent_valid   (slice_sent_valid),
    .sent_local         (sent_local),
    .slice_audit_valid  (slice_audit_valid),
    .audit_local        (audit_local)
  );

  // SLICES TO SCHEDULER
  logic [SLICES-1:0]               slice_sequence_valid;
  logic [SLICES*SEQUENCE_BITS-1:0] slice_sequence;
  logic [SLICES-1:0]               slice_release_valid;
  logic [SLICES*LOCAL_BITS-1:0]    slice_release_local;
  logic [SLICES-1:0]               slice_reissue_valid;
  logic [SLICES*LOCAL_BITS-1:0]    slice_reissue_local;
  logic [SLICES*CLASS_BITS-1:0]    slice_reissue_class;
  logic [SLICES*PAIRS_BITS-1:0]    slice_reissue_pairs;
  logic [SLICES-1:0]               slice_request_valid;
  logic [SLICES*LOCAL_BITS-1:0]    slice_request_local;
  logic [SLICES*SEQUENCE_BITS-1:0] slice_request_sequence;
  logic [SLICES-1:0]               slice_audit_credit;
  logic [SLICES-1:0]               slice_hold;

  // MAC HANDSHAKES IN RESET
  // The scheduler closes mac_rx_tready and mac_tx_tvalid on its rst_n port (the
  // partition reset), one edge before its registered reset takes its logic, so
  // they join the die pins directly across the 2 um margin.
  logic sched_rx_tready;
  logic sched_tx_tvalid;

  assign mac_rx_tready = sched_rx_tready;
  assign mac_tx_tvalid = sched_tx_tvalid;

  // SCHEDULER
  fcs_sched u_sched (
    .clk                    (clk),
    .rst_n                  (partition_reset_n),
    .rx_tdata               (mac_rx_tdata),
    .rx_tkeep               (mac_rx_tkeep),
    .rx_tlast               (mac_rx_tlast),
    .rx_tuser               (mac_rx_tuser),
    .rx_tvalid              (mac_rx_tvalid),
    .rx_tready              (sched_rx_tready),
    .tx_tdata               (mac_tx_tdata),
    .tx_tkeep               (mac_tx_tkeep),
    .tx_tlast               (mac_tx_tlast),
    .tx_tvalid              (sched_tx_tvalid),
    .tx_tready              (mac_tx_tready),
    .port_ready             (tm_port_ready),
    .bundle_valid           (bundle_valid),
    .bundle_kind            (bundle_kind),
    .bundle_remote          (bundle_remote),
    .bundle_class           (bundle_class),
    .bundle_count           (bundle_count),
    .bundle_pairs           (bundle_pairs),
    .sent_valid             (sent_valid),
    .sent_remote            (sent_remote),
    .audit_valid            (audit_valid),
    .audit_remote           (audit_remote),
    .audit_sequence         (audit_sequence),
    .audit_map              (audit_map),
    .audit_credits          (audit_credits),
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
    .slice_audit_credit     (slice_audit_credit),
    .slice_hold             (slice_hold),
    .reg_valid              (sched_reg_valid),
    .reg_write              (reg_write),
    .reg_address            (reg_address),
    .reg_wdata              (reg_wdata),
    .reg_done               (sched_reg_done),
    .reg_rdata              (sched_reg_rdata),
    .event_request          (event_request),
    .event_grant            (event_grant),
    .event_bundle           (event_bundle),
    .event_frame            (event_frame),
    .event_audit            (event_audit),
    .event_crc_error        (event_crc_error),
    .event_format_error     (event_format_error),
    .event_reissue          (event_reissue),
    .event_audit_request    (event_audit_request),
    .event_request_overflow (event_request_overflow),
    .event_grant_return     (event_grant_return),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[1*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out               (scan_out[1*SCAN_CHAINS +: SCAN_CHAINS])
  );

  // LEDGER SLICE 0
  fcs_ledger u_ledger0 (
    .clk                     (clk),
    .rst_n                   (partition_reset_n),
    .bundle_valid            (slice_bundle_valid[0]),
    .bundle_kind             (bundle_kind),
    .bundle_local            (bundle_local),
    .bundle_class            (bundle_class),
    .bundle_count            (bundle_count),
    .bundle_pairs            (bundle_pairs),
    .sent_valid              (slice_sent_valid[0]),
    .sent_local              (sent_local),
    .audit_valid             (slice_audit_valid[0]),
    .audit_local             (audit_local),
    .audit_sequence          (audit_sequence),
    .audit_map               (audit_map),
    .audit_credits           (audit_credits),
    .slice_sequence_valid    (slice_sequence_valid[0]),
    .slice_sequence          (slice_sequence[0*SEQUENCE_BITS +: SEQUENCE_BITS]),
    .slice_release_valid     (slice_release_valid[0]),
    .slice_release_local     (slice_release_local[0*LOCAL_BITS +: LOCAL_BITS]),
    .slice_reissue_valid     (slice_reissue_valid[0]),
    .slice_reissue_local     (slice_reissue_local[0*LOCAL_BITS +: LOCAL_BITS]),
    .slice_reissue_class     (slice_reissue_class[0*CLASS_BITS +: CLASS_BITS]),
    .slice_reissue_pairs     (slice_reissue_pairs[0*PAIRS_BITS +: PAIRS_BITS]),
    .slice_request_valid     (slice_request_valid[0]),
    .slice_request_local     (slice_request_local[0*LOCAL_BITS +: LOCAL_BITS]),
    .slice_request_sequence  (slice_request_sequence[0*SEQUENCE_BITS +: SEQUENCE_BITS]),
    .slice_audit_credit      (slice_audit_credit[0]),
    .slice_hold              (slice_hold[0]),
    .reg_valid               (slice_reg_valid[0]),
    .reg_write               (reg_write),
    .reg_address             (reg_address),
    .reg_wdata               (reg_wdata),
    .reg_done                (slice_reg_done[0]),
    .reg_rdata               (slice_reg_rdata[0*32 +: 32]),
    .event_reconciled        (event_reconciled[0]),
    .event_reclaimed         (event_reclaimed[0]),
    .event_mismatch          (event_mismatch[0]),
    .event_stale             (event_stale[0]),
    .event_ecc_corrected     (event_ecc_corrected[0]),
    .event_ecc_uncorrectable (event_ecc_uncorrectable[0]),
    .event_timeout           (event_timeout[0]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[2*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out                (scan_out[2*SCAN_CHAINS +: SCAN_CHAINS])
  );

  // LEDGER SLICE 1
  fcs_ledger u_ledger1 (
    .clk                     (clk),
    .rst_n                   (partition_reset_n),
    .bundle_valid            (slice_bundle_valid[1]),
    .bundle_kind             (bundle_kind),
    .bundle_local            (bundle_local),
    .bundle_class            (bundle_class),
    .bundle_count            (bundle_count),
    .bundle_pairs            (bundle_pairs),
    .sent_valid              (slice_sent_valid[1]),
    .sent_local              (sent_local),
    .audit_valid             (slice_audit_valid[1]),
    .audit_local             (audit_local),
    .audit_sequence          (audit_sequence),
    .audit_map               (audit_map),
    .audit_credits           (audit_credits),
    .slice_sequence_valid    (slice_sequence_valid[1]),
    .slice_sequence          (slice_sequence[1*SEQUENCE_BITS +: SEQUENCE_BITS]),
    .slice_release_valid     (slice_release_valid[1]),
    .slice_release_local     (slice_release_local[1*LOCAL_BITS +: LOCAL_BITS]),
    .slice_reissue_valid     (slice_reissue_valid[1]),
    .slice_reissue_local     (slice_reissue_local[1*LOCAL_BITS +: LOCAL_BITS]),
    .slice_reissue_class     (slice_reissue_class[1*CLASS_BITS +: CLASS_BITS]),
    .slice_reissue_pairs     (slice_reissue_pairs[1*PAIRS_BITS +: PAIRS_BITS]),
    .slice_request_valid     (slice_request_valid[1]),
    .slice_request_local     (slice_request_local[1*LOCAL_BITS +: LOCAL_BITS]),
    .slice_request_sequence  (slice_request_sequence[1*SEQUENCE_BITS +: SEQUENCE_BITS]),
    .slice_audit_credit      (slice_audit_credit[1]),
    .slice_hold              (slice_hold[1]),
    .reg_valid               (slice_reg_valid[1]),
    .reg_write               (reg_write),
    .reg_address             (reg_address),
    .reg_wdata               (reg_wdata),
    .reg_done                (slice_reg_done[1]),
    .reg_rdata               (slice_reg_rdata[1*32 +: 32]),
    .event_reconciled        (event_reconciled[1]),
    .event_reclaimed         (event_reclaimed[1]),
    .event_mismatch          (event_mismatch[1]),
    .event_stale             (event_stale[1]),
    .event_ecc_corrected     (event_ecc_corrected[1]),
    .event_ecc_uncorrectable (event_ecc_uncorrectable[1]),
    .event_timeout           (event_timeout[1]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[3*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out                (scan_out[3*SCAN_CHAINS +: SCAN_CHAINS])
  );

  // LEDGER SLICE 2
  fcs_ledger u_ledger2 (
    .clk                     (clk),
    .rst_n                   (partition_reset_n),
    .bundle_valid            (slice_bundle_valid[2]),
    .bundle_kind             (bundle_kind),
    .bundle_local            (bundle_local),
    .bundle_class            (bundle_class),
    .bundle_count            (bundle_count),
    .bundle_pairs            (bundle_pairs),
    .sent_valid              (slice_sent_valid[2]),
    .sent_local              (sent_local),
    .audit_valid             (slice_audit_valid[2]),
    .audit_local             (audit_local),
    .audit_sequence          (audit_sequence),
    .audit_map               (audit_map),
    .audit_credits           (audit_credits),
    .slice_sequence_valid    (slice_sequence_valid[2]),
    .slice_sequence          (slice_sequence[2*SEQUENCE_BITS +: SEQUENCE_BITS]),
    .slice_release_valid     (slice_release_valid[2]),
    .slice_release_local     (slice_release_local[2*LOCAL_BITS +: LOCAL_BITS]),
    .slice_reissue_valid     (slice_reissue_valid[2]),
    .slice_reissue_local     (slice_reissue_local[2*LOCAL_BITS +: LOCAL_BITS]),
    .slice_reissue_class     (slice_reissue_class[2*CLASS_BITS +: CLASS_BITS]),
    .slice_reissue_pairs     (slice_reissue_pairs[2*PAIRS_BITS +: PAIRS_BITS]),
    .slice_request_valid     (slice_request_valid[2]),
    .slice_request_local     (slice_request_local[2*LOCAL_BITS +: LOCAL_BITS]),
    .slice_request_sequence  (slice_request_sequence[2*SEQUENCE_BITS +: SEQUENCE_BITS]),
    .slice_audit_credit      (slice_audit_credit[2]),
    .slice_hold              (slice_hold[2]),
    .reg_valid               (slice_reg_valid[2]),
    .reg_write               (reg_write),
    .reg_address             (reg_address),
    .reg_wdata               (reg_wdata),
    .reg_done                (slice_reg_done[2]),
    .reg_rdata               (slice_reg_rdata[2*32 +: 32]),
    .event_reconciled        (event_reconciled[2]),
    .event_reclaimed         (event_reclaimed[2]),
    .event_mismatch          (event_mismatch[2]),
    .event_stale             (event_stale[2]),
    .event_ecc_corrected     (event_ecc_corrected[2]),
    .event_ecc_uncorrectable (event_ecc_uncorrectable[2]),
    .event_timeout           (event_timeout[2]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[4*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out                (scan_out[4*SCAN_CHAINS +: SCAN_CHAINS])
  );

  // LEDGER SLICE 3
  fcs_ledger u_ledger3 (
    .clk                     (clk),
    .rst_n                   (partition_reset_n),
    .bundle_valid            (slice_bundle_valid[3]),
    .bundle_kind             (bundle_kind),
    .bundle_local            (bundle_local),
    .bundle_class            (bundle_class),
    .bundle_count            (bundle_count),
    .bundle_pairs            (bundle_pairs),
    .sent_valid              (slice_sent_valid[3]),
    .sent_local              (sent_local),
    .audit_valid             (slice_audit_valid[3]),
    .audit_local             (audit_local),
    .audit_sequence          (audit_sequence),
    .audit_map               (audit_map),
    .audit_credits           (audit_credits),
    .slice_sequence_valid    (slice_sequence_valid[3]),
    .slice_sequence          (slice_sequence[3*SEQUENCE_BITS +: SEQUENCE_BITS]),
    .slice_release_valid     (slice_release_valid[3]),
    .slice_release_local     (slice_release_local[3*LOCAL_BITS +: LOCAL_BITS]),
    .slice_reissue_valid     (slice_reissue_valid[3]),
    .slice_reissue_local     (slice_reissue_local[3*LOCAL_BITS +: LOCAL_BITS]),
    .slice_reissue_class     (slice_reissue_class[3*CLASS_BITS +: CLASS_BITS]),
    .slice_reissue_pairs     (slice_reissue_pairs[3*PAIRS_BITS +: PAIRS_BITS]),
    .slice_request_valid     (slice_request_valid[3]),
    .slice_request_local     (slice_request_local[3*LOCAL_BITS +: LOCAL_BITS]),
    .slice_request_sequence  (slice_request_sequence[3*SEQUENCE_BITS +: SEQUENCE_BITS]),
    .slice_audit_credit      (slice_audit_credit[3]),
    .slice_hold              (slice_hold[3]),
    .reg_valid               (slice_reg_valid[3]),
    .reg_write               (reg_write),
    .reg_address             (reg_address),
    .reg_wdata               (reg_wdata),
    .reg_done                (slice_reg_done[3]),
    .reg_rdata               (slice_reg_rdata[3*32 +: 32]),
    .event_reconciled        (event_reconciled[3]),
    .event_reclaimed         (event_reclaimed[3]),
    .event_mismatch          (event_mismatch[3]),
    .event_stale             (event_stale[3]),
    .event_ecc_corrected     (event_ecc_corrected[3]),
    .event_ecc_uncorrectable (event_ecc_uncorrectable[3]),
    .event_timeout           (event_timeout[3]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[5*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out                (scan_out[5*SCAN_CHAINS +: SCAN_CHAINS])
  );

  // TOP SCAN CHAINS
  // Chains 0 to 3 are stitched through the top's own flops by the flow.
  assign scan_out[SCAN_CHAINS-1:0] = '0;

endmodule
