// Loaded flows of one egress port: head and prefetched flow words, quantum count, active map and room flag.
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
  input  logic                      lane_next,
  input  logic [BACKLOG_BITS-1:0]   lane_sum,
  input  logic [BACKLOG_BITS-1:0]   lane_sum_granted,
  input  logic                      drop_head,
  input  logic                      drop_next,

  // EVENTS
  output logic                      event_request,
  output logic                      switch_ready,
  output logic                      fill_ready,
  input  logic                      event_go,

  // PREFETCH
  input  logic                      prefetch_issue,
  input  logic                      prefetch_cancel,
  input  logic [3:0]                prefetch_index,
  input  logic                      prefetch_data_valid,
  input  logic [31:0]               ram_data,

  // ACTIVE MAP UPDATE FROM A RAM WRITE
  input  logic                      update_valid,
  input  logic [FLOWS_PER_PORT-1:0] update_bits,
  input  logic                      update_active,

  // ROOM SCAN
  input  logic                      room_write,
  input  logic                      room_value,
  output logic                      room_needed,

  // STATE
  output logic                      head_valid,
  output logic [3:0]                head_index,
  output logic [31:0]               head_word,
  output logic                      next_valid,
  output logic [3:0]                next_index,
  output logic [BACKLOG_BITS-1:0]   next_backlog,
  output logic [FLOWS_PER_PORT-1:0] active
);

  logic                      head_clock;
  logic                      next_clock;
  logic [19:0]               head_config;      // {enable, remote, class, quantum}
  logic [BACKLOG_BITS-1:0]   head_backlog;
  logic [19:0]               next_config;
  logic [7:0]                remaining;        // credits left in the head's quantum
  logic                      room;
  logic                      room_valid;
  logic                      prefetch_pending;
  logic                      fill_armed;

  logic                      head_active;
  logic                      quantum_done;
  logic                      retire;
  logic                      switch_now;
  logic                      fill_now;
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
  assign room_needed = head_valid & ~room_valid;

  // EVENT CONDITIONS
  // A fill is asked for only after a flow of this port became active or a slot was dropped, so a
  // port whose other flows are idle does not keep the bank busy with prefetches that find nothing.
  assign switch_ready = next_valid & (~head_valid | retire) & ~grantable;
  assign fill_ready = ~next_valid & ~prefetch_pending & fill_armed;
  assign switch_now = event_go & switch_ready;
  assign fill_now = event_go & fill_ready;
  assign renew = head_active & quantum_done & ~next_valid & ~prefetch_pending & ~fill_armed;

  always_ff @(posedge clk) begin
    event_request <= (next_valid & (~head_valid | retire)) | fill_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_armed <= 1'b0;
    end else if ((update_valid & update_active) | drop_head | drop_next) begin
      fill_armed <= 1'b1;
    end else if (switch_now | fill_now) begin
      fill_armed <= 1'b0;
    end
  end

  // HEAD FLOW
  // The configuration fields of a loaded flow always equal its RAM word. A register write to a
  // loaded flow goes to the RAM and drops the flow from its slot, so these flops load only from
  // the prefetched slot.
  fcs_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (switch_now),
    .test_enable (test_mode),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_config <= next_config;
    head_index <= next_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (switch_now) begin
      head_valid <= 1'b1;
    end else if (drop_head) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (switch_now) begin
      head_backlog <= next_backlog;
    end else if (lane_head) begin
      head_backlog <= grant ? lane_sum_granted : lane_sum;
    end else if (grant) begin
      head_backlog <= head_backlog - BACKLOG_BITS'(1);
    end
    head_changed <= drop_head;
  end

  // QUANTUM
  assign quantum_source = switch_now ? next_config[7:0] : head_config[7:0];
  assign quantum_limit = (quantum_source == '0) ? 8'd1 : quantum_source;

  // A head that is the port's only active flow starts its next quantum in the cycle of the grant
  // that ends this one. Waiting for quantum_done to renew it cost a cycle in which two alternating
  // ports could both be masked.
  assign renew_early = grant & (remaining == 8'd1) & ~next_valid & ~prefetch_pending & ~fill_armed;

  always_ff @(posedge clk) begin
    if (switch_now | renew | renew_early) begin
      remaining <= quantum_limit;
    end else if (grant) begin
      remaining <= remaining - 8'd1;
    end
  end

  // PREFETCHED FLOW
  fcs_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (prefetch_data_valid),
    .test_enable (test_mode),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_config <= ram_data[31:12];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      prefetch_pending <= 1'b0;
    end else begin
      if (prefetch_data_valid) begin
        next_valid <= 1'b1;
      end else if (switch_now | drop_next) begin
        next_valid <= 1'b0;
      end
      if (switch_now | fill_now) begin
        prefetch_pending <= 1'b1;
      end else if (prefetch_data_valid | prefetch_cancel) begin
        prefetch_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_issue) begin
      next_index <= prefetch_index;
    end
    if (prefetch_data_valid) begin
      next_backlog <= ram_data[BACKLOG_BITS-1:0];
    end else if (lane_next) begin
      next_backlog <= lane_sum;
    end
  end

  // ACTIVE MAP
  // Written with every RAM write of this port's flows, so a loaded flow's bit is stale until its
  // write-back. Prefetch candidates never include the head and are sought only with the
  // prefetched slot empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else if (update_valid) begin
      active <= (active & ~update_bits) | (update_bits & {FLOWS_PER_PORT{update_active}});
    end
  end

  // ROOM FLAG
  always_ff @(posedge clk) begin
    if (switch_now) begin
      room_valid <= 1'b0;
    end else if (room_write) begin
      room_valid <= 1'b1;
    end
    if (room_write) begin
      room <= room_value;
    end
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n)
    !grant || (head_valid && (head_backlog != '0) && !quantum_done && !switch_now));

endmodule
