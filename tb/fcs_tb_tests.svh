    // SHARED TRAFFIC
    // One flow on each of the first ports, spread over the remotes 0 to remote_count - 1.
    task automatic light_traffic(input int port_count, input int remote_count, input int target);
      for (int r = 0; r < remote_count; r++) begin
        remote_policy(r, 2, 12, 32);
      end
      for (int p = 0; p < port_count; p++) begin
        add_flow(p * FLOWS_PER_PORT + p % FLOWS_PER_PORT, p % remote_count, (p / remote_count) % CLASSES, 2 + p % 5, target);
      end
    endtask

    function automatic int ceil_div(longint value, longint divisor);
      return int'((value + divisor - 1) / divisor);
    endfunction

    // WORKLOAD
    // Ports in groups of eight share a (remote, class) pair per flow slot, so bundles carry several records.
    // Remote numbers at or above skip move up by one, which keeps a withheld remote out of the pattern.
    task automatic workload_traffic(input int skip);
      for (int r = 0; r <= 32; r++) begin
        remote_policy(r, 2, 12, 40);
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int j = 0; j < 2; j++) begin
          int group = (p / 8) * 2 + j;
          int remote = (group * 2 + p % 2) % 32;
          add_flow(p * FLOWS_PER_PORT + (p + 7 * j) % FLOWS_PER_PORT, (remote >= skip) ? remote + 1 : remote, (group + j) % CLASSES,
                   (p % 5 == 0) ? 0 : 2 + p % 7, 300);
        end
      end
    endtask

    task automatic test_workload();
      int rate;
      longint returned;
      watchdog_cycles = 30000;
      workload_traffic(REMOTES);
      cycles(400);
      grant_rate(2000, rate, returned);
      $display("FIGURE grants_per_kcycle %0d", rate);
      $display("workload: %0d grants returned in the window", returned);
      if (rate < 1000) begin
        fail($sformatf("workload: %0d grants per 1000 cycles, expected one a cycle", rate));
      end
      final_checks("workload", 8);
    endtask

    // ONE SLICE
    // Every grant goes to slice 3 and to a different pair from the last, so each closes a one-record bundle.
    task automatic test_one_slice();
      int rate;
      longint returned;
      watchdog_cycles = 30000;
      for (int l = 0; l < 32; l++) begin
        remote_policy(remote_of(3, l), 2, 8, 24);
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int j = 0; j < 2; j++) begin
          add_flow(p * FLOWS_PER_PORT + (p + 5 * j) % FLOWS_PER_PORT, remote_of(3, p % 32), (p / 32) * 2 + j, 1 + p % 4, 300);
        end
      end
      cycles(400);
      grant_rate(2000, rate, returned);
      $display("FIGURE one_slice_grants_per_kcycle %0d", rate);
      $display("one_slice: %0d grants returned in the window", returned);
      if (rate < 1000) begin
        fail($sformatf("one_slice: %0d grants per 1000 cycles, expected one a cycle", rate));
      end
      final_checks("one_slice", 8);
    endtask

    // RESETS
    task automatic wait_master_handshake(input bit read);
      int waited = 0;
      do begin
        axil.master_edge();
        waited++;
      end while (!(read ? (s_axil_arvalid && s_axil_arready) : (s_axil_awvalid && s_axil_awready)) && waited < 200);
    endtask

    task automatic test_resets();
      logic [31:0] data;
      logic [1:0] response;
      bit ok;
      longint release_edge;
      bit release_phase;                   // the edge that first samples rst_n high is a clk_axil edge
      longint accepted_edge;
      int early_flow = 3 * FLOWS_PER_PORT + 9;
      logic [31:0] at_reset[SLICES * 4];
      logic [31:0] after_reset[SLICES * 4];
      logic [31:0] word[3];
      watchdog_cycles = 20000;
      slice_results(at_reset);
      light_traffic(32, 16, 60);
      reg_write(REG_SCRATCH, 32'h1234_5678);
      cycles(400);
      for (int k = 0; k < SLICES; k++) begin
        read_ledger(k, 0, word[0], word[1], word[2]);
        reg_write(slice_register(k, SLICE_REMOTE_SELECT), 32'd0);
      end

      // irq held high by a dropped beat, for the reset to take down
      sb.push_bad(request_beat(early_flow, 1), 16'hFFFF, 1'b1, 1'b1, EV_CRC_ERROR);
      set_irq_enable(1 << IRQ_CRC_ERROR);
      cycles(60);
      if (!irq) begin
        fail("irq low with crc_error enabled before rst_n");
      end

      // rst_n alone, while a flow-table read is in progress
      fork
        begin
          axil_read(flow_register(37), INIT_CYCLES + 200, data, response, ok, accepted_edge);
          if (!ok || response !== RESP_SLVERR || data !== 32'd0) begin
            fail($sformatf("read in progress when rst_n fell: response %0d data 0x%08h, expected SLVERR and 0", response, data));
          end
        end
        begin
          wait_master_handshake(1'b1);
          hold_core_reset(16);
        end
      join

      // a stream beat and a register read waiting as the reset ends
      sb.push_request(early_flow, 5);
      sb.link_up = 1'b1;
      fork
        begin
          axil_read(REG_SCRATCH, INIT_CYCLES + 40, data, response, ok, accepted_edge);
          if (!ok || response !== RESP_OKAY || data !== 32'd0) begin
            fail($sformatf("first read after rst_n: response %0d data 0x%08h, expected OKAY and 0", response, data));
          end
        end
        begin
          cycles(3);
          start_core();
          release_phase = axil_clken;
          @(posedge clk);
          release_edge = longint'(cycle);
          wait_initialised();
        end
      join
      // Ready rises at the first clk_axil edge that samples rst_n high, which is this edge or the next.
      if (accepted_edge > release_edge + (release_phase ? 2 : 3)) begin
        fail($sformatf("first read after rst_n accepted %0d cycles after the reset ended", accepted_edge - release_edge));
      end
      reg_expect(REG_SCHED_CONTROL, 32'd1, 32'hFFFF_FFFF, "SCHED_CONTROL after rst_n");
      slice_results(after_reset);
      foreach (at_reset[i]) begin
        if (after_reset[i] !== at_reset[i]) begin
          fail($sformatf("slice %0d register 0x%03h reads 0x%08h after rst_n, 0x%08h after power-on", i / 4, 12 + 4 * (i % 4), after_reset[i],
                         at_reset[i]));
        end
      end
      reg_expect(counter_low(EV_REQUEST), 32'd1, 32'hFFFF_FFFF, "request counter after rst_n");
      reg_expect(flow_register(early_flow), 32'd5, 32'hFFFF_FFFF, "flow written by the first beat after rst_n");

      // flows that carried traffic before the reset read zero
      for (int p = 0; p < 32; p++) begin
        reg_expect(flow_register(p * FLOWS_PER_PORT + p % FLOWS_PER_PORT), 32'd0, 32'hFFFF_FFFF, "flow after rst_n");
      end
      set_flow(early_flow, 1'b1, 40, 3, 2);
      light_traffic(32, 16, 60);
      cycles(400);

      // s_axil_aresetn alone, while a write is in progress
      reg_write(REG_SCRATCH, 32'hA0A0_0001);
      fork
        begin
          axil_write(REG_SCRATCH, 32'hCAFE_0001, 4'hF, 20, response, ok);
          if (ok && response !== RESP_OKAY) begin
            fail($sformatf("write before s_axil_aresetn: response %0d", response));
          end
        end
        begin
          wait_master_handshake(1'b0);
          axil.set_reset(1'b0);
        end
      join
      repeat (6) axil.master_edge();
      axil.set_reset(1'b1);
      release_edge = longint'(cycle);
      axil_read(REG_SCRATCH, 20, data, response, ok, accepted_edge);
      if (!ok || response !== RESP_OKAY || (data !== 32'hA0A0_0001 && data !== 32'hCAFE_0001)) begin
        fail($sformatf("first read after s_axil_aresetn: response %0d data 0x%08h", response, data));
      end
      // s_axil_aresetn rose after a clk_axil edge, so ready rises at the next one and the read is taken at the one after.
      if (accepted_edge > release_edge + 3) begin
        fail($sformatf("first read after s_axil_aresetn accepted %0d cycles after the reset ended", accepted_edge - release_edge));
      end
      reg_write(REG_SCRATCH, 32'h0BAD_F00D);
      reg_expect(REG_SCRATCH, 32'h0BAD_F00D, 32'hFFFF_FFFF, "SCRATCH after s_axil_aresetn");
      cycles(200);
      final_checks("resets", 8);
    endtask

    // Ledger results and remote state of every slice, as left by the last reset.
    task automatic slice_results(output logic [31:0] values[SLICES * 4]);
      for (int k = 0; k < SLICES; k++) begin
        reg_read(slice_register(k, SLICE_LEDGER_OUTSTANDING), values[4 * k]);
        reg_read(slice_register(k, SLICE_LEDGER_GRANTED), values[4 * k + 1]);
        reg_read(slice_register(k, SLICE_LEDGER_RECLAIMED), values[4 * k + 2]);
        reg_read(slice_register(k, SLICE_REMOTE_STATE), values[4 * k + 3]);
      end
    endtask

    // AXI4-LITE
    task automatic reg_pattern(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] restore, input string name);
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, mask, 32'hFFFF_FFFF, name);
      reg_write(address, 32'h0000_0000);
      reg_expect(address, 32'h0000_0000, 32'hFFFF_FFFF, name);
      reg_write(address, 32'hA5C3_5A3C);
      reg_expect(address, 32'hA5C3_5A3C & mask, 32'hFFFF_FFFF, name);
      reg_write(address, restore);
    endtask

    task automatic test_axil();
      logic [31:0] data;
      logic [31:0] other;
      logic [1:0] response;
      bit ok;
      logic [15:0] unmapped[$] = '{16'h001C, 16'h0020, 16'h00FC, 16'h0190, 16'h0194, 16'h0FFC, 16'h1008, 16'h10FC, 16'h1200,
                                   16'h1FFC, 16'h3000, 16'h3FFC, 16'h4020, 16'h5020, 16'h6FFC, 16'h7020, 16'h8000, 16'hFFFC};
      int polls;
      watchdog_cycles = 30000;

      // reset values
      axil.ready_policy = 0;
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      reg_expect(REG_PARAMS, {8'd0, 8'(PORTS), 8'(SLICES), 8'(REMOTES_PER_SLICE)}, 32'hFFFF_FFFF, "PARAMS");
      reg_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS");
      reg_expect(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE");
      reg_expect(REG_SENSOR_CONTROL, 0, 32'hFFFF_FFFF, "SENSOR_CONTROL");
      reg_expect(REG_SENSOR_DATA, 0, 32'hFFFF_FFFF, "SENSOR_DATA");
      reg_expect(REG_SCRATCH, 0, 32'hFFFF_FFFF, "SCRATCH");
      reg_expect(REG_SCHED_CONTROL, 1, 32'hFFFF_FFFF, "SCHED_CONTROL");
      reg_expect(REG_BUNDLE_AGE, 32, 32'hFFFF_FFFF, "BUNDLE_AGE");
      for (int i = 0; i < 3; i++) begin
        reg_expect(shaper_register(i * 31), 0, 32'hFFFF_FFFF, "SHAPER");
        reg_expect(flow_register(i * 511), 0, 32'hFFFF_FFFF, "FLOW");
      end
      for (int k = 0; k < SLICES; k++) begin
        reg_expect(slice_register(k, SLICE_AUDIT_TIMEOUT), 32'h100, 32'hFFFF_FFFF, "AUDIT_TIMEOUT");
        reg_expect(slice_register(k, SLICE_ECC_INVERT), 0, 32'hFFFF_FFFF, "ECC_INVERT");
        reg_expect(slice_register(k, SLICE_LEDGER_SELECT), 0, 32'hFFFF_FFFF, "LEDGER_SELECT");
        reg_expect(slice_register(k, SLICE_REMOTE_SELECT), 0, 32'hFFFF_FFFF, "REMOTE_SELECT");
        reg_expect(slice_register(k, SLICE_REMOTE_STATE), 0, 32'hFFFF_FFFF, "REMOTE_STATE");
      end
      check_counters("axil reset values");

      // read and write patterns
      axil.ready_policy = 1;
      reg_pattern(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0000_0000, "SCRATCH");
      reg_pattern(REG_SCHED_CONTROL, 32'h0000_0001, 32'h0000_0001, "SCHED_CONTROL");
      reg_pattern(REG_BUNDLE_AGE, 32'h0000_00FF, 32'h0000_0020, "BUNDLE_AGE");
      for (int p = 0; p < PORTS; p += 21) begin
        reg_pattern(shaper_register(p), 32'h00FF_FFFF, 0, "SHAPER");
      end
      for (int f = 0; f < FLOWS; f += 341) begin
        reg_pattern(flow_register(f), 32'hFFFF_F000, 0, "FLOW");
      end
      axil.ready_policy = 0;
      for (int k = 0; k < SLICES; k++) begin
        reg_pattern(slice_register(k, SLICE_AUDIT_TIMEOUT), 32'h0000_FFFF, 32'h0000_0100, "AUDIT_TIMEOUT");
        reg_pattern(slice_register(k, SLICE_ECC_INVERT), 32'h0000_007F, 0, "ECC_INVERT");
        reg_pattern(slice_register(k, SLICE_REMOTE_SELECT), 32'h0000_003F, 0, "REMOTE_SELECT");
        reg_write(slice_register(k, SLICE_LEDGER_SELECT), 32'hFFFF_FFFF);
        reg_expect(slice_register(k, SLICE_LEDGER_SELECT), 32'h0000_073F, 32'hFFFF_FFFF, "LEDGER_SELECT");
        reg_write(slice_register(k, SLICE_REMOTE_SELECT), 32'h0000_0015);
        reg_write(slice_register(k, SLICE_ECC_INVERT), 32'h0000_0000);
        reg_expect(slice_register(k, SLICE_LEDGER_SELECT), 32'h0000_073F, 32'hFFFF_FFFF, "LEDGER_SELECT after other slice writes");
        reg_expect(slice_register(k, SLICE_REMOTE_SELECT), 32'h0000_0015, 32'hFFFF_FFFF, "REMOTE_SELECT after other slice writes");
        reg_write(slice_register(k, SLICE_REMOTE_SELECT), 32'h0000_0000);
        polls = 0;
        do begin
          reg_read(slice_register(k, SLICE_LEDGER_OUTSTANDING), data);
          polls++;
        end while (!data[31] && polls < 8);
        if (data !== 32'h8000_0000) begin
          fail($sformatf("slice %0d: LEDGER_OUTSTANDING 0x%08h after initialisation", k, data));
        end
        reg_expect(slice_register(k, SLICE_LEDGER_GRANTED), 0, 32'hFFFF_FFFF, "LEDGER_GRANTED");
        reg_expect(slice_register(k, SLICE_LEDGER_RECLAIMED), 0, 32'hFFFF_FFFF, "LEDGER_RECLAIMED");
        reg_write(slice_register(k, SLICE_LEDGER_SELECT), 0);
      end
      set_irq_enable(32'h7F);
      reg_expect(REG_IRQ_ENABLE, 32'h7F, 32'hFFFF_FFFF, "IRQ_ENABLE");
      set_irq_enable(32'hFFFF_FFFF);
      reg_expect(REG_IRQ_ENABLE, 32'h7F, 32'hFFFF_FFFF, "IRQ_ENABLE");
      set_irq_enable(0);
      reg_write(REG_SENSOR_CONTROL, 32'h2);
      reg_expect(REG_SENSOR_CONTROL, 32'h2, 32'hFFFF_FFFF, "SENSOR_CONTROL");
      reg_write(REG_SENSOR_CONTROL, 32'h0);

      // bits [1:0] of the address are ignored
      reg_expect(16'h0001, ID_VALUE, 32'hFFFF_FFFF, "ID at 0x0001");
      reg_expect(16'h0003, ID_VALUE, 32'hFFFF_FFFF, "ID at 0x0003");
      reg_write(16'h001B, 32'h600D_CAFE);
      reg_expect(REG_SCRATCH, 32'h600D_CAFE, 32'hFFFF_FFFF, "SCRATCH written at 0x001B");

      // SLVERR and DECERR
      reg_access_write(REG_SCRATCH, 32'h1111_1111, 4'h0, RESP_SLVERR, "strobes 0");
      reg_access_write(REG_SCRATCH, 32'h2222_2222, 4'h1, RESP_SLVERR, "strobes 1");
      reg_access_write(REG_SCRATCH, 32'h3333_3333, 4'h7, RESP_SLVERR, "strobes 7");
      reg_access_write(REG_SCRATCH, 32'h4444_4444, 4'hE, RESP_SLVERR, "strobes E");
      reg_expect(REG_SCRATCH, 32'h600D_CAFE, 32'hFFFF_FFFF, "SCRATCH after partial writes");
      reg_access_write(flow_register(77), 32'h8080_1000, 4'h3, RESP_SLVERR, "flow strobes 3");
      reg_expect(flow_register(77), 0, 32'hFFFF_FFFF, "FLOW after a partial write");
      foreach (unmapped[i]) begin
        reg_access_read(unmapped[i], data, RESP_DECERR, "unmapped");
        if (data !== 32'd0) begin
          fail($sformatf("unmapped address 0x%04h reads 0x%08h", unmapped[i], data));
        end
        reg_access_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_DECERR, "unmapped");
      end
      reg_expect(REG_SCRATCH, 32'h600D_CAFE, 32'hFFFF_FFFF, "SCRATCH after unmapped writes");

      // write and read together: the read goes first, and the write's response waits for it
      fork
        begin
          axil_write(REG_SCRATCH, 32'h0000_0A0A, 4'hF, 60, response, ok);
          if (!ok || response !== RESP_OKAY) begin
            fail("write issued with a read failed");
          end
        end
        reg_read(REG_SCRATCH, data);
      join
      if (data !== 32'h600D_CAFE) begin
        fail($sformatf("read issued with a write returned 0x%08h, expected the old value", data));
      end
      fork
        reg_write(REG_SCRATCH, 32'h0000_0B0B);
        reg_access_read_late(REG_SCRATCH, 1, 60, data);
      join
      if (data !== 32'h0000_0B0B) begin
        fail($sformatf("read issued after a complete write returned 0x%08h", data));
      end
      fork
        begin
          axil_write(REG_SCRATCH, 32'h0000_0C0C, 4'hF, 60, response, ok, 0, 3);
          if (!ok || response !== RESP_OKAY) begin
            fail("write with late data failed");
          end
        end
        reg_access_read_late(REG_SCRATCH, 1, 20, data);
      join
      if (data !== 32'h0000_0B0B) begin
        fail($sformatf("read completed before the write's data returned 0x%08h", data));
      end
      axil_write(REG_SCRATCH, 32'h0000_0D0D, 4'hF, 20, response, ok, 2, 0);
      if (!ok || response !== RESP_OKAY) begin
        fail("write with data ahead of address failed");
      end
      reg_expect(REG_SCRATCH, 32'h0000_0D0D, 32'hFFFF_FFFF, "SCRATCH after data ahead of address");

      // sensor
      set_irq_enable(1 << IRQ_SENSOR);
      sb.raise(IRQ_SENSOR);
      reg_write(REG_SENSOR_CONTROL, 32'h1);
      reg_expect(REG_SENSOR_DATA, 0, 32'h8000_0000, "SENSOR_DATA before the first code");
      sensor_code(0, 12'h3E7);
      if (!irq) begin
        fail("irq low with a sensor reading and IRQ_ENABLE bit 6");
      end
      reg_write(REG_SENSOR_CONTROL, 32'h3);
      sensor_code(1, 12'hA5C);
      reg_write(REG_SENSOR_CONTROL, 32'h0);
      cycles(400);
      sb.raise(IRQ_SENSOR);
      reg_expect(REG_IRQ_STATUS, 1 << IRQ_SENSOR, 32'hFFFF_FFFF, "IRQ_STATUS with sensor readings");
      reg_write(REG_IRQ_STATUS, 32'h3F);
      reg_expect(REG_IRQ_STATUS, 1 << IRQ_SENSOR, 32'hFFFF_FFFF, "IRQ_STATUS after clearing other bits");
      cycles(80);
      clear_irq(1 << IRQ_SENSOR);
      if (irq) begin
        fail("irq high after IRQ_STATUS was cleared");
      end
      cycles(400);
      reg_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS with the sensor off");
      set_irq_enable(0);
      check_irq_status("axil");
    endtask

    task automatic reg_access_read_late(input logic [15:0] address, input int delay, input int limit, output logic [31:0] data);
      logic [1:0] response;
      bit ok;
      longint accepted;
      axil_read(address, limit, data, response, ok, accepted, delay);
      if (!ok || response !== RESP_OKAY) begin
        fail($sformatf("read of 0x%04h: response %0d", address, response));
      end
    endtask

    task automatic sensor_code(input bit select, input logic [11:0] code);
      logic [31:0] data;
      int polls = 0;
      do begin
        cycles(40);
        reg_read(REG_SENSOR_DATA, data);
        polls++;
      end while (!(data[31] && data[16] == select) && polls < 20);
      if (!data[31] || data[16] !== select || data[11:0] !== code) begin
        fail($sformatf("SENSOR_DATA 0x%08h, expected code 0x%03h with select %0d", data, code, select));
      end
    endtask

    // WINDOW
    task automatic test_window();
      int dead = remote_of(2, 1);
      int rate;
      longint returned;
      int first[int];
      int backlog;
      watchdog_cycles = 30000;
      set_audit_timeout(2, 8);
      sb.remotes[dead].withhold = 1'b1;
      workload_traffic(dead);
      for (int p = 0; p < PORTS; p += 4) begin
        add_flow(p * FLOWS_PER_PORT + (p + 11) % FLOWS_PER_PORT, dead, (p / 4) % CLASSES, 4, 60);
      end
      cycles(600);
      check_remote_state(dead, WINDOW);
      grant_rate(1000, rate, returned);
      $display("FIGURE window_grants_per_kcycle %0d", rate);
      $display("window: %0d grants returned in the window", returned);
      if (rate < 1000) begin
        fail($sformatf("window: %0d grants per 1000 cycles while one remote is withheld", rate));
      end

      // the withheld remote's flows keep their backlog
      for (int p = 0; p < PORTS; p += 4) begin
        int f = p * FLOWS_PER_PORT + (p + 11) % FLOWS_PER_PORT;
        check_flow(f);
        read_backlog(f, first[f]);
      end
      cycles(200);
      foreach (first[f]) begin
        read_backlog(f, backlog);
        if (backlog != first[f]) begin
          fail($sformatf("flow %0d of the withheld remote went from backlog %0d to %0d", f, first[f], backlog));
        end
      end
      check_remote_state(dead, WINDOW);
      sb.release_remote(dead);
      cycles(400);
      final_checks("window", 8);
    endtask

    // LOSS
    task automatic bundles_for(input int f, input int count, input int credits, input int spacing);
      for (int i = 0; i < count; i++) begin
        sb.push_request(f, credits);
        cycles(spacing);
      end
    endtask

    task automatic test_loss();
      longint reissues;
      int f[8];
      watchdog_cycles = 40000;
      for (int k = 0; k < SLICES; k++) begin
        set_audit_timeout(k, 6);
      end
      for (int r = 0; r < 8; r++) begin
        remote_policy(r, 2, 12, 30);
        f[r] = r * FLOWS_PER_PORT;
        add_flow(f[r], r, r, 4, 120);
        add_flow((r + 8) * FLOWS_PER_PORT + 3, r, (r + 1) % CLASSES, 2, 120);
      end

      // a transmit stall longer than the audit timeout reissues nothing
      cycles(400);
      reissues = sb.reissues_seen;
      mac_tx.stall_until = longint'(cycle) + 400;
      cycles(700);
      if (sb.reissues_seen != reissues) begin
        fail("credits reissued after a transmit stall");
      end
      sb.stop_generating();
      quiesce("stall");
      mac_tx.ready_percent = 70;
      set_bundle_age(4);
      set_sched_enable(1'b1);

      // audits lost after the last bundle, one of them again on a bad CRC: the timer asks until one arrives
      sb.watched[1] = 1;
      sb.watched[2] = 1;
      sb.remotes[1].silent = 1'b1;
      sb.remotes[2].silent = 1'b1;
      sb.remotes[2].corrupt_audits = 1;
      sb.push_request(f[1], 3);
      sb.push_request(f[2], 3);
      wait_quiet("lost audit", 3000);
      if (sb.remotes[1].audit_requests < 1 || sb.remotes[2].audit_requests < 2) begin
        fail($sformatf("%0d and %0d audit requests after lost audits, expected at least 1 and 2", sb.remotes[1].audit_requests,
                       sb.remotes[2].audit_requests));
      end
      if (sb.reissues_seen != reissues) begin
        fail("credits reissued after a lost audit");
      end

      // a gap in the sequence
      sb.remotes[3].drop_ahead(2);
      bundles_for(f[3], 3, 2, 60);
      wait_quiet("sequence gap", 3000);
      if (sb.reissues_seen != reissues + 1) begin
        fail("a bundle lost in a sequence gap was not reissued once");
      end

      // the last bundle of a burst lost: found through the audit request
      sb.watched[4] = 1;
      sb.remotes[4].drop_ahead(2);
      bundles_for(f[4], 2, 2, 60);
      wait_quiet("lost tail", 3000);
      if (sb.reissues_seen != reissues + 2) begin
        fail("a bundle lost at the end of a window was not reissued once");
      end

      // two of four bundles lost, and one reissue lost again
      sb.remotes[5].withhold = 1'b1;
      sb.remotes[5].drop_ahead(2);
      sb.remotes[5].drop_ahead(3);
      sb.remotes[5].drop_ahead(5);
      bundles_for(f[5], 4, 3, 24);
      wait_in_flight(5, 4, 400);
      sb.release_remote(5);
      wait_quiet("map", 4000);
      if (sb.reissues_seen != reissues + 5) begin
        fail($sformatf("%0d bundles reissued for the map case, expected 3", sb.reissues_seen - reissues - 2));
      end

      // a whole window lost in every slice at once
      for (int r = 0; r < SLICES; r++) begin
        sb.remotes[r].withhold = 1'b1;
        for (int i = 1; i <= WINDOW; i++) begin
          sb.remotes[r].drop_ahead(i);
        end
      end
      for (int i = 0; i < WINDOW; i++) begin
        for (int r = 0; r < SLICES; r++) begin
          sb.push_request(f[r], 2);
        end
        cycles(16);
      end
      for (int r = 0; r < SLICES; r++) begin
        wait_in_flight(r, WINDOW, 400);
      end
      for (int r = 0; r < SLICES; r++) begin
        sb.release_remote(r);
      end
      wait_quiet("whole windows lost", 4000);
      if (sb.reissues_seen != reissues + 5 + SLICES * WINDOW) begin
        fail($sformatf("%0d bundles reissued for four lost windows, expected %0d", sb.reissues_seen - reissues - 5, SLICES * WINDOW));
      end
      sb.watched.delete();
      held_walks(0);
      timer_turns();
      timer_groups(3, 2, 9);
      timer_groups(2, 3, 14);
      timer_groups(1, 0, 9);
      timer_groups(0, 1, 14);
      held_walks(1);
      held_count_reads();
      timers_kept_while_off();
      timer_races();
      final_checks("loss", 8);
    endtask

    // Audits that find every bundle lost queue up behind the two reissue credits of a slice. Each bundle
    // holds its window entry while the walk waits for a credit, while its reissue is requested and once the
    // reissue is sent, so the last remote's REMOTE_STATE count stays at its number of bundles throughout.
    task automatic held_walks(input int slice);
      int held_remote[3];
      int held_flow[3] = '{20 * FLOWS_PER_PORT + 5, 21 * FLOWS_PER_PORT + 5, 22 * FLOWS_PER_PORT + 5};
      int lost[3] = '{WINDOW, WINDOW, WINDOW - 1};
      int last;
      int reads = 0;
      logic [31:0] data;
      for (int i = 0; i < 3; i++) begin
        held_remote[i] = remote_of(slice, 5 + i);
      end
      last = held_remote[2];
      for (int i = 0; i < 3; i++) begin
        sb.remotes[held_remote[i]].withhold = 1'b1;
        for (int b = 1; b <= lost[i]; b++) begin
          sb.remotes[held_remote[i]].drop_ahead(b);
        end
        set_flow(held_flow[i], 1'b1, held_remote[i], i + 2, 4);
      end
      for (int b = 0; b < WINDOW; b++) begin
        for (int i = 0; i < 3; i++) begin
          if (b < lost[i]) begin
            sb.push_request(held_flow[i], 2);
          end
        end
        cycles(16);
      end
      for (int i = 0; i < 3; i++) begin
        wait_in_flight(held_remote[i], lost[i], 400);
      end
      cycles(20);
      check_remote_state(last, lost[2]);
      for (int i = 0; i < 3; i++) begin
        Remote remote = sb.remotes[held_remote[i]];
        void'(sb.push_audit(remote.id, remote.audited + lost[i], 0, remote.audit_total));
      end
      do begin
        reg_read(slice_register(slice, SLICE_REMOTE_STATE), data);
        reads++;
        if (int'(data[31:24]) != lost[2]) begin
          fail($sformatf("remote %0d: REMOTE_STATE 0x%08h while its lost bundles are reconciled and reissued, expected %0d entries held", last,
                         data, lost[2]));
        end
      end while ((sb.remotes[last].lost.size() != 0 || sb.remotes[last].in_flight.size() != lost[2]) && reads < 40);
      for (int i = 0; i < 3; i++) begin
        sb.release_remote(held_remote[i]);
      end
      wait_quiet("held walks", 3000);
    endtask

    // ERRORS
    function automatic logic [127:0] typed_beat(int message_type);
      logic [127:0] beat;
      beat = request_beat(17, 4);
      beat[127:124] = message_type[3:0];
      return with_crc(beat);
    endfunction

    task automatic test_errors();
      logic [127:0] beat;
      int r;
      int sequence_number;
      int total;
      int latency;
      RxMessage audit;
      RxMessage burst[8];
      int lone;
      int lone_flow;
      watchdog_cycles = 30000;
      mac_tx.ready_percent = 60;
      for (int i = 0; i < 8; i++) begin
        remote_policy(i, 1, 16, 24);
        add_flow(i * 5 * FLOWS_PER_PORT + i, i, i, 3, 40);
      end
      cycles(300);

      // dropped beats
      beat = request_beat(17, 5);
      beat[9] = ~beat[9];
      sb.push_bad(beat, 16'hFFFF, 1'b1, 1'b0, EV_CRC_ERROR);
      sb.push_bad(request_beat(17, 5), 16'hFFFF, 1'b1, 1'b1, EV_CRC_ERROR);
      for (int b = 0; b < 16; b++) begin
        sb.push_bad(request_beat(17, 5), ~(16'd1 << b), 1'b1, 1'b0, EV_FORMAT_ERROR);
      end
      sb.push_bad(request_beat(17, 5), 16'hFFFF, 1'b0, 1'b0, EV_FORMAT_ERROR);
      sb.push_bad(typed_beat(0), 16'hFFFF, 1'b1, 1'b0, EV_FORMAT_ERROR);
      sb.push_bad(typed_beat(3), 16'hFFFF, 1'b1, 1'b0, EV_FORMAT_ERROR);
      sb.push_bad(typed_beat(4), 16'hFFFF, 1'b1, 1'b0, EV_FORMAT_ERROR);
      sb.push_bad(typed_beat(15), 16'hFFFF, 1'b1, 1'b0, EV_FORMAT_ERROR);
      beat = audit_beat(2, 1, 1, 3);
      beat[31] = ~beat[31];
      sb.push_bad(beat, 16'hFFFF, 1'b1, 1'b0, EV_CRC_ERROR);
      if (REMOTES < 256) begin
        sb.push_bad(audit_beat(REMOTES, 1, 1, 1), 16'hFFFF, 1'b1, 1'b0, EV_FORMAT_ERROR);
      end else begin
        $display("errors: every 8-bit remote number is inside the chassis at %0d remotes a slice; no out-of-range audit can be formed",
                 REMOTES_PER_SLICE);
      end
      cycles(200);
      set_irq_enable((1 << IRQ_CRC_ERROR) | (1 << IRQ_FORMAT_ERROR));
      if (!irq) begin
        fail("irq low with crc_error and format_error enabled");
      end
      check_irq_status("dropped beats");
      clear_irq((1 << IRQ_CRC_ERROR) | (1 << IRQ_FORMAT_ERROR));
      if (irq) begin
        fail("irq high after IRQ_STATUS was cleared");
      end
      set_irq_enable(0);

      // stale and duplicate audits
      sb.stop_generating();
      quiesce("before stale audits");
      r = 2;
      sequence_number = sb.remotes[r].audited;
      total = sb.remotes[r].audit_total;
      if (sequence_number < 2) begin
        fail("errors: remote 2 has too few audited bundles for the stale cases");
      end
      void'(sb.push_audit(r, sequence_number + 3, 4'hF, total));
      void'(sb.push_audit(r, sequence_number - 1, 4'hF, total));
      void'(sb.push_audit(r, sequence_number, 4'hF, total));
      void'(sb.push_audit(r, sequence_number, 4'hF, total + 9));
      cycles(100);

      // eight stale audits for one slice fill its empty audit queue without a stall
      for (int i = 0; i < 8; i++) begin
        burst[i] = sb.push_audit(r + 4 * i, sb.remotes[r + 4 * i].audited + 3, 4'h0, sb.remotes[r + 4 * i].audit_total);
      end
      cycles(100);
      if (burst[7].accepted - burst[0].accepted != 7) begin
        fail($sformatf("eight audits for an empty audit queue took %0d cycles", burst[7].accepted - burst[0].accepted + 1));
      end
      set_sched_enable(1'b1);

      // the device's own count wrong once, then right again
      sb.remotes[3].credit_error = 5;
      for (int i = 0; i < 8; i++) begin
        sb.generate_for(i * 5 * FLOWS_PER_PORT + i, 40, 20);
      end
      cycles(500);
      sb.stop_generating();
      quiesce("mismatch");
      check_counters("stale and mismatch");
      check_irq_status("stale and mismatch");

      // audit latency at the farthest slice
      lone = remote_of(3, 5);
      lone_flow = 40 * FLOWS_PER_PORT + 3;
      set_irq_enable(1 << IRQ_MISMATCH);
      clear_irq(32'h7F);
      set_bundle_age(4);
      set_sched_enable(1'b1);
      set_flow(lone_flow, 1'b1, lone, 6, 2);
      sb.remotes[lone].withhold = 1'b1;
      bundles_for(lone_flow, 4, 2, 40);
      wait_in_flight(lone, 4, 400);
      cycles(60);
      if (irq) begin
        fail("irq high before the latency audit");
      end
      sb.remotes[lone].credit_error = 5;
      audit = sb.send_device_audit(sb.remotes[lone]);
      sb.remotes[lone].withhold = 1'b0;
      while (audit.accepted < 0) begin
        @(posedge clk);
      end
      cycles(40);
      if (irq_rise <= audit.accepted) begin
        fail("irq did not rise after a four-bundle audit with a credit mismatch");
      end else begin
        latency = int'(irq_rise - 1 - audit.accepted - 3);
        $display("FIGURE audit_latency_cycles %0d", latency);
        if (latency > 9) begin
          fail($sformatf("irq rose at edge %0d after the audit, Tsavorite-FCS interface, Audit handling, gives edge 12", latency + 3));
        end
      end
      set_irq_enable(0);
      final_checks("errors", 8);
    endtask

    // FLOWS
    function automatic int pair_quantum(int port, int j);
      return (j == 0) ? port % 3 : 4 + port % 4;
    endfunction

    function automatic int quantum_served(int quantum);
      return (quantum == 0) ? 1 : quantum;
    endfunction

    // Round robin by index on one port of each flow bank, with four flows a port at adjacent, spread
    // and wrapping indexes. Each port has its own remote, so that remote's records are its grants in order.
    function automatic int order_index(int bank, int i);
      case (bank)
        0: return (i == 0) ? 0 : (i == 1) ? 4 : (i == 2) ? 5 : 9;
        1: return (i == 0) ? 2 : (i == 1) ? 3 : (i == 2) ? 8 : 13;
        2: return (i == 0) ? 1 : (i == 1) ? 4 : (i == 2) ? 5 : 11;
        default: return (i == 0) ? 6 : (i == 1) ? 7 : (i == 2) ? 10 : 11;
      endcase
    endfunction

    task automatic index_order();
      int left[int];
      int quantum[int];
      wait_quiet("index order", 2000);
      @(negedge clk);
      tm_port_ready = '0;
      for (int bank = 0; bank < 4; bank++) begin
        int p = 4 + bank;
        remote_policy(140 + bank, 1, 8, 16);
        sb.remotes[140 + bank].log_records = 1'b1;
        for (int i = 0; i < 4; i++) begin
          int f = p * FLOWS_PER_PORT + order_index(bank, i);
          set_flow(f, 1'b1, 140 + bank, 1, 1 + i % 2);
          sb.flows[f].emptied = 1'b1;
          sb.push_request(f, 3 * (1 + i % 2));
        end
      end
      wait_requests_taken();
      cycles(10);
      @(negedge clk);
      tm_port_ready = '1;
      wait_quiet("index order", 2000);
      for (int bank = 0; bank < 4; bank++) begin
        int p = 4 + bank;
        Remote remote = sb.remotes[140 + bank];
        int at = 0;
        int last_index = -1;
        left.delete();
        quantum.delete();
        for (int i = 0; i < 4; i++) begin
          quantum[order_index(bank, i)] = 1 + i % 2;
          left[order_index(bank, i)] = 3 * (1 + i % 2);
        end
        while (at < remote.records.size()) begin
          int index = remote.records[at] - p * FLOWS_PER_PORT;
          int expected_index = -1;
          int length = 0;
          // the next index after the last one served that still has credits
          for (int step = 1; step <= FLOWS_PER_PORT && last_index >= 0 && expected_index < 0; step++) begin
            int candidate = (last_index + step) % FLOWS_PER_PORT;
            if (left.exists(candidate) && left[candidate] > 0) begin
              expected_index = candidate;
            end
          end
          while (at < remote.records.size() && remote.records[at] == p * FLOWS_PER_PORT + index) begin
            at++;
            length++;
          end
          if (!left.exists(index) || (last_index >= 0 && index != expected_index) || length != quantum[index]) begin
            fail($sformatf("port %0d served flow index %0d for %0d credits after index %0d, expected index %0d", p, index, length, last_index,
                           expected_index));
            break;
          end
          left[index] -= length;
          last_index = index;
        end
        if (remote.records.size() != 18) begin
          fail($sformatf("port %0d: %0d records, expected 18", p, remote.records.size()));
        end
        remote.log_records = 1'b0;
      end
    endtask

    task automatic test_flows();
      int port = 9;
      int remote = 13;
      int index[3] = '{2, 5, 11};
      int quantum[3] = '{0, 3, 2};
      int served[3] = '{1, 3, 2};
      int runs;
      int position;
      int last_flow;
      int expected_next;
      int first[int];
      int backlog;
      int rate;
      longint returned;
      int saturated = 60 * FLOWS_PER_PORT + 7;
      int watched_flow;
      watchdog_cycles = 40000;

      // quantum order on one port
      remote_policy(remote, 1, 10, 16);
      port_ready(port, 1'b0);
      for (int i = 0; i < 3; i++) begin
        set_flow(port * FLOWS_PER_PORT + index[i], 1'b1, remote, 4, quantum[i]);
        sb.push_request(port * FLOWS_PER_PORT + index[i], 10 * served[i]);
      end
      wait_requests_taken();
      cycles(10);
      sb.record_log_remote = remote;
      sb.record_log.delete();
      port_ready(port, 1'b1);
      for (int waited = 0; waited < 1500 && sb.record_log.size() < 60; waited++) begin
        @(posedge clk);
      end
      position = 0;
      runs = 0;
      expected_next = -1;
      while (position < sb.record_log.size()) begin
        int f = sb.record_log[position];
        int i = (f == port * FLOWS_PER_PORT + index[0]) ? 0 : (f == port * FLOWS_PER_PORT + index[1]) ? 1 : 2;
        int length = 0;
        while (position < sb.record_log.size() && sb.record_log[position] == f) begin
          position++;
          length++;
        end
        if (expected_next >= 0 && i != expected_next) begin
          fail($sformatf("port %0d served flow index %0d out of turn", port, index[i]));
        end
        if (length != served[i]) begin
          fail($sformatf("port %0d served flow index %0d (quantum %0d) for %0d credits", port, index[i], quantum[i], length));
        end
        expected_next = (i + 1) % 3;
        runs++;
      end
      if (sb.record_log.size() != 60 || runs != 30) begin
        fail($sformatf("quantum order: %0d records in %0d runs, expected 60 in 30", sb.record_log.size(), runs));
      end
      sb.record_log_remote = -1;

      // quantum order on every port at once, two flows of one remote and class each
      // Each port has its own remote, so that remote's records are the port's grants in order.
      wait_quiet("quantum order", 2000);
      @(negedge clk);
      tm_port_ready = '0;
      for (int p = 0; p < PORTS; p++) begin
        remote_policy(64 + p, 1, 8, 16);
        sb.remotes[64 + p].log_records = 1'b1;
        for (int j = 0; j < 2; j++) begin
          int f = p * FLOWS_PER_PORT + 14 + j;
          set_flow(f, 1'b1, 64 + p, 0, pair_quantum(p, j));
          sb.flows[f].emptied = 1'b1;
          sb.push_request(f, 3 * quantum_served(pair_quantum(p, j)));
        end
      end
      wait_requests_taken();
      cycles(10);
      @(negedge clk);
      tm_port_ready = '1;
      wait_quiet("quantum order on every port", 4000);
      for (int p = 0; p < PORTS; p++) begin
        Remote remote = sb.remotes[64 + p];
        int at = 0;
        int last_index = -1;
        runs = 0;
        while (at < remote.records.size()) begin
          int f = remote.records[at];
          int length = 0;
          int j = f - (p * FLOWS_PER_PORT + 14);
          while (at < remote.records.size() && remote.records[at] == f) begin
            at++;
            length++;
          end
          if (j < 0 || j > 1 || j == last_index || length != quantum_served(pair_quantum(p, j))) begin
            fail($sformatf("port %0d served flow %0d for %0d credits after flow index %0d, quantum %0d", p, f, length, 14 + last_index,
                           (j == 0 || j == 1) ? pair_quantum(p, j) : -1));
          end
          last_index = j;
          runs++;
        end
        if (runs != 6) begin
          fail($sformatf("port %0d: %0d records in %0d runs, expected 6 runs", p, remote.records.size(), runs));
        end
        remote.log_records = 1'b0;
      end
      index_order();
      long_quantum();
      room_flags_every_port();

      // bundle age on an idle scheduler, 0 counting as 1
      wait_quiet("quantum order", 2000);
      for (int i = 0; i < 2; i++) begin
        int age = (i == 0) ? 200 : 0;
        int frames = int'(sb.frames_seen);
        RxMessage request;
        set_bundle_age(age);
        sb.push_request(port * FLOWS_PER_PORT + index[1], 1);
        request = sb.last_request;
        for (int waited = 0; waited < 400 && sb.frames_seen == longint'(frames); waited++) begin
          @(posedge clk);
        end
        // A grant follows its request within 16 cycles on an idle scheduler, and the frame leaves 12 cycles after the close.
        if (sb.last_tx_beat < request.accepted + sb.bundle_age || sb.last_tx_beat > request.accepted + sb.bundle_age + 28) begin
          fail($sformatf("BUNDLE_AGE %0d: one-record bundle sent %0d cycles after its request", age, sb.last_tx_beat - request.accepted));
        end
      end
      set_bundle_age(32);

      // requests for the flow being served
      watched_flow = 20 * FLOWS_PER_PORT;
      set_flow(watched_flow, 1'b1, 14, 1, 16);
      sb.push_request(watched_flow, 3);
      for (int i = 0; i < 20; i++) begin
        sb.push_request(watched_flow, 1, longint'(cycle) + 4 + 2 * i);
      end
      cycles(200);
      quiesce("requests while served");
      set_sched_enable(1'b1);

      // flow-table writes while the scheduler runs
      for (int p = 32; p < PORTS; p++) begin
        remote_policy(p - 16, 2, 12, 32);
        add_flow(p * FLOWS_PER_PORT + p % 7, p - 16, p % CLASSES, 1 + p % 6, 200);
      end
      cycles(300);
      for (int step = 0; step < 8; step++) begin
        int p = 32 + sb.rng.below(32);
        int f = p * FLOWS_PER_PORT + p % 7;
        Flow flow = sb.flows[f];
        case (step % 4)
          0: set_flow(f, 1'b1, flow.remote, flow.traffic_class, sb.rng.below(16));
          1: set_flow(f, 1'b1, flow.remote, (flow.traffic_class + 1) % CLASSES, flow.quantum);
          2: set_flow(f, 1'b1, 16 + sb.rng.below(32), flow.traffic_class, flow.quantum);
          default: set_flow(f, 1'b1, flow.remote, flow.traffic_class, flow.quantum);
        endcase
        cycles(60 + sb.rng.below(60));
      end
      watched_flow = 40 * FLOWS_PER_PORT + 40 % 7;
      sb.stop_flow(watched_flow);
      set_flow(watched_flow, 1'b0, sb.flows[watched_flow].remote, sb.flows[watched_flow].traffic_class, sb.flows[watched_flow].quantum);
      cycles(20);
      read_backlog(watched_flow, first[0]);
      cycles(300);
      read_backlog(watched_flow, backlog);
      if (backlog != first[0]) begin
        fail($sformatf("disabled flow went from backlog %0d to %0d", first[0], backlog));
      end
      sb.stop_generating();
      quiesce("flow-table writes");
      set_sched_enable(1'b1);

      // backlog saturation
      port_ready(60, 1'b0);
      set_flow(saturated, 1'b1, 20, 0, 4);
      cycles(8);
      sb.flows[saturated].exact = 1'b1;
      sb.push_request(saturated, 4000);
      sb.push_request(saturated, 94);
      sb.push_request(saturated, 2);
      sb.push_request(saturated, 1);
      wait_requests_taken();
      cycles(20);
      reg_expect(flow_register(saturated), 32'h8A00_4FFF, 32'hFFFF_FFFF, "saturated flow");

      // one-credit quanta and one-credit requests
      set_sched_enable(1'b0);
      for (int p = 0; p < PORTS; p++) begin
        int f = p * FLOWS_PER_PORT + 12;
        if (p != 60) begin
          remote_policy(64 + p, 2, 12, 32);
          set_flow(f, 1'b1, 64 + p, p % CLASSES, (p % 3 == 0) ? 0 : 1);
          for (int i = 0; i < 3; i++) begin
            sb.push_request(f, 1);
          end
        end
      end
      wait_requests_taken();
      for (int p = 0; p < PORTS; p++) begin
        if (p != 60) begin
          sb.generate_for(p * FLOWS_PER_PORT + 12, 4, 4, 1);
        end
      end
      set_sched_enable(1'b1);
      cycles(300);
      grant_rate(1000, rate, returned);
      $display("FIGURE one_credit_grants_per_kcycle %0d", rate);
      final_checks("flows", 8);
    endtask

    // SHAPER
    function automatic int shaper_rate(int port);
      return (port == 20) ? 1 : 16'h0040 + 8 * port;
    endfunction

    function automatic int shaper_bucket(int port);
      return (port == 20) ? 1 : 2 + port % 14;
    endfunction

    function automatic bit shaped(int port);
      return port < 30 || port > 33;
    endfunction

    task automatic test_shaper();
      longint start;
      longint stop;
      longint loaded;
      int granted;
      int backlog;
      int held_flow = 30 * FLOWS_PER_PORT + 1;
      int pulse_flow = 31 * FLOWS_PER_PORT + 2;
      int pair_flow[2] = '{32 * FLOWS_PER_PORT + 5, 33 * FLOWS_PER_PORT + 6};
      int pair_granted[2];
      int burst_before[8];
      localparam int BURST_CYCLES = 160;
      watchdog_cycles = 40000;
      full_rate_shaper();
      for (int r = 0; r < 16; r++) begin
        remote_policy(r, 1, 8, 16);
      end

      // every port but four shaped, each with its own rate and bucket, and port 20 with one token at rate 1
      for (int p = 0; p < PORTS; p++) begin
        if (shaped(p)) begin
          remote_policy(64 + p % 32, 1, 8, 16);
          set_shaper(p, shaper_rate(p), shaper_bucket(p));
          set_flow(p * FLOWS_PER_PORT + p % FLOWS_PER_PORT, 1'b1, 64 + p % 32, p % CLASSES, 4);
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        reg_expect(shaper_register(p), shaped(p) ? {8'd0, 8'(shaper_bucket(p)), 16'(shaper_rate(p))} : 32'd0, 32'hFFFF_FFFF, "SHAPER");
      end
      start = cycle;
      for (int p = 0; p < PORTS; p++) begin
        if (shaped(p)) begin
          sb.push_request(p * FLOWS_PER_PORT + p % FLOWS_PER_PORT, (p == 20) ? 50 : 200);
        end
      end
      wait_requests_taken();
      loaded = cycle;

      // a port held not ready, and a bucket clipped while its port is granted
      port_ready(30, 1'b0);
      set_flow(held_flow, 1'b1, 4, 2, 4);
      sb.push_request(held_flow, 300);
      cycles(1000);
      set_shaper(22, shaper_rate(22), 1);
      cycles(1000);
      read_backlog(held_flow, backlog);
      if (backlog != 300) begin
        fail($sformatf("port held not ready was granted: backlog %0d of 300", backlog));
      end
      @(negedge clk);
      tm_port_ready = '0;
      stop = cycle;
      port_ready(30, 1'b1);
      cycles(400);
      read_backlog(held_flow, backlog);
      if (backlog >= 300) begin
        fail("port made ready again is not granted");
      end
      port_ready(30, 1'b0);
      quiesce("shapers");

      // Each bucket covers the tokens that arrive while every other port takes its turn, so no token is lost.
      // A port may lose one token before its first grant and hold one at the stop, so the floor is three short
      // of a full bucket and the tokens of the window, except on port 22, whose bucket was clipped.
      for (int p = 0; p < PORTS; p++) begin
        if (shaped(p)) begin
          longint window = stop + 4 - start;
          int rate = shaper_rate(p);
          int most = shaper_bucket(p) + ceil_div(longint'(rate) * window, 65536) + ((p == 22) ? 2 : 0);
          int least = (p == 20) ? 1 : shaper_bucket(p) + int'((longint'(rate) * (stop - loaded)) / 65536) - 3;
          if (p == 22) begin
            least = int'((longint'(rate) * (stop - loaded - 100)) / 65536);
          end
          granted = sb.flows[p * FLOWS_PER_PORT + p % FLOWS_PER_PORT].new_records;
          if (granted > most || granted < least) begin
            fail($sformatf("port %0d with rate 0x%04h and bucket %0d granted %0d times in %0d cycles, expected %0d to %0d", p, rate,
                           shaper_bucket(p), granted, window, least, most));
          end
        end
      end

      // a ready pulse of ten cycles with every other port held
      set_sched_enable(1'b1);
      set_flow(pulse_flow, 1'b1, 3, 1, 16);
      sb.push_request(pulse_flow, 100);
      wait_requests_taken();
      cycles(10);
      port_ready(31, 1'b1);
      cycles(9);
      port_ready(31, 1'b0);
      cycles(60);
      read_backlog(pulse_flow, backlog);
      if (100 - backlog < 6 || 100 - backlog > 14) begin
        fail($sformatf("ready for ten cycles gave %0d grants", 100 - backlog));
      end

      // two ports alone share the grants
      for (int i = 0; i < 2; i++) begin
        set_flow(pair_flow[i], 1'b1, 8 + i, 3, 8);
        sb.push_request(pair_flow[i], 400);
      end
      wait_requests_taken();
      cycles(10);
      @(negedge clk);
      tm_port_ready[33:32] = 2'b11;
      cycles(300);
      @(negedge clk);
      tm_port_ready[33:32] = 2'b00;
      cycles(80);
      for (int i = 0; i < 2; i++) begin
        read_backlog(pair_flow[i], backlog);
        pair_granted[i] = 400 - backlog;
      end
      if (pair_granted[0] - pair_granted[1] > 4 || pair_granted[1] - pair_granted[0] > 4 || pair_granted[0] + pair_granted[1] < 292) begin
        fail($sformatf("two ready ports granted %0d and %0d times in 300 cycles", pair_granted[0], pair_granted[1]));
      end

      // full buckets granted in one burst
      // Turning a shaper off and on fills its bucket. Eight ports made ready together then each take
      // their whole bucket, and at most the tokens of the window besides.
      for (int p = 12; p < 20; p++) begin
        set_shaper(p, 0, shaper_bucket(p));
        set_shaper(p, shaper_rate(p), shaper_bucket(p));
        burst_before[p - 12] = sb.flows[p * FLOWS_PER_PORT + p % FLOWS_PER_PORT].new_records;
      end
      @(negedge clk);
      tm_port_ready[19:12] = 8'hFF;
      cycles(BURST_CYCLES);
      @(negedge clk);
      tm_port_ready[19:12] = 8'h00;
      cycles(sb.bundle_age + 60);
      for (int p = 12; p < 20; p++) begin
        int most = shaper_bucket(p) + ceil_div(longint'(shaper_rate(p)) * (BURST_CYCLES + 4), 65536);
        granted = sb.flows[p * FLOWS_PER_PORT + p % FLOWS_PER_PORT].new_records - burst_before[p - 12];
        if (granted < shaper_bucket(p) || granted > most) begin
          fail($sformatf("port %0d with a full bucket of %0d granted %0d times in a burst of %0d cycles, expected %0d to %0d", p, shaper_bucket(p),
                         granted, BURST_CYCLES, shaper_bucket(p), most));
        end
      end
      @(negedge clk);
      tm_port_ready = '1;
      final_checks("shaper", 8);
    endtask

    // ECC
    // One bundle for each remote, written with the check bits inverted and audited once the inversion is off.
    // The remotes share a slice, so one event is counted for each of them.
    task automatic ecc_case(input int remotes[$], input int flows[$], input int traffic_class, input int invert, input int counter);
      longint count_before;
      longint count_after;
      int slice = remotes[0] % SLICES;
      reg_write(slice_register(slice, SLICE_ECC_INVERT), 32'(invert));
      foreach (remotes[i]) begin
        sb.remotes[remotes[i]].withhold = 1'b1;
        sb.push_request(flows[i], 3);
      end
      foreach (remotes[i]) begin
        wait_in_flight(remotes[i], 1, 400);
      end
      cycles(20);
      reg_write(slice_register(slice, SLICE_ECC_INVERT), 0);
      foreach (remotes[i]) begin
        check_ledger(remotes[i], traffic_class);
      end
      read_counter(counter, count_before);
      sb.expected[counter] = count_before;
      foreach (remotes[i]) begin
        sb.expect_event(counter);
        sb.release_remote(remotes[i]);
      end
      wait_quiet("ecc", 2000);
      foreach (remotes[i]) begin
        check_ledger(remotes[i], traffic_class);
      end
      read_counter(counter, count_after);
      if (count_after != count_before + remotes.size()) begin
        fail($sformatf("ECC_INVERT 0x%02h: counter %0d went from %0d to %0d over %0d audits", invert, counter, count_before, count_after,
                       remotes.size()));
      end
    endtask

    task automatic test_ecc();
      int remote = remote_of(1, 3);
      int f = 12 * FLOWS_PER_PORT + 1;
      int low_remotes[$];
      int low_flows[$] = '{13 * FLOWS_PER_PORT + 1, 14 * FLOWS_PER_PORT + 1};
      watchdog_cycles = 30000;
      low_remotes = '{remote_of(0, 12), remote_of(0, 24)};
      mac_tx.ready_percent = 70;
      remote_policy(remote, 1, 12, 20);
      set_flow(f, 1'b1, remote, 2, 8);
      ecc_case('{remote}, '{f}, 2, 32'h01, EV_ECC_CORRECTED);
      ecc_case('{remote}, '{f}, 2, 32'h40, EV_ECC_CORRECTED);
      ecc_case('{remote}, '{f}, 2, 32'h03, EV_ECC_UNCORRECTABLE);
      ecc_case('{remote}, '{f}, 2, 32'h41, EV_ECC_UNCORRECTABLE);

      // two remotes of slice 0 in ledger bank 0 at once, through all four in-flight entries
      foreach (low_remotes[i]) begin
        remote_policy(low_remotes[i], 1, 12, 20);
        set_flow(low_flows[i], 1'b1, low_remotes[i], 5, 8);
      end
      ecc_case(low_remotes, low_flows, 5, 32'h02, EV_ECC_CORRECTED);
      ecc_case(low_remotes, low_flows, 5, 32'h20, EV_ECC_CORRECTED);
      ecc_case(low_remotes, low_flows, 5, 32'h0C, EV_ECC_UNCORRECTABLE);
      ecc_case(low_remotes, low_flows, 5, 32'h50, EV_ECC_UNCORRECTABLE);
      set_irq_enable((1 << IRQ_ECC_CORRECTED) | (1 << IRQ_ECC_UNCORRECTABLE));
      if (!irq) begin
        fail("irq low with ecc events enabled");
      end
      check_irq_status("ecc");
      set_irq_enable(0);

      // every remote: one bundle each, audited only when its timer asks
      // The remotes go in rounds of one timer group in each slice, four remotes of consecutive
      // numbers, so that each remote's timer is the only one running in its lane of the slice.
      // A round's flows are written while the round before it runs.
      for (int k = 0; k < SLICES; k++) begin
        set_audit_timeout(k, 2);
      end
      for (int group = 0; group <= REMOTES_PER_SLICE / 4; group++) begin
        if (group < REMOTES_PER_SLICE / 4) begin
          for (int k = 0; k < SLICES; k++) begin
            for (int l = 0; l < 4; l++) begin
              int r = remote_of(k, 4 * group + l);
              remote_policy(r, 1, 8, 12);
              sb.remotes[r].silent = 1'b1;
              set_flow(timer_flow(r), 1'b1, r, r % CLASSES, 1);
              sb.flows[timer_flow(r)].emptied = 1'b1;
            end
          end
        end
        if (group > 0) begin
          wait_timer_round(group - 1);
        end
        if (group < REMOTES_PER_SLICE / 4) begin
          for (int k = 0; k < SLICES; k++) begin
            for (int l = 0; l < 4; l++) begin
              sb.watched[remote_of(k, 4 * group + l)] = 1;
              sb.push_request(timer_flow(remote_of(k, 4 * group + l)), 1);
            end
          end
        end
      end
      wait_quiet("every remote", 4000);
      for (int r = 0; r < REMOTES; r++) begin
        if (sb.remotes[r].audit_requests == 0) begin
          fail($sformatf("remote %0d was never asked for an audit", r));
        end
      end
      request_slices();
      ledger_read_under_audits();
      ledger_read_flagged();
      ledger_read_in_walk();
      miscorrected_word();
      final_checks("ecc", 16);
    endtask

    // The round is over once each of its remotes has been asked, has answered and has been reconciled, and
    // the timers have had a visit since.
    task automatic wait_timer_round(input int group);
      int waited = 0;
      bit done;
      do begin
        @(posedge clk);
        waited++;
        done = 1'b1;
        for (int k = 0; k < SLICES; k++) begin
          for (int l = 0; l < 4; l++) begin
            Remote round_remote = sb.remotes[remote_of(k, 4 * group + l)];
            if (round_remote.audit_requests == 0 || round_remote.in_flight.size() != 0 || sb.scheduled.exists(round_remote.id)) begin
              done = 1'b0;
            end
          end
        end
      end while (!done && waited < 800);
      sb.watched.delete();
      cycles(24);
    endtask

    function automatic int timer_flow(int remote);
      return (remote % PORTS) * FLOWS_PER_PORT + 8 + remote / PORTS;
    endfunction

    // STRESS
    function automatic int sweep_flow(int remote);
      return (remote % PORTS) * FLOWS_PER_PORT + 12 + remote / PORTS;
    endfunction

    // Sixteen remotes at once, one for each value of the low four bits of the remote number, each with
    // three bundles in flight and two ports racing for its last entry. The bench fails any bundle beyond
    // the window, and the losers' grants come back to their flows.
    task automatic races();
      int racers[16];
      longint returned_before;
      longint returned;
      for (int j = 0; j < 16; j++) begin
        racers[j] = 160 + j;
        remote_policy(racers[j], 2, 12, 24);
        for (int i = 0; i < 3; i++) begin
          set_flow((3 * j + i) * FLOWS_PER_PORT + 9, 1'b1, racers[j], i + 1, 4);
        end
      end
      read_counter(EV_GRANT_RETURN, returned_before);
      for (int offset = 0; offset < 3; offset++) begin
        for (int j = 0; j < 16; j++) begin
          sb.remotes[racers[j]].withhold = 1'b1;
        end
        for (int b = 0; b < 3; b++) begin
          for (int j = 0; j < 16; j++) begin
            sb.push_request((3 * j + 2) * FLOWS_PER_PORT + 9, 2);
          end
          cycles(30);
        end
        for (int j = 0; j < 16; j++) begin
          wait_in_flight(racers[j], 3, 400);
        end
        cycles(20);
        for (int j = 0; j < 16; j++) begin
          sb.push_request((3 * j) * FLOWS_PER_PORT + 9, 2);
          sb.push_request((3 * j + 1) * FLOWS_PER_PORT + 9, 2, longint'(cycle) + offset);
        end
        cycles(80);
        for (int j = 0; j < 16; j++) begin
          sb.release_remote(racers[j]);
        end
        wait_quiet("races", 3000);
      end
      read_counter(EV_GRANT_RETURN, returned);
      if (returned - returned_before < 16) begin
        fail($sformatf("races: %0d grants given back over 48 races for a last entry", returned - returned_before));
      end
    endtask

    task automatic test_stress();
      int dead = remote_of(0, 9);
      int rate;
      longint returned;
      int wide = remote_of(1, 30);
      int lane[16];
      int racer = remote_of(3, 20);
      int racing[3];
      int run_remote[11];
      int word_remote = remote_of(1, 0);
      RxMessage slice_audit[REMOTES_PER_SLICE];
      RxMessage first_audit[SLICES];
      RxMessage last_audit[SLICES];
      longint reissues;
      longint returned_before;
      longint format_errors;
      watchdog_cycles = 40000;

      // sixteen flows of one remote and class: bundles of four flows, one lost
      remote_policy(wide, 2, 12, 24);
      reissues = sb.reissues_seen;
      sb.remotes[wide].drop_ahead(3);
      for (int p = 0; p < 16; p++) begin
        set_flow(p * FLOWS_PER_PORT + 4, 1'b1, wide, 5, 1);
      end
      for (int p = 0; p < 16; p++) begin
        sb.push_request(p * FLOWS_PER_PORT + 4, 2);
      end
      wait_quiet("sixteen flows", 3000);
      if (sb.reissues_seen != reissues + 1) begin
        fail("lost bundle of four flows not reissued once");
      end

      // four of those flows fill one bundle of sixteen records, which is lost
      // Nothing follows the lost bundle, so the audit timer finds it, set short here.
      set_audit_timeout(1, 8);
      sb.remotes[wide].drop_ahead(1);
      for (int p = 0; p < 4; p++) begin
        sb.push_request(p * FLOWS_PER_PORT + 4, 4);
      end
      wait_quiet("sixteen records", 3000);
      if (sb.reissues_seen != reissues + 2) begin
        fail("lost bundle of sixteen records not reissued once");
      end
      set_audit_timeout(1, 16'h0100);

      // sixteen remotes of one slice, audited four cycles apart, one record a bundle
      for (int i = 0; i < 16; i++) begin
        lane[i] = remote_of(2, i);
        sb.remotes[lane[i]].withhold = 1'b1;
        set_flow((16 + i) * FLOWS_PER_PORT + 6, 1'b1, lane[i], i % CLASSES, 1);
        sb.push_request((16 + i) * FLOWS_PER_PORT + 6, 1);
      end
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 16; i++) begin
          wait_in_flight(lane[i], 1, 400);
        end
        cycles(20);
        for (int i = 0; i < 16; i++) begin
          void'(sb.send_device_audit(sb.remotes[lane[i]], longint'(cycle) + 4 * i));
          if (round < 2) begin
            sb.push_request((16 + i) * FLOWS_PER_PORT + 6, 1);
          end
        end
        cycles(100);
      end
      for (int i = 0; i < 16; i++) begin
        sb.release_remote(lane[i]);
      end
      wait_quiet("sixteen remotes", 3000);
      for (int i = 0; i < 16; i++) begin
        check_ledger(lane[i], i % CLASSES);
      end

      // two ports race for the last window entry of a remote
      set_bundle_age(4);
      remote_policy(racer, 2, 12, 24);
      for (int i = 0; i < 3; i++) begin
        racing[i] = (50 + i) * FLOWS_PER_PORT;
        set_flow(racing[i], 1'b1, racer, i + 1, 4);
      end
      read_counter(EV_GRANT_RETURN, returned_before);
      for (int offset = 0; offset < 3; offset++) begin
        sb.remotes[racer].withhold = 1'b1;
        bundles_for(racing[2], 3, 2, 30);
        wait_in_flight(racer, 3, 400);
        cycles(20);
        sb.push_request(racing[0], 2);
        sb.push_request(racing[1], 2, longint'(cycle) + offset);
        cycles(80);
        check_flow(racing[0]);
        check_flow(racing[1]);
        sb.release_remote(racer);
        wait_quiet("race", 3000);
      end
      read_counter(EV_GRANT_RETURN, returned);
      if (returned == returned_before) begin
        fail("race: no grant was given back, so no port lost the race");
      end
      races();

      // every remote fills its window, then four-bundle audits back to back for each slice, more than its audit queue holds
      // Grants of one flow that fall within BUNDLE_AGE share a bundle, so each credit is requested in its own round.
      for (int r = 0; r < REMOTES; r++) begin
        sb.remotes[r].withhold = 1'b1;
        set_flow(sweep_flow(r), 1'b1, r, (r / SLICES) % CLASSES, 1);
        sb.flows[sweep_flow(r)].emptied = 1'b1;
      end
      for (int round = 0; round < WINDOW; round++) begin
        for (int r = 0; r < REMOTES; r++) begin
          sb.push_request(sweep_flow(r), 1);
        end
        wait_requests_taken();
        cycles(40);
      end
      for (int r = 0; r < REMOTES; r++) begin
        wait_in_flight(r, WINDOW, 1000);
      end
      full_windows_hold();

      // Once each audit waits for its credit, the beat after it waits in the skid register. Four of
      // those beats in each slice's run are requests with one keep bit clear, a different bit each.
      cycles(20);
      for (int k = 0; k < SLICES; k++) begin
        for (int l = 0; l < REMOTES_PER_SLICE; l++) begin
          slice_audit[l] = sb.send_device_audit(sb.remotes[remote_of(k, l)]);
          if (l >= 20 && l < 24) begin
            sb.push_bad(request_beat(17, 5), ~(16'd1 << (4 * k + l - 20)), 1'b1, 1'b0, EV_FORMAT_ERROR, 1'b1);
          end
        end
        first_audit[k] = slice_audit[0];
        last_audit[k] = slice_audit[REMOTES_PER_SLICE - 1];
        cycles(80);
      end
      for (int r = 0; r < REMOTES; r++) begin
        sb.release_remote(r);
      end
      wait_quiet("full audit queues", 3000);
      read_counter(EV_FORMAT_ERROR, format_errors);
      if (format_errors != sb.expected[EV_FORMAT_ERROR]) begin
        fail($sformatf("format_error counter %0d, expected %0d, after requests with one keep bit clear followed audits waiting for their credit; Tsavorite-FCS interface, Receive messages",
                       format_errors, sb.expected[EV_FORMAT_ERROR]));
      end
      // The audit lane reconciles one bundle a cycle, so beyond the queue's entries, and the audit in the
      // engine and one on its way, each four-bundle audit waits four cycles for its credit.
      for (int k = 0; k < SLICES; k++) begin
        longint least = 4 * longint'(REMOTES_PER_SLICE - AUDIT_QUEUE_DEPTH - 4);
        if (last_audit[k].accepted - first_audit[k].accepted < least) begin
          fail($sformatf("slice %0d took %0d four-bundle audits in %0d cycles, faster than its audit lane reconciles them", k,
                         REMOTES_PER_SLICE, last_audit[k].accepted - first_audit[k].accepted));
        end
      end

      // one ledger word under a run of audits on its bank
      // Every local remote of slice 1 that is a multiple of four uses ledger bank 0. Eleven of them are audited back to
      // back while the bundles of the twelfth close on one ledger word, so the drain lane cannot take their increments
      // and the word's own audit, queued behind the run, reconciles them with their flags still set.
      set_bundle_age(1);
      for (int i = 0; i < 11; i++) begin
        run_remote[i] = remote_of(1, 4 * (i + 1));
        sb.remotes[run_remote[i]].withhold = 1'b1;
        set_flow(i * FLOWS_PER_PORT + 11, 1'b1, run_remote[i], i % CLASSES, 1);
      end
      for (int round = 0; round < WINDOW; round++) begin
        for (int i = 0; i < 11; i++) begin
          sb.push_request(i * FLOWS_PER_PORT + 11, 1);
        end
        wait_requests_taken();
        cycles(40);
      end
      for (int i = 0; i < 11; i++) begin
        wait_in_flight(run_remote[i], WINDOW, 1000);
      end
      remote_policy(word_remote, 1, 2, 2);
      for (int p = 16; p < 20; p++) begin
        set_flow(p * FLOWS_PER_PORT + 11, 1'b1, word_remote, 5, 1);
      end
      cycles(20);
      for (int i = 0; i < 11; i++) begin
        void'(sb.send_device_audit(sb.remotes[run_remote[i]]));
      end
      for (int p = 16; p < 20; p++) begin
        sb.push_request(p * FLOWS_PER_PORT + 11, 3);
      end
      for (int i = 0; i < 11; i++) begin
        sb.release_remote(run_remote[i]);
      end
      wait_quiet("one ledger word", 3000);
      check_ledger(word_remote, 5);
      flagged_reconciles();

      // a dead remote with a flow on every port, and the timers of its slice off
      set_bundle_age(32);
      set_audit_timeout(0, 0);
      sb.remotes[dead].withhold = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        remote_policy(64 + p % 48, 2, 12, 32);
        add_flow(p * FLOWS_PER_PORT, dead, p % CLASSES, 2, 40);
        add_flow(p * FLOWS_PER_PORT + 8, 64 + p % 48, 0, 3, 150);
      end
      cycles(400);
      grant_rate(1000, rate, returned);
      $display("FIGURE dead_remote_grants_per_kcycle %0d", rate);
      $display("stress: %0d grants returned in the window", returned);
      // A grant given back is counted as a grant but sends no credit.
      if (rate - int'(returned) < 1000) begin
        fail($sformatf("stress: %0d grants per 1000 cycles, %0d of them given back, with a dead remote on every port", rate, returned));
      end
      sb.stop_generating();
      sb.release_remote(dead);
      final_checks("stress", 8, 1'b1);
    endtask
