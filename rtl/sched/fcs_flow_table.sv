// Flow table: four RAM banks by port[1:0], the loaded flows of 64 ports, credit requests, grant returns and register access.
module fcs_flow_table
  import fcs_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  output logic                           init_done,

  // CREDIT REQUESTS
  input  logic                           request_valid,
  input  logic [FLOW_BITS-1:0]           request_flow,
  input  logic [BACKLOG_BITS-1:0]        request_credits,
  output logic                           request_take,

  // GRANT RETURNS
  input  logic                           return_valid,
  input  logic [FLOW_BITS-1:0]           return_flow,
  output logic                           return_throttle,

  // REGISTER ACCESS
  input  logic                           access_start,
  input  logic                           access_write,
  input  logic [FLOW_BITS-1:0]           access_flow,
  input  logic [19:0]                    access_config,
  output logic                           access_done,
  output logic [31:0]                    access_data,

  // PICK
  input  logic [PORTS-1:0]               grant,
  input  logic [PORTS-1:0]               grantable,
  output logic [PORTS-1:0]               head_ready,
  output logic [PORTS-1:0]               last_credit,
  output logic [PORTS-1:0]               head_changed,
  output logic [PORTS*4-1:0]             head_index,
  output logic [PORTS*REMOTE_BITS-1:0]   head_remote,
  output logic [PORTS*CLASS_BITS-1:0]    head_class,

  // BUILDER STATE
  input  logic [REMOTES-1:0]             remote_full,
  input  logic [OPEN_SLOTS-1:0]          slot_valid,
  input  logic [OPEN_SLOTS*REMOTE_BITS-1:0] slot_remote,
  input  logic [OPEN_SLOTS*CLASS_BITS-1:0]  slot_class,
  input  logic [OPEN_SLOTS-1:0]          slot_room,

  output logic                           event_request_overflow
);

  localparam int BANKS = 4;
  localparam int MEMBERS = PORTS / BANKS;
  localparam int RETURN_DEPTH = 8;
  localparam int RETURN_THROTTLE = 3;

  // INITIALISATION
  logic       init_active;
  logic [7:0] init_address;

  // GRANT RETURNS
  logic [FLOW_BITS-1:0] return_queue [RETURN_DEPTH];
  logic [2:0]           return_read;
  logic [2:0]           return_write;
  logic [3:0]           return_count;
  logic [FLOW_BITS-1:0] return_head;
  logic                 take_return;
  logic                 return_ready;
  logic                 request_ready;
  logic                 request_turn;     // the waiting request has lost to a return

  // DISPATCH
  logic [BANKS-1:0]        bank_space;
  logic [BANKS-1:0]        push_valid;
  logic [3:0]              push_member;
  logic [3:0]              push_index;
  logic [BACKLOG_BITS-1:0] push_credits;

  // REGISTER ACCESS
  logic [BANKS-1:0]        access_pending;    // one bit for the bank that holds the flow
  logic                    access_pending_write;
  logic [FLOW_BITS-1:0]    access_pending_flow;
  logic [19:0]             access_pending_config;
  logic [BANKS-1:0]        bank_access_done;
  logic [31:0]             bank_access_data [BANKS];

  // PORT STATE
  logic [PORTS-1:0]                port_head_valid;
  logic [PORTS*32-1:0]             port_head_word;
  logic [PORTS*FLOWS_PER_PORT-1:0] port_active;
  logic [PORTS-1:0]                port_event_request;
  logic [PORTS-1:0]                port_retire_ready;
  logic [PORTS-1:0]                port_fill_ready;
  logic [PORTS-1:0]                room_needed;
  logic [PORTS-1:0]                room_select;
  logic [PORTS-1:0]                room_write;
  logic [PORTS-1:0]                room_value;

  // BANK OUTPUTS, ONE ROW PER BANK
  logic [MEMBERS-1:0]      lane_head [BANKS];
  logic [BACKLOG_BITS-1:0] lane_sum [BANKS];
  logic [BACKLOG_BITS-1:0] lane_sum_granted [BANKS];
  logic [MEMBERS-1:0]      drop_head [BANKS];
  logic [MEMBERS-1:0]      event_go [BANKS];
  logic [MEMBERS-1:0]      fetch_issue [BANKS];
  logic [MEMBERS-1:0]      fetch_cancel [BANKS];
  logic [3:0]              fetch_index [BANKS];
  logic [MEMBERS-1:0]      fetch_data_valid [BANKS];
  logic                    fetch_others [BANKS];
  logic [31:0]             ram_data [BANKS];
  logic [MEMBERS-1:0]      update_valid [BANKS];
  logic [FLOWS_PER_PORT-1:0] update_bits [BANKS];
  logic                    update_active [BANKS];
  logic [1:0]              bank_overflow [BANKS];

  // OVERFLOW EVENTS
  logic [2*BANKS-1:0]      overflow_seen;
  logic [3:0]              overflow_sum;
  logic [4:0]              overflow_pending;

  // INITIALISATION
  // The banks are cleared to zero words, so every flow starts disabled with no backlog.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_address <= '0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'hFF) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_done = ~init_active;

  // GRANT RETURNS
  // Returns cannot be refused, so grants stop while this queue holds RETURN_THROTTLE or more,
  // which leaves room for the grants still on their way through the builder.
  assign return_head = return_queue[return_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_read <= '0;
      return_write <= '0;
      return_count <= '0;
      return_throttle <= 1'b0;
    end else begin
      if (return_valid) begin
        return_write <= return_write + 3'd1;
      end
      if (take_return) begin
        return_read <= return_read + 3'd1;
      end
      return_count <= return_count + 4'(return_valid) - 4'(take_return);
      return_throttle <= (return_count + 4'(return_valid) - 4'(take_return)) >= 4'(RETURN_THROTTLE);
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      return_queue[return_write] <= return_flow;
    end
  end

  // DISPATCH
  // One credit add a cycle goes to its bank's queue, a return ahead of a request. A request that
  // has lost once goes first the next time its bank has space, because returns can come every
  // cycle and would otherwise hold it, and mac_rx_tready with it, for good.
  assign return_ready = ~init_active & (return_count != '0) & bank_space[return_head[5:4]];
  assign request_ready = ~init_active & request_valid & bank_space[request_flow[5:4]];
  assign take_return = return_ready & ~(request_ready & request_turn);
  assign request_take = request_ready & ~take_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_turn <= 1'b0;
    end else if (request_take) begin
      request_turn <= 1'b0;
    end else if (request_ready) begin
      request_turn <= 1'b1;
    end
  end

  always_comb begin
    push_valid = '0;
    if (take_return) begin
      push_valid[return_head[5:4]] = 1'b1;
      push_member = return_head[9:6];
      push_index = return_head[3:0];
      push_credits = BACKLOG_BITS'(1);
    end else begin
      push_valid[request_flow[5:4]] = request_take;
      push_member = request_flow[9:6];
      push_index = request_flow[3:0];
      push_credits = request_credits;
    end
  end

  // REGISTER ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= '0;
    end else if (access_start) begin
      access_pending <= BANKS'(1) << access_flow[5:4];
    end else if (access_done) begin
      access_pending <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_pending_write <= access_write;
      access_pending_flow <= access_flow;
      access_pending_config <= access_config;
    end
  end

  assign access_done = bank_access_done != '0;
  assign access_data = bank_access_data[access_pending_flow[5:4]];

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [MEMBERS-1:0]                bank_head_valid;
    logic [MEMBERS*4-1:0]              bank_head_index;
    logic [MEMBERS*32-1:0]             bank_head_word;
    logic [MEMBERS*FLOWS_PER_PORT-1:0] bank_active;
    logic [MEMBERS-1:0]                bank_event_request;
    logic [MEMBERS-1:0]                bank_retire_ready;
    logic [MEMBERS-1:0]                bank_fill_ready;
    logic [MEMBERS-1:0]                bank_grant;

    for (genvar member = 0; member < MEMBERS; member++) begin : g_member
      localparam int PORT = member * BANKS + bank;
      assign bank_head_valid[member] = port_head_valid[PORT];
      assign bank_head_index[member*4 +: 4] = head_index[PORT*4 +: 4];
      assign bank_head_word[member*32 +: 32] = port_head_word[PORT*32 +: 32];
      assign bank_active[member*FLOWS_PER_PORT +: FLOWS_PER_PORT] = port_active[PORT*FLOWS_PER_PORT +: FLOWS_PER_PORT];
      assign bank_event_request[member] = port_event_request[PORT];
      assign bank_retire_ready[member] = port_retire_ready[PORT];
      assign bank_fill_ready[member] = port_fill_ready[PORT];
      assign bank_grant[member] = grant[PORT];
    end

    fcs_flow_bank u_bank (
      .clk                 (clk),
      .rst_n               (rst_n),
      .init_active         (init_active),
      .init_address        (init_address),
      .push_valid          (push_valid[bank]),
      .push_member         (push_member),
      .push_index          (push_index),
      .push_credits        (push_credits),
      .push_space          (bank_space[bank]),
      .access_valid        (access_pending[bank]),
      .access_write        (access_pending_write),
      .access_member       (access_pending_flow[9:6]),
      .access_index        (access_pending_flow[3:0]),
      .access_config       (access_pending_config),
      .access_done         (bank_access_done[bank]),
      .access_data         (bank_access_data[bank]),
      .head_valid          (bank_head_valid),
      .head_index          (bank_head_index),
      .head_word           (bank_head_word),
      .active              (bank_active),
      .event_request       (bank_event_request),
      .retire_ready        (bank_retire_ready),
      .fill_ready          (bank_fill_ready),
      .grant               (bank_grant),
      .lane_head           (lane_head[bank]),
      .lane_sum            (lane_sum[bank]),
      .lane_sum_granted    (lane_sum_granted[bank]),
      .drop_head           (drop_head[bank]),
      .event_go            (event_go[bank]),
      .fetch_issue         (fetch_issue[bank]),
      .fetch_cancel        (fetch_cancel[bank]),
      .fetch_index         (fetch_index[bank]),
      .fetch_data_valid    (fetch_data_valid[bank]),
      .fetch_others        (fetch_others[bank]),
      .ram_data            (ram_data[bank]),
      .update_valid        (update_valid[bank]),
      .update_bits         (update_bits[bank]),
      .update_active       (update_active[bank]),
      .overflow            (bank_overflow[bank])
    );
  end

  // PORTS
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    localparam int BANK = port % BANKS;
    localparam int MEMBER = port / BANKS;

    fcs_flow_port u_port (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_mode           (test_mode),
      .grant               (grant[port]),
      .grantable           (grantable[port]),
      .head_ready          (head_ready[port]),
      .last_credit         (last_credit[port]),
      .head_changed        (head_changed[port]),
      .lane_head           (lane_head[BANK][MEMBER]),
      .lane_sum            (lane_sum[BANK]),
      .lane_sum_granted    (lane_sum_granted[BANK]),
      .drop_head           (drop_head[BANK][MEMBER]),
      .event_request       (port_event_request[port]),
      .retire_ready        (port_retire_ready[port]),
      .fill_ready          (port_fill_ready[port]),
      .event_go            (event_go[BANK][MEMBER]),
      .fetch_issue         (fetch_issue[BANK][MEMBER]),
      .fetch_cancel        (fetch_cancel[BANK][MEMBER]),
      .fetch_index         (fetch_index[BANK]),
      .fetch_data_valid    (fetch_data_valid[BANK][MEMBER]),
      .fetch_others        (fetch_others[BANK]),
      .ram_data            (ram_data[BANK]),
      .update_valid        (update_valid[BANK][MEMBER]),
      .update_bits         (update_bits[BANK]),
      .update_active       (update_active[BANK]),
      .room_select         (room_select[port]),
      .room_write          (room_write[port]),
      .room_value          (room_value[port]),
      .room_needed         (room_needed[port]),
      .head_valid          (port_head_valid[port]),
      .head_index          (head_index[port*4 +: 4]),
      .head_word           (port_head_word[port*32 +: 32]),
      .active              (port_active[port*FLOWS_PER_PORT +: FLOWS_PER_PORT])
    );

    assign head_remote[port*REMOTE_BITS +: REMOTE_BITS] = port_head_word[port*32 + 23 +: REMOTE_BITS];
    assign head_class[port*CLASS_BITS +: CLASS_BITS] = port_head_word[port*32 + 20 +: CLASS_BITS];
  end

  // ROOM SCAN
  fcs_room_scan u_room_scan (
    .clk         (clk),
    .rst_n       (rst_n),
    .head_remote (head_remote),
    .head_class  (head_class),
    .room_needed (room_needed),
    .remote_full (remote_full),
    .slot_valid  (slot_valid),
    .slot_remote (slot_remote),
    .slot_class  (slot_class),
    .slot_room   (slot_room),
    .room_select (room_select),
    .room_write  (room_write),
    .room_value  (room_value)
  );

  // OVERFLOW EVENTS
  // Each bank can drop credits from two adds in one cycle, so drops are counted and paid out one
  // a cycle. The drop flags are registered first because they settle after the pick.
  always_comb begin
    overflow_sum = '0;
    for (int b = 0; b < 2 * BANKS; b++) begin
      overflow_sum = overflow_sum + 4'(overflow_seen[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_seen <= '0;
      overflow_pending <= '0;
      event_request_overflow <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        overflow_seen[2*b +: 2] <= bank_overflow[b];
      end
      overflow_pending <= overflow_pending + 5'(overflow_sum) - 5'(overflow_pending != '0);
      event_request_overflow <= overflow_pending != '0;
    end
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n)
    !(return_valid & (return_count == 4'(RETURN_DEPTH)) & ~take_return));

endmodule
