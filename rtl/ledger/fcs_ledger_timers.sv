// Audit timers: each remote is visited every 16 cycles, and an expired timer asks for an audit.
module fcs_ledger_timers
  import fcs_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,

  // REMOTE STATE
  input  logic [REMOTES_PER_SLICE-1:0][15:0]                timer,
  input  logic [REMOTES_PER_SLICE-1:0]                      restart,
  input  logic [REMOTES_PER_SLICE-1:0]                      restart_arriving,
  input  logic [REMOTES_PER_SLICE-1:0][2:0]                 sent_count,
  input  logic [REMOTES_PER_SLICE-1:0][SEQUENCE_BITS-1:0]   audited,
  input  logic [REMOTES_PER_SLICE-1:0][2:0]                 audited_low,
  input  logic [REMOTES_PER_SLICE-1:0][2:0]                 next_low,
  output logic [3:0]                                        visit_write,
  output logic [LOCAL_BITS-3:0]                             visit_group,
  output logic [3:0][15:0]                                  visit_timer,
  output logic [3:0]                                        visit_restarted,
  output logic                                              served_valid,
  output logic [LOCAL_BITS-1:0]                             served_local,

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
  // A restart waiting from a transmitted bundle, an accepted audit or a sent request clears the count
  // at the visit, so a timer expires no sooner than AUDIT_TIMEOUT times 16 cycles after the restart and
  // at most 16 cycles later. An expired count is held until the timer is served.
  logic [LANES-1:0]         exists;
  logic [LANES-1:0]         restarting;
  logic [LANES-1:0]         running;
  logic [LANES-1:0]         expired;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [LOCAL_BITS-1:0] remote;

    assign remote = {visit_group, 2'(lane)};
    assign exists[lane] = {1'b0, remote} < (LOCAL_BITS + 1)'(REMOTES_PER_SLICE);
    assign restarting[lane] = exists[lane] && restart[remote];
    assign running[lane] = exists[lane] && timeout_enable && fetched_outstanding[lane] != '0;
    assign expired[lane] = !restarting[lane] && running[lane] && fetched_count[lane] >= timeout_limit;

    assign visit_restarted[lane] = restarting[lane];
    assign visit_write[lane] = restarting[lane] || (running[lane] && !expired[lane]);
    assign visit_timer[lane] = restarting[lane] ? '0 : fetched_count[lane] + 1'b1;
  end

  // DUE TIMERS
  // A timer found expired is due until its remote restarts. A sent request restarts it a cycle later,
  // by which time the service pointer has moved past it.
  localparam int GROUPS = (REMOTES_PER_SLICE + LANES - 1) / LANES;

  logic [(1 << GROUP_BITS)-1:0][LANES-1:0] due;
  logic [(1 << GROUP_BITS)-1:0][LANES-1:0] held;
  logic                                    requesting;
  logic [GROUP_BITS-1:0]                   service_group;
  logic [1:0]                              chosen_lane;

  for (genvar group = 0; group < (1 << GROUP_BITS); group++) begin : g_due
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int REMOTE = group * LANES + lane;

      if (REMOTE < REMOTES_PER_SLICE) begin : g_remote
        assign held[group][lane] = restart[REMOTE] || restart_arriving[REMOTE];

        always_ff @(posedge clk) begin
          if (!rst_n || restart[REMOTE]) begin
            due[group][lane] <= 1'b0;
          end else if (visit_group == GROUP_BITS'(group)) begin
            due[group][lane] <= expired[lane];
          end
        end
      end else begin : g_none
        assign due[group][lane] = 1'b0;
        assign held[group][lane] = 1'b0;
      end
    end
  end

  // REQUEST CREDITS
  logic [CREDIT_WIDTH-1:0]  credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(REQUEST_CREDITS);
    end else begin
      credits <= credits - CREDIT_WIDTH'(requesting) + CREDIT_WIDTH'(request_answered);
    end
  end

  // SERVICE
  // A pointer steps through the remotes and stops at each due timer until a request credit is free, so
  // due timers are served in turn whatever the phase at which credits come back. With none due it
  // waits at the group being visited, whose timers can fall due at the next edge. A due timer whose
  // remote restarts, or has a transmit or audit registering its restart, is passed over: served in that
  // cycle, its request would name the new bundle and come less than a timeout after it left.
  logic [1:0]               service_lane;
  logic [LANES-1:0]         service_due;
  logic                     any_due;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      service_due[lane] = due[service_group][lane] && !held[service_group][lane] && 2'(lane) >= service_lane;
    end
    chosen_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (service_due[lane]) begin
        chosen_lane = 2'(lane);
      end
    end
  end

  assign any_due = due != '0;
  assign requesting = timeout_enable && service_due != '0 && credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      service_group <= '0;
      service_lane <= '0;
    end else if (!any_due) begin
      service_group <= visit_group;
      service_lane <= '0;
    end else if (service_due == '0 || (requesting && chosen_lane == 2'(LANES - 1))) begin
      service_group <= (service_group == GROUP_BITS'(GROUPS - 1)) ? '0 : service_group + 1'b1;
      service_lane <= '0;
    end else if (requesting) begin
      service_lane <= chosen_lane + 1'b1;
    end
  end

  assign served_valid = requesting;
  assign served_local = {service_group, chosen_lane};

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
    request_local <= served_local;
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
