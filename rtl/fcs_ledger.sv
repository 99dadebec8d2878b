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

  // REMOTE STATE SIGNALS
  logic [REMOTES_PER_SLICE-1:0][SEQUENCE_BITS-1:0]           next_sequence;
  logic [REMOTES_PER_SLICE-1:0][SEQUENCE_BITS-1:0]           audited;
  logic [REMOTES_PER_SLICE-1:0][2:0]                         audited_low;
  logic [REMOTES_PER_SLICE-1:0][2:0]                         next_low;
  logic [REMOTES_PER_SLICE-1:0][CREDIT_BITS-1:0]             credit_total;
  logic [REMOTES_PER_SLICE-1:0][2:0]                         sent_count;
  logic [REMOTES_PER_SLICE-1:0][WINDOW-1:0][CLASS_BITS-1:0]  entry_class;
  logic [REMOTES_PER_SLICE-1:0][WINDOW-1:0][COUNT_BITS-1:0]  entry_count;
  logic [REMOTES_PER_SLICE-1:0][WINDOW-1:0]                  pending;
  logic [REMOTES_PER_SLICE-1:0]                              restart;
  logic [REMOTES_PER_SLICE-1:0]                              restart_arriving;
  logic [REMOTES_PER_SLICE-1:0][15:0]                        timer;

  logic                                 open_write;
  logic [LOCAL_BITS-1:0]                open_local;
  logic [1:0]                           open_index;
  logic [CLASS_BITS-1:0]                open_class;
  logic [COUNT_BITS-1:0]                open_count;
  logic [SEQUENCE_BITS-1:0]             open_next_sequence;
  logic                                 transmit_write;
  logic [LOCAL_BITS-1:0]                transmit_local;
  logic                                 commit_write;
  logic [LOCAL_BITS-1:0]                commit_local;
  logic [SEQUENCE_BITS-1:0]             commit_audited;
  logic [CREDIT_BITS-1:0]               commit_total;
  logic [WINDOW-1:0]                    commit_clear;
  logic                                 drain_clear;
  logic [LOCAL_BITS-1:0]                drain_local;
  logic [1:0]                           drain_index;
  logic [3:0]                           visit_write;
  logic [LOCAL_BITS-3:0]                visit_group;
  logic [3:0][15:0]                     visit_timer;
  logic [3:0]                           visit_restarted;
  logic                                 served_valid;
  logic [LOCAL_BITS-1:0]                served_local;

  // RESET
  // The port comes from the top's first reset register, late in the cycle, so it
  // is registered here before it fans out to every flop of the slice.
  logic                                 reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // UNIT SIGNALS
  logic                                 init_done;
  logic                                 log_push;
  logic [LOCAL_BITS+1:0]                log_address;
  logic [CLASS_BITS+PAIRS_BITS-1:0]     log_data;
  logic                                 reissue_answered;
  logic                                 request_answered;
  logic [LOCAL_BITS-1:0]                answered_local;
  logic                                 head_valid;
  logic [LOCAL_BITS-1:0]                head_local;
  logic [SEQUENCE_BITS-1:0]             head_sequence;
  logic [WINDOW-1:0]                    head_map;
  logic [CREDIT_BITS-1:0]               head_credits;
  logic                                 take;
  logic                                 audit_issue;
  logic [LOCAL_BITS+CLASS_BITS-1:0]     audit_address;
  logic                                 audit_write;
  logic [COUNT_BITS-1:0]                audit_count;
  logic                                 audit_increment;
  logic                                 audit_reclaim;
  logic                                 lookup_reserve;
  logic [1:0]                           lookup_bank;
  logic                                 engine_reserve;
  logic [1:0]                           engine_bank;
  logic                                 kill_valid;
  logic [LOCAL_BITS-1:0]                kill_local;
  logic                                 audit_pause;
  logic                                 lost_valid;
  logic [LOCAL_BITS+1:0]                lost_address;
  logic [REISSUE_CREDITS-1:0]           slot_valid;
  logic [REISSUE_CREDITS-1:0][LOCAL_BITS-1:0] slot_local;
  logic                                 waiting_valid;
  logic [LOCAL_BITS-1:0]                waiting_local;
  logic [2:0]                           waiting_count;
  logic                                 drain_issue;
  logic [LOCAL_BITS+CLASS_BITS-1:0]     drain_address;
  logic                                 drain_increment;
  logic [COUNT_BITS-1:0]                drain_count;
  logic                                 read_request;
  logic [LOCAL_BITS+CLASS_BITS-1:0]     read_address;
  logic                                 read_taken;
  logic                                 read_done;
  logic [56:0]                          read_word;
  logic [COUNT_BITS+2:0]                read_flagged;
  logic                                 walk_valid;
  logic [LOCAL_BITS-1:0]                walk_local;
  logic [WINDOW-1:0]                    walk_drop;
  logic [WINDOW-1:0]                    walk_waiting;
  logic [WINDOW-1:0][CLASS_BITS-1:0]    walk_class;
  logic [WINDOW-1:0][COUNT_BITS-1:0]    walk_count;
  logic                                 ecc_busy;
  logic [6:0]                           ecc_invert;
  logic                                 timeout_enable;
  logic [15:0]                          timeout_limit;
  logic [LOCAL_BITS-1:0]                remote_select;
  logic                                 status_ready;
  logic [SEQUENCE_BITS-1:0]             status_audited;
  logic [2:0]                           status_next;

  // SCAN
  // Chains are inserted by the flow.
  assign scan_out = '0;

  // REMOTE STATE
  fcs_ledger_remotes u_remotes (
    .clk                (clk),
    .rst_n              (reset_n),
    .test_mode          (test_mode),
    .open_write         (open_write),
    .open_local         (open_local),
    .open_index         (open_index),
    .open_class         (open_class),
    .open_count         (open_count),
    .open_next_sequence (open_next_sequence),
    .transmit_write     (transmit_write),
    .transmit_local     (transmit_local),
    .commit_write       (commit_write),
    .commit_local       (commit_local),
    .commit_audited     (commit_audited),
    .commit_total       (commit_total),
    .commit_clear       (commit_clear),
    .drain_clear        (drain_clear),
    .drain_local        (drain_local),
    .drain_index        (drain_index),
    .served_valid       (served_valid),
    .served_local       (served_local),
    .visit_write        (visit_write),
    .visit_group        (visit_group),
    .visit_timer        (visit_timer),
    .visit_restarted    (visit_restarted),
    .next_sequence      (next_sequence),
    .audited            (audited),
    .audited_low        (audited_low),
    .next_low           (next_low),
    .credit_total       (credit_total),
    .sent_count         (sent_count),
    .entry_class        (entry_class),
    .entry_count        (entry_count),
    .pending            (pending),
    .restart            (restart),
    .restart_arriving   (restart_arriving),
    .timer              (timer)
  );

  // NOTICES
  fcs_ledger_intake u_intake (
    .clk                  (clk),
    .rst_n                (reset_n),
    .bundle_valid         (bundle_valid),
    .bundle_kind          (bundle_kind),
    .bundle_local         (bundle_local),
    .bundle_class         (bundle_class),
    .bundle_count         (bundle_count),
    .bundle_pairs         (bundle_pairs),
    .sent_valid           (sent_valid),
    .sent_local           (sent_local),
    .next_sequence        (next_sequence),
    .audited              (audited),
    .open_write           (open_write),
    .open_local           (open_local),
    .open_index           (open_index),
    .open_class           (open_class),
    .open_count           (open_count),
    .open_next_sequence   (open_next_sequence),
    .transmit_write       (transmit_write),
    .transmit_local       (transmit_local),
    .log_push             (log_push),
    .log_address          (log_address),
    .log_data             (log_data),
    .reissue_answered     (reissue_answered),
    .request_answered     (request_answered),
    .answered_local       (answered_local),
    .slice_sequence_valid (slice_sequence_valid),
    .slice_sequence       (slice_sequence)
  );

  // SENT-BUNDLE LOG
  fcs_ledger_log u_log (
    .clk                 (clk),
    .rst_n               (reset_n),
    .test_mode           (test_mode),
    .init_done           (init_done),
    .push                (log_push),
    .push_address        (log_address),
    .push_data           (log_data),
    .lost_valid          (lost_valid),
    .lost_address        (lost_address),
    .slice_reissue_valid (slice_reissue_valid),
    .slice_reissue_local (slice_reissue_local),
    .slice_reissue_class (slice_reissue_class),
    .slice_reissue_pairs (slice_reissue_pairs),
    .slice_hold          (slice_hold)
  );

  // AUDITS
  fcs_ledger_audit_queue u_audit_queue (
    .clk                (clk),
    .rst_n              (reset_n),
    .test_mode          (test_mode),
    .init_done          (init_done),
    .audit_valid        (audit_valid),
    .audit_local        (audit_local),
    .audit_sequence     (audit_sequence),
    .audit_map          (audit_map),
    .audit_credits      (audit_credits),
    .head_valid         (head_valid),
    .head_local         (head_local),
    .head_sequence      (head_sequence),
    .head_map           (head_map),
    .head_credits       (head_credits),
    .take               (take),
    .slice_audit_credit (slice_audit_credit)
  );

  fcs_ledger_engine u_engine (
    .clk                 (clk),
    .rst_n               (reset_n),
    .test_mode           (test_mode),
    .init_done           (init_done),
    .head_valid          (head_valid),
    .head_local          (head_local),
    .head_sequence       (head_sequence),
    .head_map            (head_map),
    .head_credits        (head_credits),
    .take                (take),
    .audited             (audited),
    .credit_total        (credit_total),
    .sent_count          (sent_count),
    .entry_class         (entry_class),
    .entry_count         (entry_count),
    .pending             (pending),
    .transmit_write      (transmit_write),
    .transmit_local      (transmit_local),
    .drain_clear         (drain_clear),
    .drain_local         (drain_local),
    .drain_index         (drain_index),
    .commit_write        (commit_write),
    .commit_local        (commit_local),
    .commit_audited      (commit_audited),
    .commit_total        (commit_total),
    .commit_clear        (commit_clear),
    .issue_valid         (audit_issue),
    .issue_address       (audit_address),
    .op_write            (audit_write),
    .op_count            (audit_count),
    .op_increment        (audit_increment),
    .op_reclaim          (audit_reclaim),
    .lookup_reserve      (lookup_reserve),
    .lookup_bank         (lookup_bank),
    .engine_reserve      (engine_reserve),
    .engine_bank         (engine_bank),
    .kill_valid          (kill_valid),
    .kill_local          (kill_local),
    .pause               (audit_pause),
    .walk_valid          (walk_valid),
    .walk_local          (walk_local),
    .walk_drop           (walk_drop),
    .walk_waiting        (walk_waiting),
    .walk_class          (walk_class),
    .walk_count          (walk_count),
    .reissue_answered    (reissue_answered),
    .answered_local      (answered_local),
    .lost_valid          (lost_valid),
    .lost_address        (lost_address),
    .slot_valid          (slot_valid),
    .slot_local          (slot_local),
    .waiting_valid       (waiting_valid),
    .waiting_local       (waiting_local),
    .waiting_count       (waiting_count),
    .slice_release_valid (slice_release_valid),
    .slice_release_local (slice_release_local),
    .event_reconciled    (event_reconciled),
    .event_reclaimed     (event_reclaimed),
    .event_stale         (event_stale),
    .event_mismatch      (event_mismatch)
  );

  // LEDGER
  fcs_ledger_drain u_drain (
    .clk             (clk),
    .rst_n           (reset_n),
    .init_done       (init_done),
    .entry_class     (entry_class),
    .entry_count     (entry_count),
    .pending         (pending),
    .drain_clear     (drain_clear),
    .drain_local     (drain_local),
    .drain_index     (drain_index),
    .lookup_reserve  (lookup_reserve),
    .lookup_bank     (lookup_bank),
    .engine_reserve  (engine_reserve),
    .engine_bank     (engine_bank),
    .kill_valid      (kill_valid),
    .kill_local      (kill_local),
    .audit_pause     (audit_pause),
    .walk_valid      (walk_valid),
    .walk_local      (walk_local),
    .walk_drop       (walk_drop),
    .walk_waiting    (walk_waiting),
    .walk_class      (walk_class),
    .walk_count      (walk_count),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_taken      (read_taken),
    .read_flagged    (read_flagged),
    .ecc_busy        (ecc_busy),
    .issue_valid     (drain_issue),
    .issue_address   (drain_address),
    .issue_increment (drain_increment),
    .issue_count     (drain_count)
  );

  fcs_ledger_pipeline u_pipeline (
    .clk                     (clk),
    .rst_n                   (reset_n),
    .ecc_invert              (ecc_invert),
    .audit_issue             (audit_issue),
    .audit_address           (audit_address),
    .audit_write             (audit_write),
    .audit_count             (audit_count),
    .audit_increment         (audit_increment),
    .audit_reclaim           (audit_reclaim),
    .drain_issue             (drain_issue),
    .drain_address           (drain_address),
    .drain_increment         (drain_increment),
    .drain_count             (drain_count),
    .init_done               (init_done),
    .read_done               (read_done),
    .read_word               (read_word),
    .ecc_busy                (ecc_busy),
    .event_ecc_corrected     (event_ecc_corrected),
    .event_ecc_uncorrectable (event_ecc_uncorrectable)
  );

  // TIMERS
  fcs_ledger_timers u_timers (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .timer                  (timer),
    .restart                (restart),
    .restart_arriving       (restart_arriving),
    .sent_count             (sent_count),
    .audited                (audited),
    .audited_low            (audited_low),
    .next_low               (next_low),
    .visit_write            (visit_write),
    .visit_group            (visit_group),
    .visit_timer            (visit_timer),
    .visit_restarted        (visit_restarted),
    .served_valid           (served_valid),
    .served_local           (served_local),
    .timeout_enable         (timeout_enable),
    .timeout_limit          (timeout_limit),
    .status_select          (remote_select),
    .status_ready           (status_ready),
    .status_audited         (status_audited),
    .status_next            (status_next),
    .request_answered       (request_answered),
    .slice_request_valid    (slice_request_valid),
    .slice_request_local    (slice_request_local),
    .slice_request_sequence (slice_request_sequence),
    .event_timeout          (event_timeout)
  );

  // REGISTERS
  fcs_ledger_registers u_registers (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .init_done      (init_done),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .timeout_enable (timeout_enable),
    .timeout_limit  (timeout_limit),
    .ecc_invert     (ecc_invert),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_taken     (read_taken),
    .read_done      (read_done),
    .read_word      (read_word),
    .read_flagged   (read_flagged),
    .remote_select  (remote_select),
    .status_ready   (status_ready),
    .status_audited (status_audited),
    .status_next    (status_next),
    .open_write     (open_write),
    .open_local     (open_local),
    .slot_valid     (slot_valid),
    .slot_local     (slot_local),
    .waiting_valid  (waiting_valid),
    .waiting_local  (waiting_local),
    .waiting_count  (waiting_count)
  );

endmodule
