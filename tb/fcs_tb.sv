module fcs_tb;
  import fcs_pkg::*;
  import fcs_tb_pkg::*;

  // CLOCK
  logic clk;
  real  half_period;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.024;
    end
    half_period = period_ns / 2.0;
    clk = 1'b0;
    forever #(half_period) clk = ~clk;
  end

  // DESIGN PORTS
  logic                     rst_n;
  logic [127:0]             mac_rx_tdata;
  logic [15:0]              mac_rx_tkeep;
  logic                     mac_rx_tlast;
  logic                     mac_rx_tuser;
  logic                     mac_rx_tvalid;
  logic                     mac_rx_tready;
  logic [127:0]             mac_tx_tdata;
  logic [15:0]              mac_tx_tkeep;
  logic                     mac_tx_tlast;
  logic                     mac_tx_tvalid;
  logic                     mac_tx_tready;
  logic [PORTS-1:0]         tm_port_ready;
  logic                     s_axil_aresetn;
  logic [15:0]              s_axil_awaddr;
  logic                     s_axil_awvalid;
  logic                     s_axil_awready;
  logic [31:0]              s_axil_wdata;
  logic [3:0]               s_axil_wstrb;
  logic                     s_axil_wvalid;
  logic                     s_axil_wready;
  logic [1:0]               s_axil_bresp;
  logic                     s_axil_bvalid;
  logic                     s_axil_bready;
  logic [15:0]              s_axil_araddr;
  logic                     s_axil_arvalid;
  logic                     s_axil_arready;
  logic [31:0]              s_axil_rdata;
  logic [1:0]               s_axil_rresp;
  logic                     s_axil_rvalid;
  logic                     s_axil_rready;
  logic                     axil_clken;
  logic                     irq;
  logic                     scan_en;
  logic                     test_mode;
  logic [6*SCAN_CHAINS-1:0] scan_in;
  logic [6*SCAN_CHAINS-1:0] scan_out;

  fcs_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .mac_rx_tdata   (mac_rx_tdata),
    .mac_rx_tkeep   (mac_rx_tkeep),
    .mac_rx_tlast   (mac_rx_tlast),
    .mac_rx_tuser   (mac_rx_tuser),
    .mac_rx_tvalid  (mac_rx_tvalid),
    .mac_rx_tready  (mac_rx_tready),
    .mac_tx_tdata   (mac_tx_tdata),
    .mac_tx_tkeep   (mac_tx_tkeep),
    .mac_tx_tlast   (mac_tx_tlast),
    .mac_tx_tvalid  (mac_tx_tvalid),
    .mac_tx_tready  (mac_tx_tready),
    .tm_port_ready  (tm_port_ready),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .axil_clken     (axil_clken),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  fcs_tb_axil_master axil (
    .clk        (clk),
    .rst_n      (rst_n),
    .axil_clken (axil_clken),
    .aresetn    (s_axil_aresetn),
    .awaddr     (s_axil_awaddr),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  fcs_tb_mac_rx mac_rx (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (mac_rx_tdata),
    .tkeep  (mac_rx_tkeep),
    .tlast  (mac_rx_tlast),
    .tuser  (mac_rx_tuser),
    .tvalid (mac_rx_tvalid),
    .tready (mac_rx_tready)
  );

  fcs_tb_mac_tx mac_tx (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (mac_tx_tdata),
    .tkeep  (mac_tx_tkeep),
    .tlast  (mac_tx_tlast),
    .tvalid (mac_tx_tvalid),
    .tready (mac_tx_tready)
  );

  // RUN CONTROL
  string  test_name;
  int     seed;
  longint watchdog_cycles;
  int     irq_reset_edges;
  longint irq_rise;                        // sampling edge of the latest rise of irq
  logic   irq_seen;

  // CORE RESET
  // The procedures set rst_n_level at a rising edge and this process applies it at
  // the falling edge. Verilator misses a write of rst_n from a class task in some
  // combinational logic on clk_axil, which then sees the old level until its next
  // edge.
  logic   rst_n_level;

  always @(negedge clk) begin
    rst_n <= rst_n_level;
  end

  initial begin
    rst_n = 1'b0;
    rst_n_level = 1'b0;
    tm_port_ready = '1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    failures = 0;
    checks_on = 1'b0;
    watchdog_cycles = 40000;
    irq_reset_edges = 0;
    irq_rise = -1;
    irq_seen = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    sb = new(64'(seed));
  end

  // DESIGN ASSERTIONS
  // The reset registers of the top and of each partition power up at random,
  // so a partition can see rst_n high over random state at its first edges.
  // Assertions are held off until the ninth edge, well inside the first
  // reset, and stay on through every later one. Verilator 5.046 rejects
  // assertion control inside a class and ignores a scope argument.
  initial begin
    $assertoff;
    repeat (9) @(posedge clk);
    @(negedge clk);
    $asserton;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    sb.tick();
    if (longint'(cycle) > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (failures > 25) begin
      finish_run();
    end
  end

  // IRQ
  always @(posedge clk) begin
    irq_reset_edges <= rst_n ? 0 : irq_reset_edges + 1;
    irq_seen <= irq;
    if (irq && !irq_seen) begin
      irq_rise <= longint'(cycle);
    end
    if (checks_on) begin
      if (!rst_n && irq_reset_edges >= IRQ_RESET_EDGES && irq) begin
        fail("irq high while rst_n is low");
      end
      if (rst_n && irq && (sb.irq_possible & sb.irq_enable_possible) == 0) begin
        fail($sformatf("irq high with no enabled cause (possible status 0x%02h, enable 0x%02h)", sb.irq_possible, sb.irq_enable_possible));
      end
    end
  end

  task automatic finish_run();
    $display("cycles %0d, frames %0d, requests %0d, reissues %0d", cycle, sb.frames_seen, sb.requests_seen, sb.reissues_seen);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    end
    $finish;
  endtask

  // PROCEDURES
  // The steps and tests form a class, so Verilator compiles each once rather than expanding it at every call.
  class Procedures;

    // BASIC STEPS
    task automatic cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    function automatic int limit_for(logic [15:0] address);
      return (address >= 16'h2000 && address < 16'h3000) ? 84 : 20;
    endfunction

    task automatic axil_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, input int limit,
                              output logic [1:0] response, output bit ok, input int address_delay = 0, input int data_delay = 0);
      AxilJob job = new;
      job.write = 1'b1;
      job.address = address;
      job.data = data;
      job.strobe = strobe;
      job.response_limit = limit;
      job.address_delay = address_delay;
      job.data_delay = data_delay;
      axil.write_jobs.push_back(job);
      while (!job.done) begin
        @(posedge clk);
      end
      response = job.response;
      ok = job.ok;
    endtask

    task automatic axil_read(input logic [15:0] address, input int limit, output logic [31:0] data, output logic [1:0] response,
                             output bit ok, output longint accepted, input int address_delay = 0);
      AxilJob job = new;
      job.address = address;
      job.response_limit = limit;
      job.address_delay = address_delay;
      axil.read_jobs.push_back(job);
      while (!job.done) begin
        @(posedge clk);
      end
      data = job.data;
      response = job.response;
      ok = job.ok;
      accepted = job.accepted;
    endtask

    task automatic reg_access_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                    input logic [1:0] expected, input string what);
      logic [1:0] response;
      bit ok;
      axil_write(address, data, strobe, limit_for(address), response, ok);
      if (!ok || response !== expected) begin
        fail($sformatf("%s: write 0x%08h to 0x%04h with strobes 0x%h gave response %0d, expected %0d", what, data, address, strobe, response, expected));
      end
    endtask

    task automatic reg_access_read(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected, input string what);
      logic [1:0] response;
      bit ok;
      longint accepted;
      axil_read(address, limit_for(address), data, response, ok, accepted);
      if (!ok || response !== expected) begin
        fail($sformatf("%s: read of 0x%04h gave response %0d, expected %0d", what, address, response, expected));
      end
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
      reg_access_write(address, data, 4'hF, RESP_OKAY, "register");
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
      reg_access_read(address, data, RESP_OKAY, "register");
    endtask

    task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected, mask));
      end
    endtask

    // CONFIGURATION
    task automatic set_flow(input int f, input bit enable, input int remote, input int traffic_class, input int quantum);
      sb.configure_flow(f, enable, remote, traffic_class, quantum);
      reg_write(flow_register(f), {enable, remote[7:0], traffic_class[2:0], quantum[7:0], 12'd0});
    endtask

    task automatic set_shaper(input int port, input int rate, input int bucket);
      reg_write(shaper_register(port), {8'd0, bucket[7:0], rate[15:0]});
    endtask

    task automatic set_sched_enable(input bit enable);
      reg_write(REG_SCHED_CONTROL, {31'd0, enable});
    endtask

    task automatic set_bundle_age(input int age);
      reg_write(REG_BUNDLE_AGE, 32'(age));
      sb.bundle_age = (age == 0) ? 1 : age;
    endtask

    task automatic set_audit_timeout(input int slice, input int units);
      reg_write(slice_register(slice, SLICE_AUDIT_TIMEOUT), 32'(units));
      sb.audit_timeout[slice] = units;
    endtask

    task automatic set_irq_enable(input int value);
      sb.irq_enable_possible |= value;
      reg_write(REG_IRQ_ENABLE, 32'(value));
      cycles(4);
      sb.irq_enable_possible = value;
    endtask

    // Status bits are dropped from the bench's view only when no cause of theirs can still be on its way.
    task automatic clear_irq(input int mask);
      longint start = cycle;
      reg_write(REG_IRQ_STATUS, 32'(mask));
      cycles(4);
      for (int b = 0; b < 7; b++) begin
        if (mask[b] && sb.irq_cause[b] + 64 < start) begin
          sb.irq_possible &= ~(1 << b);
        end
      end
    endtask

    task automatic remote_policy(input int remote, input int batch, input int delay_min, input int delay_max);
      sb.remotes[remote].audit_batch = batch;
      sb.remotes[remote].audit_delay_min = delay_min;
      sb.remotes[remote].audit_delay_max = delay_max;
    endtask

    // Design inputs driven from these procedures change on the falling edge, clear of every flop.
    task automatic port_ready(input int port, input bit ready);
      @(negedge clk);
      tm_port_ready[port] = ready;
    endtask

    // RESETS
    task automatic start_core();
      rst_n_level = 1'b1;
      @(negedge clk);
      sb.link_up = 1'b1;
    endtask

    task automatic wait_initialised();
      int waited = 0;
      @(posedge clk);
      while (!mac_rx_tready && waited < INIT_CYCLES + 20) begin
        @(posedge clk);
        waited++;
      end
      if (!mac_rx_tready) begin
        fail("design not initialised after rst_n");
      end
    endtask

    task automatic power_on();
      cycles(8);
      checks_on = 1'b1;
      cycles(12);
      axil.set_reset(1'b1);
      @(posedge clk);
      start_core();
      wait_initialised();
    endtask

    // The scoreboard starts again on the edge at which the design first samples rst_n low.
    task automatic hold_core_reset(input int length);
      rst_n_level = 1'b0;
      @(negedge clk);
      sb.link_up = 1'b0;
      @(posedge clk);
      sb.reset_core();
      cycles(length - 1);
    endtask

    // QUIET POINTS
    task automatic wait_quiet(input string where, input int limit);
      int waited = 0;
      int idle = sb.bundle_age + 64;
      while (!sb.quiet(idle) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (!sb.quiet(idle)) begin
        fail($sformatf("%s: not quiet after %0d cycles: %s", where, limit, sb.pending_summary()));
      end
    endtask

    task automatic check_flow(input int f);
      logic [31:0] data;
      Flow flow = sb.flows[f];
      reg_read(flow_register(f), data);
      if (flow.requested != int'(data[11:0]) + flow.new_records) begin
        fail($sformatf("flow %0d: %0d credits requested, backlog %0d and %0d records sent", f, flow.requested, data[11:0], flow.new_records));
      end
      if (data[31:12] !== {flow.enable, flow.remote[7:0], flow.traffic_class[2:0], flow.quantum[7:0]}) begin
        fail($sformatf("flow %0d reads 0x%08h, configured enable %0d remote %0d class %0d quantum %0d", f, data, flow.enable,
                       flow.remote, flow.traffic_class, flow.quantum));
      end
    endtask

    // Flows expected to be empty are judged without a register read.
    task automatic check_flows();
      foreach (sb.flows[f]) begin
        if (sb.flows[f].emptied) begin
          if (sb.flows[f].requested != sb.flows[f].new_records) begin
            fail($sformatf("flow %0d: %0d credits requested, %0d records sent", f, sb.flows[f].requested, sb.flows[f].new_records));
          end
        end else if (sb.flows[f].used) begin
          check_flow(f);
        end
      end
    endtask

    function automatic int backlog_estimate(int f);
      return sb.flows[f].requested - sb.flows[f].new_records;
    endfunction

    task automatic read_backlog(input int f, output int backlog);
      logic [31:0] data;
      reg_read(flow_register(f), data);
      backlog = int'(data[11:0]);
    endtask

    task automatic read_ledger(input int remote, input int traffic_class, output logic [31:0] outstanding, output logic [31:0] granted,
                               output logic [31:0] reclaimed);
      int slice = remote % SLICES;
      int polls = 0;
      reg_write(slice_register(slice, SLICE_LEDGER_SELECT), {21'd0, traffic_class[2:0], 2'd0, 6'(remote / SLICES)});
      do begin
        reg_read(slice_register(slice, SLICE_LEDGER_OUTSTANDING), outstanding);
        polls++;
      end while (!outstanding[31] && polls < 8);
      if (!outstanding[31]) begin
        fail($sformatf("ledger read of remote %0d class %0d never completes", remote, traffic_class));
      end
      reg_read(slice_register(slice, SLICE_LEDGER_GRANTED), granted);
      reg_read(slice_register(slice, SLICE_LEDGER_RECLAIMED), reclaimed);
    endtask

    task automatic check_ledger(input int remote, input int traffic_class);
      logic [31:0] outstanding;
      logic [31:0] granted;
      logic [31:0] reclaimed;
      int pair = remote * CLASSES + traffic_class;
      read_ledger(remote, traffic_class, outstanding, granted, reclaimed);
      if (outstanding[16:0] !== 17'(sb.outstanding[pair]) || granted[23:0] !== 24'(sb.granted[pair]) || reclaimed[15:0] !== 16'(sb.reclaimed[pair])) begin
        fail($sformatf("ledger of remote %0d class %0d: outstanding 0x%08h granted %0d reclaimed %0d, expected %0d, %0d, %0d", remote, traffic_class,
                       outstanding, granted[23:0], reclaimed[15:0], sb.outstanding[pair], sb.granted[pair], sb.reclaimed[pair]));
      end
    endtask

    task automatic check_remote_state(input int remote, input int held);
      logic [31:0] data;
      Remote expected = sb.remotes[remote];
      int slice = remote % SLICES;
      reg_write(slice_register(slice, SLICE_REMOTE_SELECT), 32'(remote / SLICES));
      reg_read(slice_register(slice, SLICE_REMOTE_STATE), data);
      if (data[15:0] !== 16'(expected.audited) || int'(data[18:16]) != expected.in_flight.size() || int'(data[31:24]) != held) begin
        fail($sformatf("remote %0d state 0x%08h: expected last audited %0d, %0d in flight, %0d entries held", remote, data, expected.audited,
                       expected.in_flight.size(), held));
      end
    endtask

    task automatic read_counter(input int index, output longint value);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(counter_low(index), low);
      reg_read(counter_high(index), high);
      value = {high, low};
    endtask

    task automatic check_counters(input string where);
      longint value[EVENTS];
      foreach (value[i]) begin
        read_counter(i, value[i]);
      end
      foreach (value[i]) begin
        if (i != EV_GRANT && i != EV_GRANT_RETURN && value[i] != sb.expected[i]) begin
          fail($sformatf("%s: counter %0d is %0d, expected %0d", where, i, value[i], sb.expected[i]));
        end
      end
      // A grant given back is counted as a grant and again as grant_return.
      if (value[EV_GRANT] - value[EV_GRANT_RETURN] != sb.new_records_total) begin
        fail($sformatf("%s: %0d grants less %0d returned, but %0d new records sent", where, value[EV_GRANT], value[EV_GRANT_RETURN], sb.new_records_total));
      end
      $display("%s: counters request %0d grant %0d bundle %0d audit %0d reconciled %0d reclaimed %0d timeout %0d grant_return %0d", where,
               value[EV_REQUEST], value[EV_GRANT], value[EV_BUNDLE], value[EV_AUDIT], value[EV_RECONCILED], value[EV_RECLAIMED],
               value[EV_TIMEOUT], value[EV_GRANT_RETURN]);
    endtask

    task automatic check_irq_status(input string where);
      logic [31:0] status;
      reg_read(REG_IRQ_STATUS, status);
      if (status !== 32'(sb.irq_possible)) begin
        fail($sformatf("%s: IRQ_STATUS 0x%02h, expected 0x%02h", where, status, sb.irq_possible));
      end
      if (irq !== ((status & 32'(sb.irq_enable_possible)) != 0)) begin
        fail($sformatf("%s: irq %0d with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", where, irq, status, sb.irq_enable_possible));
      end
    endtask

    // Every lost bundle has been reissued and taken, so each remote holds exactly the credits granted to it.
    task automatic check_remotes(input string where);
      foreach (sb.remotes[r]) begin
        foreach (sb.remotes[r].sent_new[f]) begin
          int got = sb.remotes[r].delivered.exists(f) ? sb.remotes[r].delivered[f] : 0;
          if (got != sb.remotes[r].sent_new[f]) begin
            fail($sformatf("%s: remote %0d received %0d credits of flow %0d, %0d were granted", where, r, got, f, sb.remotes[r].sent_new[f]));
          end
        end
      end
    endtask

    task automatic quiesce(input string where);
      set_sched_enable(1'b0);
      wait_quiet(where, 6000);
      check_flows();
      sb.end_epoch();
    endtask

    task automatic final_checks(input string where, input int ledger_words, input bit every_bank = 1'b0);
      int checked = 0;
      int remotes_checked = 0;
      bit word_checked[int];
      int highest[int];                    // slice and ledger bank to a pair
      sb.stop_generating();
      quiesce(where);
      check_remotes(where);
      foreach (sb.pair_used[pair]) begin
        if (checked < ledger_words) begin
          check_ledger(pair / CLASSES, pair % CLASSES);
          word_checked[pair] = 1'b1;
          checked++;
        end
      end
      // the highest remote and class of every slice and ledger bank as well
      foreach (sb.pair_used[pair]) begin
        int remote = pair / CLASSES;
        if (every_bank && !word_checked.exists(pair)) begin
          highest[(remote % SLICES) * 4 + (remote / SLICES) % 4] = pair;
        end
      end
      foreach (highest[place]) begin
        check_ledger(highest[place] / CLASSES, highest[place] % CLASSES);
      end
      foreach (sb.remotes[r]) begin
        if (sb.remotes[r].sent_bundles != 0 && remotes_checked < ledger_words) begin
          check_remote_state(r, 0);
          remotes_checked++;
        end
      end
      check_counters(where);
      check_irq_status(where);
    endtask

    // Each counter is read twice, a fixed number of cycles apart, so both reads see the same latency.
    task automatic grant_rate(input int window, output int per_kcycle, output longint returned);
      logic [31:0] grants[2];
      logic [31:0] returns[2];
      longint start[2];
      for (int i = 0; i < 2; i++) begin
        axil.master_edge();
        start[0] = (i == 0) ? longint'(cycle) : start[0] + window;
        while (longint'(cycle) < start[0]) begin
          @(posedge clk);
        end
        reg_read(counter_low(EV_GRANT), grants[i]);
        axil.master_edge();
        start[1] = (i == 0) ? longint'(cycle) : start[1] + window;
        while (longint'(cycle) < start[1]) begin
          @(posedge clk);
        end
        reg_read(counter_low(EV_GRANT_RETURN), returns[i]);
      end
      per_kcycle = int'((longint'(grants[1] - grants[0]) * 1000) / window);
      returned = longint'(returns[1] - returns[0]);
    endtask

    // TRAFFIC
    function automatic int remote_of(int slice, int local_index);
      return local_index * SLICES + slice;
    endfunction

    task automatic add_flow(input int f, input int remote, input int traffic_class, input int quantum, input int target);
      set_flow(f, 1'b1, remote, traffic_class, quantum);
      if (target > 0) begin
        sb.generate_for(f, target, target / 2);
      end
    endtask

    task automatic send_request(input int f, input int credits);
      sb.push_request(f, credits);
    endtask

    task automatic wait_requests_taken();
      int waited = 0;
      while ((sb.others.size() != 0 || sb.rx_busy) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
    endtask

    task automatic wait_in_flight(input int remote, input int count, input int limit);
      int waited = 0;
      while (sb.remotes[remote].in_flight.size() < count && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (sb.remotes[remote].in_flight.size() < count) begin
        fail($sformatf("remote %0d: %0d bundles in flight, expected %0d", remote, sb.remotes[remote].in_flight.size(), count));
      end
    endtask

    // TESTS
    `include "fcs_tb_tests.svh"
    `include "fcs_tb_sched_cases.svh"
    `include "fcs_tb_ledger_cases.svh"

  endclass

  initial begin
    Procedures procedures = new;
    @(posedge clk);
    procedures.power_on();
    case (test_name)
      "workload": procedures.test_workload();
      "one_slice": procedures.test_one_slice();
      "resets": procedures.test_resets();
      "axil": procedures.test_axil();
      "window": procedures.test_window();
      "loss": procedures.test_loss();
      "errors": procedures.test_errors();
      "flows": procedures.test_flows();
      "shaper": procedures.test_shaper();
      "ecc": procedures.test_ecc();
      "stress": procedures.test_stress();
      "priority": procedures.test_priority();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
