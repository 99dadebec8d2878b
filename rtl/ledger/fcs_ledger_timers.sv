// Audit timers: each remote is visited every 16 cycles, and an expired timer asks for an audit.
module fcs_ledger_timers
  import fcs_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,

  // REMOTE STATE
  input  logic [REMOTES_PER_SLICE-1:0][15:0]                timer,
  input  logic [REMOTES_PER_SLICE-1:0]                      restart,
  input  logic [REMOTES_PER_SLICE-1:0][2:0]                 sent_count,
  input  logic [REMOTES_PER_SLICE-1:0][SEQUENCE_BITS-1:0]   audited,
  input  logic [REMOTES_PER_SLICE-1:0][2:0]                 audited_low,
  input  logic [REMOTES_PER_SLICE-1:0][2:0]                 next_low,
  output logic [3:0]                                        visit_write,
  output logic [LOCAL_BITS-3:0]                             visit_group,
  output logic [3:0][15:0]                                  visit_timer,
  output logic [3:0]                                        visit_restarted,

  // CONFIGURATION
  input  logic                                              timeout_enable,
  input  logic [15:0]                                       timeout_limit,    // AUDIT_TIMEOUT - 1

  // REMOTE STATE READ
  input  logic [LOCAL_BITS-1:0]                             status_select,
  output logic                                              status_ready,
  output logic [SEQUENCE_BITS-1:0]                          status_audited,
  output logic [2:0]                                        status_next,

  // AUDIT REQUESTS
  input  logic                                              request_answered,
  output logic                                              slice_request_valid,
  output logic [LOCAL_BITS-1:0]                             slice_request_local,
  output logic [SEQUENCE_BITS-1:0]                          slice_request_sequence,
  output logic                                              event_timeout
);

  localparam int LANES = 4;
  localparam int GROUP_BITS = LOCAL_BITS - 2;
  localparam int CREDIT_WIDTH = $clog2(REQUEST_CREDITS + 1);

  // PREFETCH
  // A group's counts are read a cycle before its visit. Only visits write the counts, and any event
  // that changes a remote's outstanding bundles also sets its restart, which the visit reads live.
  logic [GROUP_BITS-1:0]       phase;
  logic [LANES-1:0][15:0]      fetched_count;
  logic [LANES-1:0][2:0]       fetched_outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    visit_group <= phase;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fetch
    logic [LOCAL_BITS-1:0]    remote;
    logic [15:0]              count_register;
    logic [2:0]               outstanding_register;

    assign remote = {phase, 2'(lane)};

    always_ff @(posedge clk) begin
      count_register <= timer[remote];
      outstanding_register <= sent_count[remote] - audited_low[remote];
    end

    assign fetched_count[lane] = count_register;
    assign fetched_outstanding[lane] = outstanding_register;
  end

  // VISIT
  // A restart waiting from a transmitted bundle or an accepted audit clears the count at the visit,
  // so a request comes no sooner than AUDIT_TIMEOUT times 16 cycles after the restart and at most
  // 16 cycles later.
  logic [CREDIT_WIDTH-1:0]  credits;
  logic [LANES-1:0]         exists;
  logic [LANES-1:0]         restarting;
  logic [LANES-1:0]         running;
  logic [LANES-1:0]         expired;
  logic [LANES-1:0]         chosen;
  logic                     requesting;
  logic [1:0]               chosen_lane;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [LOCAL_BITS-1:0] remote;

    assign remote = {visit_group, 2'(lane)};
    assign exists[lane] = {1'b0, remote} < (LOCAL_BITS + 1)'(REMOTES_PER_SLICE);
    assign restarting[lane] = exists[lane] && restart[remote];
    assign running[lane] = exists[lane] && timeout_enable && fetched_outstanding[lane] != '0;
    assign expired[lane] = !restarting[lane] && running[lane] && fetched_count[lane] >= timeout_limit;

    assign visit_restarted[lane] = restarting[lane];
    assign visit_write[lane] = restarting[lane] || (running[lane] && (!expired[lane] || chosen[lane]));
    assign visit_timer[lane] = (restarting[lane] || chosen[lane]) ? '0 : fetched_count[lane] + 1'b1;
  end

  always_comb begin
    chosen = '0;
    chosen_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (expired[lane]) begin
        chosen_lane = 2'(lane);
      end
    end
    requesting = expired != '0 && credits != '0;
    chosen[chosen_lane] = requesting;
  end

  // REQUEST CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(REQUEST_CREDITS);
    end else begin
      credits <= credits - CREDIT_WIDTH'(requesting) + CREDIT_WIDTH'(request_answered);
    end
  end

  // STATE READ PORT
  // One registered read of a remote's state serves a leaving request first, else REMOTE_STATE.
  logic                     request_pending;
  logic [LOCAL_BITS-1:0]    request_local;
  logic [LOCAL_BITS-1:0]    selected;
  logic                     status_request;
  logic [LOCAL_BITS-1:0]    status_local;
  logic [2:0]               status_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      status_request <= 1'b0;
    end else begin
      request_pending <= requesting;
      status_request <= request_pending;
    end
  end

  always_ff @(posedge clk) begin
    request_local <= {visit_group, chosen_lane};
  end

  assign selected = request_pending ? request_local : status_select;

  always_ff @(posedge clk) begin
    status_local <= selected;
    status_audited <= audited[selected];
    status_sent <= sent_count[selected];
    status_next <= next_low[selected];
  end

  assign status_ready = !status_request && status_local == status_select;

  // REQUEST
  // last sequence transmitted, A + n
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_request_valid <= 1'b0;
    end else begin
      slice_request_valid <= status_request;
    end
  end

  always_ff @(posedge clk) begin
    slice_request_local <= status_local;
    slice_request_sequence <= status_audited + SEQUENCE_BITS'(3'(status_sent - status_audited[2:0]));
  end

  assign event_timeout = slice_request_valid;

endmodule
