// Transmit side of the scheduler: bundle builder, window table, notices, frame queue and transmitter.
module fcs_sched_tx
  import fcs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // GRANTS FROM THE PICK
  input  logic                              grant_valid,
  input  logic [FLOW_BITS-1:0]              grant_flow,
  input  logic [REMOTE_BITS-1:0]            grant_remote,
  input  logic [CLASS_BITS-1:0]             grant_class,
  output logic                              grant_return_valid,
  output logic [FLOW_BITS-1:0]              grant_return_flow,
  output logic                              builder_stall,
  output logic [REMOTES-1:0]                remote_full,
  output logic [OPEN_SLOTS-1:0]             slot_valid,
  output logic [OPEN_SLOTS*REMOTE_BITS-1:0] slot_remote,
  output logic [OPEN_SLOTS*CLASS_BITS-1:0]  slot_class,
  output logic [OPEN_SLOTS-1:0]             slot_room,
  input  logic [7:0]                        bundle_age,

  // NOTICES TO SLICES
  output logic                              bundle_valid,
  output logic [1:0]                        bundle_kind,
  output logic [REMOTE_BITS-1:0]            bundle_remote,
  output logic [CLASS_BITS-1:0]             bundle_class,
  output logic [COUNT_BITS-1:0]             bundle_count,
  output logic [PAIRS_BITS-1:0]             bundle_pairs,
  output logic                              sent_valid,
  output logic [REMOTE_BITS-1:0]            sent_remote,

  // FROM SLICES, ONE LANE EACH
  input  logic [SLICES-1:0]                 slice_sequence_valid,
  input  logic [SLICES*SEQUENCE_BITS-1:0]   slice_sequence,
  input  logic [SLICES-1:0]                 slice_release_valid,
  input  logic [SLICES*LOCAL_BITS-1:0]      slice_release_local,
  input  logic [SLICES-1:0]                 slice_reissue_valid,
  input  logic [SLICES*LOCAL_BITS-1:0]      slice_reissue_local,
  input  logic [SLICES*CLASS_BITS-1:0]      slice_reissue_class,
  input  logic [SLICES*PAIRS_BITS-1:0]      slice_reissue_pairs,
  input  logic [SLICES-1:0]                 slice_request_valid,
  input  logic [SLICES*LOCAL_BITS-1:0]      slice_request_local,
  input  logic [SLICES*SEQUENCE_BITS-1:0]   slice_request_sequence,
  input  logic [SLICES-1:0]                 slice_hold,

  // MAC TRANSMIT
  output logic [127:0]                      tx_tdata,
  output logic [15:0]                       tx_tkeep,
  output logic                              tx_tlast,
  output logic                              tx_tvalid,
  input  logic                              tx_tready,

  // EVENTS
  output logic                              event_bundle,
  output logic                              event_frame,
  output logic                              event_reissue,
  output logic                              event_audit_request,
  output logic                              event_grant_return
);

  localparam int ORDER_BITS = 2 * MAX_RECORDS;
  localparam int FRAME_IMAGE_BITS = 48 + MAX_RECORDS * (2 + FLOW_BITS);

  // BUILDER
  logic [SLICES-1:0]      slice_ready;
  logic [REMOTE_BITS-1:0] lookup_remote;
  logic                   lookup_room;
  logic                   lookup_room_two;
  logic                   open_valid;
  logic [REMOTE_BITS-1:0] open_remote;
  logic                   close_head_valid;
  logic [REMOTE_BITS-1:0] close_head_remote;
  logic [CLASS_BITS-1:0]  close_head_class;
  logic [COUNT_BITS-1:0]  close_head_count;
  logic [MAX_PAIRS*FLOW_BITS-1:0] close_head_flows;
  logic [ORDER_BITS-1:0]  close_head_order;
  logic                   close_pop;

  fcs_bundle_builder u_builder (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .grant_valid        (grant_valid),
    .grant_flow         (grant_flow),
    .grant_remote       (grant_remote),
    .grant_class        (grant_class),
    .grant_return_valid (grant_return_valid),
    .grant_return_flow  (grant_return_flow),
    .builder_stall      (builder_stall),
    .slot_valid         (slot_valid),
    .slot_remote        (slot_remote),
    .slot_class         (slot_class),
    .slot_room          (slot_room),
    .bundle_age         (bundle_age),
    .slice_ready        (slice_ready),
    .lookup_remote      (lookup_remote),
    .lookup_room        (lookup_room),
    .lookup_room_two    (lookup_room_two),
    .open_valid         (open_valid),
    .open_remote        (open_remote),
    .close_head_valid   (close_head_valid),
    .close_head_remote  (close_head_remote),
    .close_head_class   (close_head_class),
    .close_head_count   (close_head_count),
    .close_head_flows   (close_head_flows),
    .close_head_order   (close_head_order),
    .close_pop          (close_pop),
    .event_grant_return (event_grant_return)
  );

  // WINDOW TABLE
  fcs_window_table u_window (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .open_valid          (open_valid),
    .open_remote         (open_remote),
    .slice_release_valid (slice_release_valid),
    .slice_release_local (slice_release_local),
    .lookup_remote       (lookup_remote),
    .lookup_room         (lookup_room),
    .lookup_room_two     (lookup_room_two),
    .remote_full         (remote_full)
  );

  // NOTICES
  logic                        frame_room;
  logic                        frame_reserve;
  logic                        frame_write_valid;
  logic [1:0]                  frame_write_last_beat;
  logic [FRAME_IMAGE_BITS-1:0] frame_write_image;
  logic                        request_room;
  logic                        request_write;
  logic [REMOTE_BITS-1:0]      request_write_remote;
  logic [SEQUENCE_BITS-1:0]    request_write_sequence;

  fcs_notice_sequencer u_notices (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_mode              (test_mode),
    .slice_sequence_valid   (slice_sequence_valid),
    .slice_sequence         (slice_sequence),
    .slice_reissue_valid    (slice_reissue_valid),
    .slice_reissue_local    (slice_reissue_local),
    .slice_reissue_class    (slice_reissue_class),
    .slice_reissue_pairs    (slice_reissue_pairs),
    .slice_request_valid    (slice_request_valid),
    .slice_request_local    (slice_request_local),
    .slice_request_sequence (slice_request_sequence),
    .slice_hold             (slice_hold),
    .slice_ready            (slice_ready),
    .close_head_valid       (close_head_valid),
    .close_head_remote      (close_head_remote),
    .close_head_class       (close_head_class),
    .close_head_count       (close_head_count),
    .close_head_flows       (close_head_flows),
    .close_head_order       (close_head_order),
    .close_pop              (close_pop),
    .bundle_valid           (bundle_valid),
    .bundle_kind            (bundle_kind),
    .bundle_remote          (bundle_remote),
    .bundle_class           (bundle_class),
    .bundle_count           (bundle_count),
    .bundle_pairs           (bundle_pairs),
    .frame_room             (frame_room),
    .frame_reserve          (frame_reserve),
    .frame_write_valid      (frame_write_valid),
    .frame_write_last_beat  (frame_write_last_beat),
    .frame_write_image      (frame_write_image),
    .request_room           (request_room),
    .request_write          (request_write),
    .request_write_remote   (request_write_remote),
    .request_write_sequence (request_write_sequence),
    .event_bundle           (event_bundle),
    .event_reissue          (event_reissue)
  );

  // FRAME QUEUE
  logic                        read_want;
  logic                        read_blank;
  logic                        take;
  logic                        read_valid;
  logic [1:0]                  read_last_beat;
  logic [FRAME_IMAGE_BITS-1:0] read_image;

  fcs_frame_queue u_frame_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .reserve         (frame_reserve),
    .room            (frame_room),
    .write_valid     (frame_write_valid),
    .write_last_beat (frame_write_last_beat),
    .write_image     (frame_write_image),
    .read_want       (read_want),
    .read_blank      (read_blank),
    .take            (take),
    .read_valid      (read_valid),
    .read_last_beat  (read_last_beat),
    .read_image      (read_image)
  );

  // TRANSMITTER
  fcs_frame_transmitter u_transmitter (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_mode              (test_mode),
    .read_valid             (read_valid),
    .read_last_beat         (read_last_beat),
    .read_image             (read_image),
    .read_want              (read_want),
    .read_blank             (read_blank),
    .take                   (take),
    .request_write          (request_write),
    .request_write_remote   (request_write_remote),
    .request_write_sequence (request_write_sequence),
    .request_room           (request_room),
    .tx_tdata               (tx_tdata),
    .tx_tkeep               (tx_tkeep),
    .tx_tlast               (tx_tlast),
    .tx_tvalid              (tx_tvalid),
    .tx_tready              (tx_tready),
    .sent_valid             (sent_valid),
    .sent_remote            (sent_remote),
    .event_frame            (event_frame),
    .event_audit_request    (event_audit_request)
  );

endmodule
