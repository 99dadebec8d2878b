// One flow-table bank: a 256x32 RAM for the 16 ports of one bank, their write-backs, fetches, requests and register accesses.
module fcs_flow_bank
  import fcs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // INITIALISATION
  input  logic                         init_active,
  input  logic [7:0]                   init_address,

  // REQUEST QUEUE
  input  logic                         push_valid,
  input  logic [3:0]                   push_member,
  input  logic [3:0]                   push_index,
  input  logic [BACKLOG_BITS-1:0]      push_credits,
  output logic                         push_space,

  // REGISTER ACCESS
  input  logic                         access_valid,
  input  logic                         access_write,
  input  logic [3:0]                   access_member,
  input  logic [3:0]                   access_index,
  input  logic [19:0]                  access_config,
  output logic                         access_done,
  output logic [31:0]                  access_data,

  // PORTS OF THE BANK, MEMBER m IS PORT 4m + BANK
  input  logic [15:0]                  head_valid,
  input  logic [16*4-1:0]              head_index,
  input  logic [16*32-1:0]             head_word,
  input  logic [16*FLOWS_PER_PORT-1:0] active,
  input  logic [15:0]                  event_request,
  input  logic [15:0]                  retire_ready,
  input  logic [15:0]                  fill_ready,
  input  logic [15:0]                  grant,
  output logic [15:0]                  lane_head,
  output logic [BACKLOG_BITS-1:0]      lane_sum,
  output logic [BACKLOG_BITS-1:0]      lane_sum_granted,
  output logic [15:0]                  drop_head,
  output logic [15:0]                  event_go,
  output logic [15:0]                  fetch_issue,
  output logic [15:0]                  fetch_cancel,
  output logic [3:0]                   fetch_index,
  output logic [15:0]                  fetch_data_valid,
  output logic                         fetch_others,
  output logic [31:0]                  ram_data,
  output logic [15:0]                  update_valid,
  output logic [FLOWS_PER_PORT-1:0]    update_bits,
  output logic                         update_active,
  output logic [1:0]                   overflow
);

  // Access budget, worst case of one-credit quanta and one-credit requests. Every grant ends its
  // head, so it costs its bank one write-back and one fetch, and every request for a flow held
  // in RAM costs a read and a write. Round robin over 64 ports gives each bank one grant in four
  // cycles, so a bank sees 1 write-back + 1 fetch + 1 request read + 1 request write = 4
  // accesses in 4 cycles, all of its cycles. When both wait, the event queue and the request lane
  // therefore split the RAM evenly: the lane takes it after losing twice in a row. Write-backs and
  // fetches then keep their share of one grant in four cycles, and requests beyond the other
  // half wait in the queue, which holds mac_rx_tready low. Requests for loaded flows use no cycle.

  localparam int QUEUE_DEPTH = 4;
  localparam int EVENT_DEPTH = 2;
  localparam logic [1:0] KIND_ADD = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;

  // REQUEST QUEUE
  logic [2:0]                queue_count;
  logic [1:0]                queue_read;
  logic [1:0]                queue_write;
  logic [3:0]                queue_member [QUEUE_DEPTH];
  logic [3:0]                queue_index [QUEUE_DEPTH];
  logic [BACKLOG_BITS-1:0]   queue_credits [QUEUE_DEPTH];
  logic                      queue_valid;
  logic [3:0]                queue_head_member;
  logic [3:0]                queue_head_index;
  logic [BACKLOG_BITS-1:0]   queue_head_credits;
  logic                      queue_pop;

  // LANE
  logic                      access_busy;
  logic                      lane_is_access;
  logic                      lane_valid;
  logic [3:0]                lane_member;
  logic [3:0]                lane_index;
  logic [15:0]               lane_select;
  logic                      view_head_valid;
  logic [3:0]                view_head_index;
  logic [BACKLOG_BITS-1:0]   view_head_backlog;
  logic                      view_granted;
  logic                      in_head;
  logic                      hold_inflight;
  logic                      hold_writeback;
  logic                      lane_flops;
  logic                      lane_wants_ram;
  logic                      lane_takes_ram;
  logic [1:0]                lane_wait;
  logic [BACKLOG_BITS-1:0]   lane_credits;
  logic                      lane_granted;
  logic                      hold_apply;

  // APPLY STAGE
  logic                      apply_valid;
  logic [3:0]                apply_member;
  logic [BACKLOG_BITS-1:0]   apply_backlog;
  logic [BACKLOG_BITS-1:0]   apply_credits;
  logic                      apply_granted;
  logic [BACKLOG_BITS+1:0]   apply_total;
  logic [BACKLOG_BITS+1:0]   apply_total_granted;
  logic [15:0]               apply_select;
  logic                      apply_granted_now;

  // READ-MODIFY-WRITE
  logic                      rmw_valid;
  logic [1:0]                rmw_kind;
  logic [3:0]                rmw_member;
  logic [3:0]                rmw_index;
  logic [BACKLOG_BITS-1:0]   rmw_operand;      // credits to add, or the loaded backlog for an access
  logic                      rmw_granted;      // the loaded head was granted when its backlog was taken
  logic                      rmw_is_access;
  logic                      rmw_loaded;
  logic                      write_phase;
  logic [BACKLOG_BITS:0]     rmw_sum;
  logic [BACKLOG_BITS-1:0]   rmw_kept;
  logic [31:0]               rmw_word;

  // EVENT QUEUE
  logic [EVENT_DEPTH-1:0]    event_valid;
  logic                      event_read;
  logic                      event_write;
  logic [EVENT_DEPTH-1:0]    event_wb_valid;
  logic [3:0]                event_member [EVENT_DEPTH];
  logic [3:0]                event_wb_index [EVENT_DEPTH];
  logic                      event_head_wb;
  logic [3:0]                event_head_member;
  logic [3:0]                event_head_index;
  logic [31:0]               event_head_word;
  logic                      event_space;
  logic                      event_wants_ram;
  logic                      event_takes_ram;
  logic                      event_pop;
  logic [15:0]               event_candidates;
  logic [15:0]               event_above;
  logic [15:0]               event_upper;
  logic [15:0]               event_upper_first;
  logic [15:0]               event_upper_prefix;
  logic                      event_upper_found;
  logic [15:0]               event_all_first;
  logic [15:0]               event_all_prefix;
  logic                      event_all_found;
  logic [15:0]               event_select;
  logic                      event_push;
  logic                      event_push_wb;
  logic [3:0]                event_push_member;
  logic [3:0]                event_push_index;

  // FETCH
  logic [15:0]               fetch_select;
  logic [FLOWS_PER_PORT-1:0] fetch_active;
  logic [3:0]                fetch_head;
  logic [FLOWS_PER_PORT-1:0] fetch_upper;
  logic [FLOWS_PER_PORT-1:0] fetch_upper_prefix;
  logic [FLOWS_PER_PORT-1:0] fetch_all_prefix;
  logic [FLOWS_PER_PORT-1:0] fetch_upper_first;
  logic                      fetch_upper_found;
  logic [FLOWS_PER_PORT-1:0] fetch_all_first;
  logic                      fetch_found;
  logic [FLOWS_PER_PORT-1:0] fetch_onehot;
  logic [3:0]                fetch_candidate;
  logic                      fetch_inflight;
  logic [3:0]                fetch_member;
  logic [3:0]                fetch_read_index;
  logic                      fetch_rest;

  // ACTIVE MAP UPDATE
  logic                      written;
  logic [3:0]                written_member;
  logic [3:0]                written_index;
  logic                      written_enable;
  logic [REMOTE_BITS-1:0]    written_remote;
  logic [BACKLOG_BITS-1:0]   written_backlog;

  // INITIALISATION
  logic                      initialising;

  // RAM
  logic                      chip_enable;
  logic                      write_enable;
  logic [7:0]                address;
  logic [31:0]               write_data;
  logic [31:0]               read_data;

  // INITIALISATION
  // A local copy of the table's flag, a cycle late, keeps the long wire out of the lane and event
  // decisions. The extra cycle writes address 0 once more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initialising <= 1'b1;
    end else begin
      initialising <= init_active;
    end
  end

  // LANE SELECTION
  // A register access goes ahead of queued requests.
  assign lane_is_access = access_valid & ~access_busy;
  assign lane_valid = lane_is_access | queue_valid;
  assign lane_member = lane_is_access ? access_member : queue_head_member;
  assign lane_index = lane_is_access ? access_index : queue_head_index;
  assign lane_select = 16'(1) << lane_member;

  always_comb begin
    view_head_valid = 1'b0;
    view_head_index = '0;
    view_head_backlog = '0;
    view_granted = 1'b0;
    for (int m = 0; m < 16; m++) begin
      if (lane_select[m]) begin
        view_head_valid = view_head_valid | head_valid[m];
        view_head_index = view_head_index | head_index[m*4 +: 4];
        view_head_backlog = view_head_backlog | head_word[m*32 +: BACKLOG_BITS];
        view_granted = view_granted | grant[m];
      end
    end
  end

  // LANE RESOLUTION
  // A request for a loaded flow is added in flops, one cycle later in the apply stage. A flow
  // whose fetch data is on the RAM output, or whose write-back still waits in the event queue,
  // is held until it settles, and so is any operation on the port that the apply stage is
  // changing. A register access always goes to the RAM, which holds the configuration of loaded
  // flows too, and takes the backlog from the loaded copy.
  assign in_head = view_head_valid & (view_head_index == lane_index);
  assign hold_inflight = fetch_inflight & (fetch_member == lane_member) & (fetch_read_index == lane_index);

  always_comb begin
    hold_writeback = 1'b0;
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      if (event_valid[i] & event_wb_valid[i] & (event_member[i] == lane_member) & (event_wb_index[i] == lane_index)) begin
        hold_writeback = 1'b1;
      end
    end
  end

  assign hold_apply = apply_valid & (apply_member == lane_member);
  assign lane_flops = lane_valid & ~lane_is_access & in_head & ~hold_apply;
  assign lane_wants_ram = lane_valid & (lane_is_access | ~in_head) & ~hold_inflight & ~hold_writeback & ~hold_apply;

  // RAM SCHEDULE
  assign write_phase = rmw_valid & (rmw_kind != KIND_READ);
  assign event_wants_ram = event_valid[event_read];
  assign lane_takes_ram = lane_wants_ram & ~initialising & ~write_phase & (~event_wants_ram | (lane_wait == 2'd2));
  assign event_takes_ram = event_wants_ram & ~initialising & ~write_phase & ~lane_takes_ram;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_wait <= '0;
    end else if (lane_takes_ram) begin
      lane_wait <= '0;
    end else if (lane_wants_ram & event_takes_ram & (lane_wait != 2'd2)) begin
      lane_wait <= lane_wait + 2'd1;
    end
  end

  // LANE CAPTURE
  // The loaded backlog is taken at resolution, with a grant in that cycle noted, and the apply
  // stage adds the credits in the next cycle. A grant in the apply cycle takes the second sum, so
  // request and grant both apply.
  assign lane_credits = lane_is_access ? '0 : queue_head_credits;
  assign lane_granted = in_head & view_granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= lane_flops;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_flops) begin
      apply_member <= lane_member;
      apply_backlog <= view_head_backlog;
      apply_credits <= lane_credits;
      apply_granted <= lane_granted;
    end
  end

  // APPLY STAGE
  assign apply_select = 16'(1) << apply_member;
  assign apply_total = {2'b00, apply_backlog} + {2'b00, apply_credits} - {{(BACKLOG_BITS+1){1'b0}}, apply_granted};
  assign apply_total_granted = apply_total - 1'b1;
  assign lane_sum = apply_total[BACKLOG_BITS] ? '1 : apply_total[BACKLOG_BITS-1:0];
  assign lane_sum_granted = apply_total_granted[BACKLOG_BITS] ? '1 : apply_total_granted[BACKLOG_BITS-1:0];
  assign apply_granted_now = (apply_select & grant) != '0;
  assign lane_head = apply_select & {16{apply_valid}};

  // REGISTER ACCESS TO A LOADED FLOW
  // A write drops the flow from its port, and the RAM word takes the loaded backlog.
  assign drop_head = lane_select & {16{lane_takes_ram & lane_is_access & access_write & in_head}};

  // REQUEST QUEUE
  // A ring, so the pop decision, which comes late from the lane, moves only the read pointer.
  assign queue_valid = queue_count != '0;
  assign queue_head_member = queue_member[queue_read];
  assign queue_head_index = queue_index[queue_read];
  assign queue_head_credits = queue_credits[queue_read];
  assign queue_pop = ~lane_is_access & (lane_flops | lane_takes_ram);
  assign push_space = queue_count != 3'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read <= '0;
      queue_write <= '0;
    end else begin
      queue_count <= queue_count + 3'(push_valid) - 3'(queue_pop);
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (push_valid) begin
        queue_write <= queue_write + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_member[queue_write] <= push_member;
      queue_index[queue_write] <= push_index;
      queue_credits[queue_write] <= push_credits;
    end
  end

  // READ-MODIFY-WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_valid <= 1'b0;
      access_busy <= 1'b0;
    end else begin
      rmw_valid <= lane_takes_ram;
      access_busy <= lane_takes_ram & lane_is_access;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_takes_ram) begin
      rmw_kind <= !lane_is_access ? KIND_ADD : (access_write ? KIND_WRITE : KIND_READ);
      rmw_member <= lane_member;
      rmw_index <= lane_index;
      if (!lane_is_access) begin
        rmw_operand <= lane_credits;
      end else begin
        rmw_operand <= view_head_backlog;
      end
      rmw_granted <= lane_is_access & lane_granted;
      rmw_is_access <= lane_is_access;
      rmw_loaded <= lane_is_access & in_head;
    end
  end

  // The access configuration stays on the bank's inputs until the access is done.
  assign rmw_kept = rmw_loaded ? (rmw_operand - BACKLOG_BITS'(rmw_granted)) : read_data[BACKLOG_BITS-1:0];
  assign rmw_sum = {1'b0, read_data[BACKLOG_BITS-1:0]} + {1'b0, rmw_operand};

  always_comb begin
    if (rmw_kind == KIND_ADD) begin
      rmw_word = {read_data[31:BACKLOG_BITS], rmw_sum[BACKLOG_BITS] ? {BACKLOG_BITS{1'b1}} : rmw_sum[BACKLOG_BITS-1:0]};
    end else begin
      rmw_word = {access_config, rmw_kept};
    end
  end

  // Requests dropped at 4095, from the lane and from a RAM update.
  assign overflow[0] = apply_valid & (apply_granted_now ? apply_total_granted[BACKLOG_BITS] : apply_total[BACKLOG_BITS]);
  assign overflow[1] = write_phase & (rmw_kind == KIND_ADD) & rmw_sum[BACKLOG_BITS];

  // REGISTER ACCESS COMPLETION
  assign access_done = rmw_valid & rmw_is_access;
  assign access_data = {read_data[31:BACKLOG_BITS], rmw_kept};

  // ACTIVE MAP UPDATE
  // Every RAM write of a flow word, a read-modify-write, a write-back or an initialising write,
  // tells the port whether that flow is active. The initialising writes clear the maps, which
  // therefore need no reset.
  assign written = initialising | write_phase | (event_takes_ram & event_head_wb);
  assign written_member = initialising ? init_address[7:4] : (write_phase ? rmw_member : event_head_member);
  assign written_index = initialising ? init_address[3:0] : (write_phase ? rmw_index : event_head_index);
  assign written_enable = write_phase ? rmw_word[31] : event_head_word[31];
  assign written_remote = write_phase ? rmw_word[30:23] : event_head_word[30:23];
  assign written_backlog = write_phase ? rmw_word[BACKLOG_BITS-1:0] : event_head_word[BACKLOG_BITS-1:0];

  assign update_valid = (16'(1) << written_member) & {16{written}};
  assign update_bits = FLOWS_PER_PORT'(1) << written_index;
  assign update_active = ~initialising
                       & written_enable
                       & ({1'b0, written_remote} < 9'(REMOTES))
                       & (written_backlog != '0);

  // EVENT ARBITER
  // Events wait while either lane stage works on the same port, so a port never retires a head
  // that a request is changing. Both possible lane members are masked straight from registers.
  always_comb begin
    event_candidates = event_request;
    event_candidates = event_candidates & ~((16'(1) << access_member) & {16{access_valid}});
    event_candidates = event_candidates & ~((16'(1) << queue_head_member) & {16{queue_valid}});
    event_candidates = event_candidates & ~(apply_select & {16{apply_valid}});
    if (~event_space | initialising) begin
      event_candidates = '0;
    end
  end

  assign event_upper = event_candidates & event_above;

  fcs_prefix_or16 u_event_upper (
    .value  (event_upper),
    .prefix (event_upper_prefix)
  );

  fcs_prefix_or16 u_event_all (
    .value  (event_candidates),
    .prefix (event_all_prefix)
  );

  assign event_upper_first = event_upper & ~{event_upper_prefix[14:0], 1'b0};
  assign event_upper_found = event_upper_prefix[15];
  assign event_all_first = event_candidates & ~{event_all_prefix[14:0], 1'b0};
  assign event_all_found = event_all_prefix[15];

  assign event_select = event_upper_found ? event_upper_first : event_all_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_above <= '0;
    end else if (event_all_found) begin
      event_above <= {event_upper_found ? event_upper_prefix[14:0] : event_all_prefix[14:0], 1'b0};
    end
  end

  assign event_go = event_select;
  assign event_push = (event_select & (retire_ready | fill_ready)) != '0;
  assign event_push_wb = (event_select & retire_ready) != '0;

  always_comb begin
    event_push_member = '0;
    event_push_index = '0;
    for (int i = 0; i < 16; i++) begin
      if (event_select[i]) begin
        event_push_member = event_push_member | 4'(i);
        event_push_index = event_push_index | head_index[i*4 +: 4];
      end
    end
  end

  // EVENT QUEUE
  // Each entry is an optional write-back of the retired head followed by a fetch for the port.
  // The entry keeps no copy of the word: a retired port holds its flops unchanged until its own
  // fetch returns, which is after the write-back, so the word is read from the port when the
  // write-back takes the RAM.
  assign event_space = ~&event_valid;
  assign event_head_wb = event_wb_valid[event_read];
  assign event_head_member = event_member[event_read];
  assign event_head_index = event_wb_index[event_read];
  assign event_pop = event_takes_ram & ~event_head_wb;

  always_comb begin
    event_head_word = '0;
    for (int m = 0; m < 16; m++) begin
      if (event_head_member == 4'(m)) begin
        event_head_word = head_word[m*32 +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= '0;
      event_read <= 1'b0;
      event_write <= 1'b0;
    end else begin
      for (int i = 0; i < EVENT_DEPTH; i++) begin
        if (event_push & (event_write == 1'(i))) begin
          event_valid[i] <= 1'b1;
        end else if (event_pop & (event_read == 1'(i))) begin
          event_valid[i] <= 1'b0;
        end
      end
      if (event_pop) begin
        event_read <= ~event_read;
      end
      if (event_push) begin
        event_write <= ~event_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      if (event_push & (event_write == 1'(i))) begin
        event_wb_valid[i] <= event_push_wb;
        event_member[i] <= event_push_member;
        event_wb_index[i] <= event_push_index;
      end else if (event_takes_ram & (event_read == 1'(i))) begin
        event_wb_valid[i] <= 1'b0;
      end
    end
  end

  // FETCH CANDIDATE
  // The next active flow after the last head, by index and round robin, chosen when the read
  // issues. The port holds no flow then, and the last head's own bit is fresh from its
  // write-back, so it is found again when it is the only active flow.
  assign fetch_select = 16'(1) << event_head_member;

  always_comb begin
    fetch_active = '0;
    fetch_head = '0;
    for (int m = 0; m < 16; m++) begin
      if (fetch_select[m]) begin
        fetch_active = fetch_active | active[m*FLOWS_PER_PORT +: FLOWS_PER_PORT];
        fetch_head = fetch_head | head_index[m*4 +: 4];
      end
    end
  end

  assign fetch_upper = fetch_active & ((FLOWS_PER_PORT'('1) << fetch_head) << 1);

  fcs_prefix_or16 u_fetch_upper (
    .value  (fetch_upper),
    .prefix (fetch_upper_prefix)
  );

  fcs_prefix_or16 u_fetch_all (
    .value  (fetch_active),
    .prefix (fetch_all_prefix)
  );

  assign fetch_upper_first = fetch_upper & ~{fetch_upper_prefix[14:0], 1'b0};
  assign fetch_upper_found = fetch_upper_prefix[15];
  assign fetch_all_first = fetch_active & ~{fetch_all_prefix[14:0], 1'b0};
  assign fetch_found = fetch_all_prefix[15];

  assign fetch_onehot = fetch_upper_found ? fetch_upper_first : fetch_all_first;

  always_comb begin
    fetch_candidate = '0;
    for (int i = 0; i < FLOWS_PER_PORT; i++) begin
      if (fetch_onehot[i]) begin
        fetch_candidate = fetch_candidate | 4'(i);
      end
    end
  end

  assign fetch_issue = fetch_select & {16{event_pop & fetch_found}};
  assign fetch_cancel = fetch_select & {16{event_pop & ~fetch_found}};
  assign fetch_index = fetch_candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_inflight <= 1'b0;
    end else begin
      fetch_inflight <= event_pop & fetch_found;
    end
  end

  always_ff @(posedge clk) begin
    if (event_pop) begin
      fetch_member <= event_head_member;
      fetch_read_index <= fetch_candidate;
      fetch_rest <= (fetch_active & ~fetch_onehot) != '0;
    end
  end

  assign fetch_data_valid = (16'(1) << fetch_member) & {16{fetch_inflight}};
  assign fetch_others = fetch_rest;
  assign ram_data = read_data;

  // RAM
  always_comb begin
    chip_enable = 1'b1;
    write_enable = 1'b0;
    address = {event_head_member, fetch_candidate};
    write_data = event_head_word;
    if (initialising) begin
      write_enable = 1'b1;
      address = init_address;
      write_data = '0;
    end else if (write_phase) begin
      write_enable = 1'b1;
      address = {rmw_member, rmw_index};
      write_data = rmw_word;
    end else if (lane_takes_ram) begin
      address = {lane_member, lane_index};
    end else if (event_takes_ram & event_head_wb) begin
      write_enable = 1'b1;
      address = {event_head_member, event_head_index};
    end else if (~(event_takes_ram & fetch_found)) begin
      chip_enable = 1'b0;
    end
  end

  fcs_ram_256x32 u_ram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n)
    ((event_go & (lane_head | drop_head)) == '0) && !(event_push && !event_space));

endmodule
