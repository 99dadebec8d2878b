// Loaded flow of one egress port: head flow word, quantum count, active map and room flag.
module fcs_flow_port
  import fcs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // PICK
  input  logic                      grant,
  input  logic                      grantable,
  output logic                      head_ready,
  output logic                      last_credit,
  output logic                      head_changed,

  // LANE OPERATION FROM THE BANK
  input  logic                      lane_head,
  input  logic [BACKLOG_BITS-1:0]   lane_sum,
  input  logic [BACKLOG_BITS-1:0]   lane_sum_granted,
  input  logic                      drop_head,

  // EVENTS
  output logic                      event_request,
  output logic                      retire_ready,
  output logic                      fill_ready,
  input  logic                      event_go,

  // FETCH
  input  logic                      fetch_issue,
  input  logic                      fetch_cancel,
  input  logic [3:0]                fetch_index,
  input  logic                      fetch_data_valid,
  input  logic                      fetch_others,
  input  logic [31:0]               ram_data,

  // ACTIVE MAP UPDATE FROM A RAM WRITE
  input  logic                      update_valid,
  input  logic [FLOWS_PER_PORT-1:0] update_bits,
  input  logic                      update_active,

  // ROOM SCAN
  input  logic                      room_select,
  input  logic                      room_write,
  input  logic                      room_value,
  output logic                      room_needed,

  // STATE
  output logic                      head_valid,
  output logic [3:0]                head_index,
  output logic [31:0]               head_word,
  output logic [FLOWS_PER_PORT-1:0] active
);

  logic                      head_clock;
  logic                      backlog_clock;
  logic                      quantum_clock;
  logic                      active_clock;
  logic                      quantum_load;
  logic [19:0]               head_config;      // {enable, remote, class, quantum}
  logic [BACKLOG_BITS-1:0]   head_backlog;
  logic [7:0]                remaining;        // credits left in the head's quantum
  logic                      room;
  logic                      room_valid;
  logic [1:0]                room_checking;    // selected one and two cycles ago, head unchanged
  logic                      fetch_pending;
  logic                      others;           // another flow of the port may be active

  logic                      head_active;
  logic                      quantum_done;
  logic                      retire;
  logic                      retire_now;
  logic                      fetch_now;
  logic                      renew;
  logic                      renew_early;
  logic [7:0]                quantum_source;
  logic [7:0]                quantum_limit;

  assign head_word = {head_config, head_backlog};

  // HEAD STATUS
  assign head_active = head_valid
                     & head_config[19]
                     & ({1'b0, head_config[18:11]} < 9'(REMOTES))
                     & (head_backlog != '0);
  assign quantum_done = remaining == '0;
  assign retire = ~head_active | quantum_done | (room_valid & ~room);
  assign head_ready = head_active & ~quantum_done & room_valid & room;
  assign last_credit = (remaining == 8'd1) | (head_backlog == BACKLOG_BITS'(1));
  assign room_needed = head_valid & ~room_valid & (room_checking == '0);

  // EVENT CONDITIONS
  // A head is given up only while another flow of the port may be active. Otherwise it stays
  // loaded, renews its own quantum and waits for credits or room, which costs no bank cycle.
  // The bank then writes the head back and reads the next active flow by index, round robin,
  // which may be the same flow again.
  assign retire_ready = head_valid & retire & others & ~grantable;
  assign fill_ready = ~head_valid & others & ~fetch_pending;
  assign retire_now = event_go & retire_ready;
  assign fetch_now = event_go & (retire_ready | fill_ready);
  assign renew = head_active & quantum_done & ~others;
  assign renew_early = grant & (remaining == 8'd1) & ~others;

  always_ff @(posedge clk) begin
    event_request <= (head_valid & retire & others) | fill_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      others <= 1'b0;
    end else if ((update_valid & update_active) | drop_head) begin
      others <= 1'b1;
    end else if (fetch_data_valid) begin
      others <= fetch_others;
    end else if (fetch_cancel) begin
      others <= 1'b0;
    end
  end

  // HEAD FLOW
  // The configuration fields of a loaded flow always equal its RAM word. A register write to a
  // loaded flow goes to the RAM and drops the flow, so these flops load only from the RAM.
  fcs_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (fetch_data_valid),
    .test_enable (test_mode),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_config <= ram_data[31:12];
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      head_index <= fetch_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      fetch_pending <= 1'b0;
    end else begin
      if (fetch_data_valid) begin
        head_valid <= 1'b1;
      end else if (retire_now | drop_head) begin
        head_valid <= 1'b0;
      end
      if (fetch_now) begin
        fetch_pending <= 1'b1;
      end else if (fetch_data_valid | fetch_cancel) begin
        fetch_pending <= 1'b0;
      end
    end
  end

  fcs_clock_gate u_backlog_gate (
    .clk         (clk),
    .enable      (fetch_data_valid | lane_head | grant),
    .test_enable (test_mode),
    .gated_clk   (backlog_clock)
  );

  always_ff @(posedge backlog_clock) begin
    if (fetch_data_valid) begin
      head_backlog <= ram_data[BACKLOG_BITS-1:0];
    end else if (lane_head) begin
      head_backlog <= grant ? lane_sum_granted : lane_sum;
    end else begin
      head_backlog <= head_backlog - BACKLOG_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    head_changed <= drop_head;
  end

  // QUANTUM
  // A head that is the port's only active flow starts its next quantum in the cycle of the grant
  // that ends this one. Waiting for quantum_done to renew it cost a cycle in which two alternating
  // ports could both be masked.
  assign quantum_source = fetch_data_valid ? ram_data[19:12] : head_config[7:0];
  assign quantum_limit = (quantum_source == '0) ? 8'd1 : quantum_source;

  assign quantum_load = fetch_data_valid | renew | renew_early;

  fcs_clock_gate u_quantum_gate (
    .clk         (clk),
    .enable      (quantum_load | grant),
    .test_enable (test_mode),
    .gated_clk   (quantum_clock)
  );

  always_ff @(posedge quantum_clock) begin
    if (quantum_load) begin
      remaining <= quantum_limit;
    end else begin
      remaining <= remaining - 8'd1;
    end
  end

  // ACTIVE MAP
  // Written with every RAM write of this port's flows, so the head's bit is stale until its
  // write-back, which comes before the next fetch of the port. The bank's initialising writes
  // clear it after reset.
  fcs_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (test_mode),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    active <= (active & ~update_bits) | (update_bits & {FLOWS_PER_PORT{update_active}});
  end

  // ROOM FLAG
  // A check is written two cycles after its selection, and only for the head it selected.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_checking <= '0;
    end else begin
      room_checking <= {room_checking[0], room_select} & {2{~fetch_data_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_data_valid) begin
      room_valid <= 1'b0;
    end else if (room_write & room_checking[1]) begin
      room_valid <= 1'b1;
    end
    if (room_write & room_checking[1]) begin
      room <= room_value;
    end
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n)
    !grant || (head_valid && (head_backlog != '0) && !quantum_done && !retire_now));

endmodule
