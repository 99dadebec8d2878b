// Per-remote state of a ledger slice, held in flops behind clock gates.
module fcs_ledger_remotes
  import fcs_pkg::*;
(
  input  logic                                                      clk,
  input  logic                                                      rst_n,
  input  logic                                                      test_mode,

  // BUNDLE OPENED
  input  logic                                                      open_write,
  input  logic [LOCAL_BITS-1:0]                                     open_local,
  input  logic [1:0]                                                open_index,
  input  logic [CLASS_BITS-1:0]                                     open_class,
  input  logic [COUNT_BITS-1:0]                                     open_count,
  input  logic [SEQUENCE_BITS-1:0]                                  open_next_sequence,

  // BUNDLE TRANSMITTED
  input  logic                                                      transmit_write,
  input  logic [LOCAL_BITS-1:0]                                     transmit_local,

  // AUDIT ACCEPTED
  input  logic                                                      commit_write,
  input  logic [LOCAL_BITS-1:0]                                     commit_local,
  input  logic [SEQUENCE_BITS-1:0]                                  commit_audited,
  input  logic [CREDIT_BITS-1:0]                                    commit_total,
  input  logic [WINDOW-1:0]                                         commit_clear,

  // INCREMENT DRAINED
  input  logic                                                      drain_clear,
  input  logic [LOCAL_BITS-1:0]                                     drain_local,
  input  logic [1:0]                                                drain_index,

  // AUDIT REQUESTED
  input  logic                                                      served_valid,
  input  logic [LOCAL_BITS-1:0]                                     served_local,

  // TIMER VISIT
  input  logic [3:0]                                                visit_write,
  input  logic [LOCAL_BITS-3:0]                                     visit_group,
  input  logic [3:0][15:0]                                          visit_timer,
  input  logic [3:0]                                                visit_restarted,

  // STATE
  output logic [REMOTES_PER_SLICE-1:0][SEQUENCE_BITS-1:0]           next_sequence,
  output logic [REMOTES_PER_SLICE-1:0][SEQUENCE_BITS-1:0]           audited,
  output logic [REMOTES_PER_SLICE-1:0][2:0]                         audited_low,
  output logic [REMOTES_PER_SLICE-1:0][2:0]                         next_low,
  output logic [REMOTES_PER_SLICE-1:0][CREDIT_BITS-1:0]             credit_total,
  output logic [REMOTES_PER_SLICE-1:0][2:0]                         sent_count,
  output logic [REMOTES_PER_SLICE-1:0][WINDOW-1:0][CLASS_BITS-1:0]  entry_class,
  output logic [REMOTES_PER_SLICE-1:0][WINDOW-1:0][COUNT_BITS-1:0]  entry_count,
  output logic [REMOTES_PER_SLICE-1:0][WINDOW-1:0]                  pending,
  output logic [REMOTES_PER_SLICE-1:0]                              restart,
  output logic [REMOTES_PER_SLICE-1:0]                              restart_arriving,   // sets restart at the next edge
  output logic [REMOTES_PER_SLICE-1:0][15:0]                        timer
);

  // SHARED WRITE DATA
  // Reset opens every gate, so the gated groups take their reset values from these buses.
  logic [SEQUENCE_BITS-1:0] sequence_data;
  logic [SEQUENCE_BITS-1:0] audited_data;
  logic [CREDIT_BITS-1:0]   total_data;

  assign sequence_data = rst_n ? open_next_sequence : SEQUENCE_BITS'(1);
  assign audited_data = rst_n ? commit_audited : '0;
  assign total_data = rst_n ? commit_total : '0;

  for (genvar remote = 0; remote < REMOTES_PER_SLICE; remote++) begin : g_remote
    localparam logic [LOCAL_BITS-1:0] LOCAL = LOCAL_BITS'(remote);

    logic opened;
    logic transmitted;
    logic committed;
    logic requested;
    logic visited;
    logic sequence_enable;
    logic sequence_clock;
    logic audit_enable;
    logic audit_clock;
    logic timer_enable;
    logic timer_clock;

    assign opened = open_write && open_local == LOCAL;
    assign transmitted = transmit_write && transmit_local == LOCAL;
    assign committed = commit_write && commit_local == LOCAL;
    assign requested = served_valid && served_local == LOCAL;
    assign visited = visit_group == LOCAL[LOCAL_BITS-1:2];

    // NEXT SEQUENCE
    assign sequence_enable = !rst_n || opened;

    fcs_clock_gate u_sequence_gate (
      .clk         (clk),
      .enable      (sequence_enable),
      .test_enable (test_mode),
      .gated_clk   (sequence_clock)
    );

    logic [SEQUENCE_BITS-1:0] sequence_register;

    always_ff @(posedge sequence_clock) begin
      sequence_register <= sequence_data;
    end

    assign next_sequence[remote] = sequence_register;
    assign next_low[remote] = sequence_register[2:0];

    // LAST AUDIT
    assign audit_enable = !rst_n || committed;

    fcs_clock_gate u_audit_gate (
      .clk         (clk),
      .enable      (audit_enable),
      .test_enable (test_mode),
      .gated_clk   (audit_clock)
    );

    logic [SEQUENCE_BITS-1:0] audited_register;
    logic [CREDIT_BITS-1:0]   total_register;

    always_ff @(posedge audit_clock) begin
      audited_register <= audited_data;
      total_register <= total_data;
    end

    assign audited[remote] = audited_register;
    assign audited_low[remote] = audited_register[2:0];
    assign credit_total[remote] = total_register;

    // TRANSMITTED COUNT
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sent_count[remote] <= '0;
      end else if (transmitted) begin
        sent_count[remote] <= sent_count[remote] + 1'b1;
      end
    end

    // TIMER
    assign timer_enable = visited && visit_write[remote % 4];

    fcs_clock_gate u_timer_gate (
      .clk         (clk),
      .enable      (timer_enable),
      .test_enable (test_mode),
      .gated_clk   (timer_clock)
    );

    logic [15:0] timer_register;

    always_ff @(posedge timer_clock) begin
      timer_register <= visit_timer[remote % 4];
    end

    assign timer[remote] = timer_register;

    assign restart_arriving[remote] = transmitted || committed;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        restart[remote] <= 1'b0;
      end else if (transmitted || committed || requested) begin
        restart[remote] <= 1'b1;
      end else if (visited && visit_restarted[remote % 4]) begin
        restart[remote] <= 1'b0;
      end
    end

    // BUNDLES IN FLIGHT
    for (genvar index = 0; index < WINDOW; index++) begin : g_entry
      logic entry_enable;
      logic entry_clock;
      logic set;
      logic clear;

      assign set = opened && open_index == 2'(index);
      assign clear = (drain_clear && drain_local == LOCAL && drain_index == 2'(index)) || (committed && commit_clear[index]);
      assign entry_enable = set;

      fcs_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (test_mode),
        .gated_clk   (entry_clock)
      );

      logic [CLASS_BITS-1:0] class_register;
      logic [COUNT_BITS-1:0] count_register;

      always_ff @(posedge entry_clock) begin
        class_register <= open_class;
        count_register <= open_count;
      end

      assign entry_class[remote][index] = class_register;
      assign entry_count[remote][index] = count_register;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pending[remote][index] <= 1'b0;
        end else if (set) begin
          pending[remote][index] <= 1'b1;
        end else if (clear) begin
          pending[remote][index] <= 1'b0;
        end
      end

      // flag checks
      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert (!(set && (clear || pending[remote][index])));
        end
      end
    end
  end

endmodule
