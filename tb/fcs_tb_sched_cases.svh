    // PRIORITY
    task automatic test_priority();
      watchdog_cycles = 20000;
      request_order();
      room_refresh();
      new_heads();
      opened_bundles();
      requests_among_returns();
      fifth_flows();
      final_checks("priority", 8);
    endtask

    // AUDIT REQUEST AHEAD OF WAITING BUNDLES
    // A silent remote's timer expires while mac_tx is stalled with one-beat bundle frames queued,
    // the remote's own next two bundles among the last of them.
    task automatic request_order();
      int silent = remote_of(1, 9);
      int silent_flow = 41 * FLOWS_PER_PORT + 3;
      int other_flows[$];
      longint timeouts_before;
      longint timeouts;
      longint frames_at_release;
      int frames_ahead = -1;
      int request_sequence;
      int last_sent;
      int waited = 0;
      set_bundle_age(2);
      set_audit_timeout(1, 3);
      sb.remotes[silent].withhold = 1'b1;
      set_flow(silent_flow, 1'b1, silent, 2, 1);
      for (int i = 0; i < 16; i++) begin
        int slice = (i % 3 == 0) ? 0 : (i % 3 == 1) ? 2 : 3;
        int remote = remote_of(slice, 10 + i);
        int f = (2 * i + 1) * FLOWS_PER_PORT + i % FLOWS_PER_PORT;
        remote_policy(remote, 1, 8, 16);
        set_flow(f, 1'b1, remote, i % CLASSES, 1);
        other_flows.push_back(f);
      end
      read_counter(EV_TIMEOUT, timeouts_before);

      // first bundle out, then the stall
      sb.push_request(silent_flow, 1);
      wait_in_flight(silent, 1, 200);
      mac_tx.stall_until = longint'(cycle) + 1000;
      foreach (other_flows[i]) begin
        sb.push_request(other_flows[i], 2);
      end
      cycles(40);
      sb.push_request(silent_flow, 2);

      // release once the timer has raised its request
      do begin
        cycles(8);
        read_counter(EV_TIMEOUT, timeouts);
        waited += 8;
      end while (timeouts == timeouts_before && waited < 300);
      if (timeouts == timeouts_before) begin
        fail($sformatf("request order: no audit request raised for remote %0d within %0d cycles of a %0d-cycle timeout", silent, waited, 16 * 3));
      end
      cycles(10);
      @(negedge clk);
      frames_at_release = sb.frames_seen;
      mac_tx.stall_until = longint'(cycle);
      for (int edge_count = 0; edge_count < 200 && frames_ahead < 0; edge_count++) begin
        @(negedge clk);
        if (mac_tx_tvalid && mac_tx_tready && mac_tx_tdata[127:124] == TYPE_AUDIT_REQUEST && int'(mac_tx_tdata[119:112]) == silent) begin
          frames_ahead = int'(sb.frames_seen - frames_at_release);
          request_sequence = int'(mac_tx_tdata[95:80]);
          last_sent = sb.remotes[silent].last_sent;
        end
      end

      // The output, skid and frame registers and one frame buffer read can each already hold a
      // one-beat bundle frame when tready rises, so four may go ahead of the request.
      if (frames_ahead < 0) begin
        fail($sformatf("request order: no audit request for remote %0d within 200 cycles of tready rising", silent));
      end else begin
        $display("request order: audit request after %0d bundle frames, sequence %0d, last sent %0d", frames_ahead, request_sequence, last_sent);
        if (frames_ahead > 4) begin
          fail($sformatf("audit request for remote %0d left after %0d waiting bundle frames; Tsavorite-FCS specification, Frame buffer and transmitter, sends it ahead of them",
                         silent, frames_ahead));
        end
        if (request_sequence != last_sent) begin
          fail($sformatf("audit request for remote %0d carries sequence %0d, but %0d was the last transmitted; Tsavorite-FCS interface, Transmit frames", silent,
                         request_sequence, last_sent));
        end
      end

      set_audit_timeout(1, 16'h0100);
      sb.release_remote(silent);
      wait_quiet("request order", 2000);
      set_bundle_age(32);
    endtask

    // REQUESTS AMONG GRANT RETURNS
    // Forty-eight ports of banks 0 to 2 hold one flow each of a remote that never answers, all
    // checked with room while the ports are held. Once ready, sixteen grants fill its window and
    // the rest find no room and are given back, one a cycle, until each port's room flag is
    // refreshed. Meanwhile one-credit requests go, one at a time, to a disabled flow of bank 3,
    // whose request queue nothing else uses.
    task automatic requests_among_returns();
      int silent = remote_of(2, 20);
      int probe = 63 * FLOWS_PER_PORT + 15;
      int worst = 0;
      int probes = 0;
      bit stuck = 1'b0;
      string outcome = "taken";
      string held = "";
      longint start;
      longint returned_before;
      longint returned;
      RxMessage request;
      set_flow(probe, 1'b0, 0, 0, 0);
      sb.remotes[silent].withhold = 1'b1;
      @(negedge clk);
      tm_port_ready = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (p % 4 != 3) begin
          set_flow(p * FLOWS_PER_PORT + 13, 1'b1, silent, 4, 1);
          sb.push_request(p * FLOWS_PER_PORT + 13, 1);
        end
      end
      wait_requests_taken();
      cycles(20);
      read_counter(EV_GRANT_RETURN, returned_before);
      $display("T4 %0d", cycle);
      @(negedge clk);
      tm_port_ready = '1;
      start = longint'(cycle);

      // A probe reaches the receive register within two edges of being queued, and its bank's
      // queue always has room. Two more cycles allow for a dispatch shared with grant returns.
      while (longint'(cycle) < start + 120) begin
        longint queued = longint'(cycle);
        sb.push_request(probe, 1);
        request = sb.last_request;
        while (request.accepted < 0 && longint'(cycle) < queued + 200) begin
          @(posedge clk);
        end
        probes++;
        if (request.accepted < 0) begin
          worst = int'(longint'(cycle) - queued);
          stuck = 1'b1;
          break;
        end
        if (int'(request.accepted - queued) > worst) begin
          worst = int'(request.accepted - queued);
        end
      end
      read_counter(EV_GRANT_RETURN, returned);
      if (stuck) begin
        outcome = "still waiting";
        held = " and was still waiting";
      end
      $display("requests among returns: %0d grants given back, %0d requests, the slowest %s %0d cycles after it was queued", returned - returned_before,
               probes, outcome, worst);
      if (returned - returned_before < 8) begin
        fail($sformatf("requests among returns: only %0d grants given back, too few to load the dispatch", returned - returned_before));
      end
      if (worst > 4) begin
        fail($sformatf("a request waited %0d cycles at mac_rx%s while grants were given back, its bank queue empty; Tsavorite-FCS interface, Receive messages",
                       worst, held));
      end

      // The ports are held while the remote answers, so that a probe still waiting behind grant
      // returns cannot keep its audit out.
      @(negedge clk);
      tm_port_ready = '0;
      sb.release_remote(silent);
      wait_quiet("requests among returns", 1000);
      @(negedge clk);
      tm_port_ready = '1;

      // The given-back credits wait in their flows' backlogs, which the quiet check cannot see,
      // so the case ends only once every one of them has left on mac_tx.
      for (int p = 0; p < PORTS; p++) begin
        if (p % 4 != 3) begin
          int f = p * FLOWS_PER_PORT + 13;
          int waited = 0;
          while (sb.flows[f].new_records < sb.flows[f].requested && waited < 2000) begin
            @(posedge clk);
            waited++;
          end
          if (sb.flows[f].new_records < sb.flows[f].requested) begin
            fail($sformatf("requests among returns: flow %0d still holds %0d of its credits after 2000 cycles", f,
                           sb.flows[f].requested - sb.flows[f].new_records));
          end
        end
      end
      wait_quiet("requests among returns", 2000);
    endtask

    // NEW HEADS IN EVERY ROOM CHECKER
    // Two idle ports eight apart in one checker's group each load a head for one credit, and the
    // pair is repeated in every group. A checker gives every other cycle to new heads, so the second
    // head is checked two cycles after the first, while the ports' turns in the refresh come 16
    // cycles apart.
    task automatic new_heads();
      int age = 4;
      set_bundle_age(age);
      for (int unit = 0; unit < 4; unit++) begin
        int remote[2];
        int f[2];
        int port[2];
        longint bundles[2];
        longint sent[2];
        RxMessage request[2];
        for (int i = 0; i < 2; i++) begin
          port[i] = 16 * unit + 2 + 8 * i;
          remote[i] = remote_of(unit, 44 + i);
          f[i] = port[i] * FLOWS_PER_PORT + 10;
          remote_policy(remote[i], 1, 2, 4);
          set_flow(f[i], 1'b1, remote[i], 0, 1);
          bundles[i] = sb.remotes[remote[i]].sent_bundles;
          sent[i] = -1;
        end
        for (int i = 0; i < 2; i++) begin
          sb.push_request(f[i], 1);
          request[i] = sb.last_request;
        end
        for (int waited = 0; waited < 200 && (sent[0] < 0 || sent[1] < 0); waited++) begin
          @(posedge clk);
          for (int i = 0; i < 2; i++) begin
            if (sent[i] < 0 && sb.remotes[remote[i]].sent_bundles != bundles[i]) begin
              sent[i] = longint'(cycle);
            end
          end
        end

        // A grant follows its request within 16 cycles on an idle scheduler, two more for the
        // second head, and the frame leaves 12 cycles after the bundle closes.
        if (sent[0] < 0 || sent[1] < 0) begin
          fail($sformatf("new heads: no bundle for port %0d or %0d within 200 cycles of its request", port[0], port[1]));
        end else begin
          longint latency[2];
          longint apart;
          for (int i = 0; i < 2; i++) begin
            latency[i] = sent[i] - request[i].accepted;
            if (latency[i] > age + 28 + 2 * i) begin
              fail($sformatf("port %0d: one-record bundle sent %0d cycles after its request on an idle scheduler, BUNDLE_AGE %0d", port[i],
                             latency[i], age));
            end
          end
          apart = (latency[1] > latency[0]) ? latency[1] - latency[0] : latency[0] - latency[1];
          if (apart > 4) begin
            fail($sformatf("new heads on ports %0d and %0d of one room checker granted %0d cycles apart; Tsavorite-FCS specification, Pick, checks a new head three or four cycles after it loads",
                           port[0], port[1], apart));
          end
        end
        wait_quiet("new heads", 1000);
        for (int i = 0; i < 2; i++) begin
          set_flow(f[i], 1'b0, remote[i], 0, 1);
        end
      end
      set_bundle_age(32);
    endtask

    // GRANTS AFTER OPENED BUNDLES
    // A remote holds three bundles, and one port has one credit for it. Sixteen other ports, each with
    // a remote of its own, open a bundle at every grant, since BUNDLE_AGE is 1 and each port's turn
    // comes once in seventeen grants. No other port asks for the last entry, so no grant may be given
    // back.
    task automatic opened_bundles();
      int last = remote_of(1, 46);
      int slice = last % SLICES;
      int timeout = sb.audit_timeout[slice];
      int last_flow = 40 * FLOWS_PER_PORT + 11;
      int openers[16];
      longint returned[2];
      longint start;
      set_audit_timeout(slice, 0);
      sb.remotes[last].withhold = 1'b1;
      set_flow(last_flow, 1'b1, last, 3, 1);
      set_bundle_age(1);
      for (int b = 1; b < WINDOW; b++) begin
        sb.push_request(last_flow, 1);
        wait_in_flight(last, b, 200);
      end

      // every port held while the credits arrive
      @(negedge clk);
      tm_port_ready = '0;
      for (int i = 0; i < 16; i++) begin
        int port = (i < 8) ? 32 + i : 33 + i;
        openers[i] = port * FLOWS_PER_PORT + 11;
        remote_policy(128 + i, 1, 2, 4);
        set_flow(openers[i], 1'b1, 128 + i, i % CLASSES, 1);
        sb.flows[openers[i]].emptied = 1'b1;
        sb.push_request(openers[i], 8);
      end
      sb.push_request(last_flow, 1);
      wait_requests_taken();
      cycles(20);
      read_counter(EV_GRANT_RETURN, returned[0]);
      @(negedge clk);
      tm_port_ready = '1;
      start = longint'(cycle);
      foreach (openers[i]) begin
        while (sb.flows[openers[i]].new_records < sb.flows[openers[i]].requested && longint'(cycle) < start + 400) begin
          @(posedge clk);
        end
      end
      cycles(20);
      read_counter(EV_GRANT_RETURN, returned[1]);
      $display("opened bundles: remote %0d has %0d bundles in flight, %0d grants given back", last, sb.remotes[last].in_flight.size(),
               returned[1] - returned[0]);
      if (sb.remotes[last].in_flight.size() != WINDOW || returned[1] != returned[0]) begin
        fail($sformatf("remote %0d with one free window entry: %0d bundles in flight and %0d grants given back while other ports opened bundles of their own remotes; Tsavorite-FCS interface, Grants, gives a grant back only when it finds no room",
                       last, sb.remotes[last].in_flight.size(), returned[1] - returned[0]));
      end

      sb.release_remote(last);
      wait_quiet("opened bundles", 2000);
      set_flow(last_flow, 1'b0, last, 3, 1);
      set_bundle_age(32);
      set_audit_timeout(slice, timeout);
    endtask

    // LONG QUANTUM
    // One port alone with a flow of quantum 200 and 250 credits and a flow of quantum 1 and 2 credits,
    // both loaded while the port is held. Their remote's records are the port's grants in order.
    task automatic long_quantum();
      int port = 10;
      int remote = 150;
      int quantum[2] = '{200, 1};
      int credits[2] = '{250, 2};
      int f[2];
      int left[2];
      int runs = 0;
      int at = 0;
      int last = -1;
      Remote logged = sb.remotes[remote];
      wait_quiet("long quantum", 2000);
      port_ready(port, 1'b0);
      remote_policy(remote, 1, 8, 16);
      logged.records.delete();
      logged.log_records = 1'b1;
      for (int i = 0; i < 2; i++) begin
        f[i] = port * FLOWS_PER_PORT + 3 + 3 * i;
        left[i] = credits[i];
        set_flow(f[i], 1'b1, remote, 2, quantum[i]);
        sb.flows[f[i]].emptied = 1'b1;
        sb.push_request(f[i], credits[i]);
      end
      wait_requests_taken();
      cycles(10);
      port_ready(port, 1'b1);
      wait_quiet("long quantum", 3000);

      // Each turn runs for the quantum or the rest of the backlog, and the two flows alternate while both
      // have credits.
      while (at < logged.records.size()) begin
        int i = (logged.records[at] == f[0]) ? 0 : 1;
        int length = 0;
        int expected;
        while (at < logged.records.size() && logged.records[at] == f[i]) begin
          at++;
          length++;
        end
        expected = (left[i] < quantum[i]) ? left[i] : quantum[i];
        if (last >= 0 && left[1 - i] == 0) begin
          expected = left[i];
        end
        if (length != expected || i == last) begin
          fail($sformatf("port %0d served flow %0d (quantum %0d, %0d credits left) for %0d credits in a row, expected %0d", port, f[i], quantum[i],
                         left[i], length, expected));
          break;
        end
        left[i] -= length;
        last = i;
        runs++;
      end
      $display("long quantum: %0d records in %0d turns on port %0d", logged.records.size(), runs, port);
      if (logged.records.size() != credits[0] + credits[1]) begin
        fail($sformatf("long quantum: %0d records from port %0d, expected %0d", logged.records.size(), port, credits[0] + credits[1]));
      end
      logged.log_records = 1'b0;
    endtask

    // ROOM REFRESH
    // Ports of one room checker keep loading heads of two full remotes, which are checked and
    // passed over. A port of the same checker then fills its own remote's window, and its loaded
    // head must be refreshed and passed over like any other.
    task automatic room_refresh();
      int full[2] = '{remote_of(0, 30), remote_of(1, 30)};
      int churn[$] = '{33, 34, 36, 39, 42, 45, 51, 54, 58, 61};
      int late = remote_of(3, 30);
      int late_port = 59;
      int late_flow = late_port * FLOWS_PER_PORT + 3;
      int shared = remote_of(2, 30);
      int live[$];
      longint filled;
      longint returned[3];
      set_bundle_age(4);
      for (int k = 0; k < SLICES; k++) begin
        set_audit_timeout(k, 0);
      end
      foreach (full[i]) begin
        sb.remotes[full[i]].withhold = 1'b1;
      end
      sb.remotes[late].withhold = 1'b1;
      foreach (churn[i]) begin
        set_flow(churn[i] * FLOWS_PER_PORT + 4, 1'b1, full[0], 1, 1);
        set_flow(churn[i] * FLOWS_PER_PORT + 9, 1'b1, full[1], 2, 1);
      end

      // full windows, one-record bundles
      for (int b = 1; b <= WINDOW; b++) begin
        sb.push_request(churn[0] * FLOWS_PER_PORT + 4, 1);
        sb.push_request(churn[0] * FLOWS_PER_PORT + 9, 1);
        wait_in_flight(full[0], b, 200);
        wait_in_flight(full[1], b, 200);
      end

      // live ports of the other checker
      // They share one remote and class, so their bundles fill to 16 records and its audits
      // leave the receive stream mostly free.
      set_bundle_age(16);
      remote_policy(shared, 1, 2, 6);
      for (int i = 0; i < 4; i++) begin
        int f = (2 + 3 * i) * FLOWS_PER_PORT + 1;
        set_flow(f, 1'b1, shared, 6, 255);
        sb.push_request(f, 200);
        live.push_back(f);
      end

      // The late port's head is checked before the others start loading heads, and the port is
      // held until they do.
      set_flow(late_flow, 1'b1, late, 3, 255);
      sb.push_request(late_flow, 100);
      wait_in_flight(late, 1, 200);
      port_ready(late_port, 1'b0);
      foreach (churn[i]) begin
        sb.push_request(churn[i] * FLOWS_PER_PORT + 4, 40);
        sb.push_request(churn[i] * FLOWS_PER_PORT + 9, 40);
      end
      wait_requests_taken();
      cycles(20);
      port_ready(late_port, 1'b1);
      wait_in_flight(late, WINDOW, 400);
      filled = longint'(cycle);
      read_counter(EV_GRANT_RETURN, returned[0]);

      // The fourth bundle closed at least eight cycles before its frame was seen. Its remote then
      // has no room, the head's room flag is at most 32 cycles old plus three for the check, and
      // five grants can still be on their way, so from 40 cycles on nothing may be given back.
      while (longint'(cycle) < filled + 40) begin
        @(posedge clk);
      end
      read_counter(EV_GRANT_RETURN, returned[1]);
      while (longint'(cycle) < filled + 240) begin
        @(posedge clk);
      end
      read_counter(EV_GRANT_RETURN, returned[2]);
      $display("room refresh: %0d grants given back in the 40 cycles after the window filled, %0d in the 200 after", returned[1] - returned[0],
               returned[2] - returned[1]);
      if (returned[2] != returned[1]) begin
        fail($sformatf("port %0d granted and given back %0d times in the 200 cycles from 40 after its remote's window filled; Tsavorite-FCS specification, Pick, refreshes a loaded head's room at least once in 32 cycles",
                       late_port, returned[2] - returned[1]));
      end

      // The flows are turned off with their backlog once every bundle is audited.
      set_sched_enable(1'b0);
      foreach (full[i]) begin
        sb.release_remote(full[i]);
      end
      sb.release_remote(late);
      wait_quiet("room refresh", 2000);
      foreach (churn[i]) begin
        set_flow(churn[i] * FLOWS_PER_PORT + 4, 1'b0, full[0], 1, 1);
        set_flow(churn[i] * FLOWS_PER_PORT + 9, 1'b0, full[1], 2, 1);
      end
      foreach (live[i]) begin
        set_flow(live[i], 1'b0, sb.flows[live[i]].remote, sb.flows[live[i]].traffic_class, 255);
      end
      set_flow(late_flow, 1'b0, late, 3, 255);
      set_bundle_age(32);
      set_sched_enable(1'b1);
    endtask

    // FIFTH FLOWS OF A FULL BUNDLE
    // A silent remote holds three bundles, and a fourth is opened by one grant each for four
    // flows. Eight more flows of the same remote and class, one on each of eight ports, then ask
    // for grants every cycle while that bundle ages.
    task automatic fifth_flows();
      int silent = remote_of(3, 41);
      int slice = silent % SLICES;
      int traffic_class = 5;
      int timeout = sb.audit_timeout[slice];
      int age = 32;
      int ports[4] = '{4, 5, 6, 7};
      int flows[4];
      int fifth_ports[8] = '{8, 9, 10, 11, 12, 13, 14, 15};
      int fifths[8];
      longint rose;
      longint due;
      longint frame_at = -1;
      longint start;
      longint returned[3];
      set_audit_timeout(slice, 0);
      sb.remotes[silent].withhold = 1'b1;
      foreach (ports[i]) begin
        flows[i] = ports[i] * FLOWS_PER_PORT + 7;
        set_flow(flows[i], 1'b1, silent, traffic_class, 1);
      end
      foreach (fifth_ports[i]) begin
        fifths[i] = fifth_ports[i] * FLOWS_PER_PORT + 7;
        set_flow(fifths[i], 1'b1, silent, traffic_class, 255);
      end

      // three one-record bundles in flight
      set_bundle_age(4);
      for (int b = 1; b < WINDOW; b++) begin
        sb.push_request(flows[0], 1);
        wait_in_flight(silent, b, 200);
      end
      set_bundle_age(age);

      // one credit for each of the four, plenty for the others
      @(negedge clk);
      foreach (ports[i]) begin
        tm_port_ready[ports[i]] = 1'b0;
      end
      foreach (fifth_ports[i]) begin
        tm_port_ready[fifth_ports[i]] = 1'b0;
      end
      foreach (flows[i]) begin
        sb.push_request(flows[i], 1);
      end
      foreach (fifths[i]) begin
        sb.push_request(fifths[i], 16);
      end
      wait_requests_taken();
      cycles(40);
      read_counter(EV_GRANT_RETURN, returned[0]);
      @(negedge clk);
      foreach (ports[i]) begin
        tm_port_ready[ports[i]] = 1'b1;
      end
      rose = longint'(cycle);
      while (longint'(cycle) < rose + 16) begin
        @(posedge clk);
      end
      @(negedge clk);
      foreach (fifth_ports[i]) begin
        tm_port_ready[fifth_ports[i]] = 1'b1;
      end

      // The first of the four grants is picked within 4 cycles of the ports rising and placed
      // within five more (three pick and two builder stages). The bundle it opens closes
      // BUNDLE_AGE cycles later, and its frame is on mac_tx within 12 cycles after that. The
      // remote then has neither room nor a window entry, each waiting head's room flag is at most
      // 32 cycles old plus three for the check, and five grants can still be on their way, so from
      // 40 cycles after the frame (or after its bound) nothing may be given back.
      due = rose + 4 + 5 + age + 12;
      while (longint'(cycle) <= due && frame_at < 0) begin
        @(posedge clk);
        if (sb.remotes[silent].in_flight.size() == WINDOW) begin
          frame_at = longint'(cycle);
        end
      end
      start = (frame_at < 0) ? due : frame_at;
      while (longint'(cycle) < start + 40) begin
        @(posedge clk);
      end
      read_counter(EV_GRANT_RETURN, returned[1]);
      while (longint'(cycle) < start + 240) begin
        @(posedge clk);
      end
      read_counter(EV_GRANT_RETURN, returned[2]);

      if (frame_at < 0) begin
        $display("fifth flows: no frame of the four-flow bundle within %0d cycles of its ports rising, %0d grants given back up to %0d cycles and %0d in the 200 after",
                 due - rose, returned[1] - returned[0], start + 40 - rose, returned[2] - returned[1]);
        fail($sformatf("the four-flow bundle of remote %0d class %0d was not on mac_tx within %0d cycles of its ports rising (BUNDLE_AGE %0d) while further flows of it were granted; Tsavorite-FCS interface, Bundle rules, closes it at BUNDLE_AGE",
                       silent, traffic_class, due - rose, age));
      end else begin
        Bundle closed = sb.remotes[silent].in_flight[WINDOW - 1];
        $display("fifth flows: four-flow bundle on mac_tx %0d cycles after its ports rose (bound %0d), %0d grants given back up to 40 cycles after it and %0d in the 200 after",
                 frame_at - rose, due - rose, returned[1] - returned[0], returned[2] - returned[1]);
        if (closed.count != 4 || closed.distinct_flows() != 4 || closed.traffic_class != traffic_class) begin
          fail($sformatf("fifth flows: expected one record each of four flows, got %s", closed.describe()));
        end
      end
      if (returned[2] != returned[1]) begin
        fail($sformatf("ports %0d to %0d, each with one flow beyond remote %0d's full four-flow bundle, granted and given back %0d times in the 200 cycles from %0d after the bundle's ports rose; Tsavorite-FCS interface, Grants, passes over a flow whose remote has neither room nor a free window entry",
                       fifth_ports[0], fifth_ports[7], silent, returned[2] - returned[1], start + 40 - rose));
      end

      // The eight ports are held while the remote answers, so that the open bundle closes first.
      @(negedge clk);
      foreach (fifth_ports[i]) begin
        tm_port_ready[fifth_ports[i]] = 1'b0;
      end
      wait_in_flight(silent, WINDOW, 200);
      sb.release_remote(silent);
      wait_quiet("fifth flows", 1000);
      @(negedge clk);
      tm_port_ready = '1;
      foreach (fifths[i]) begin
        int waited = 0;
        while (sb.flows[fifths[i]].new_records < sb.flows[fifths[i]].requested && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
      end
      wait_quiet("fifth flows", 2000);
      set_audit_timeout(slice, timeout);
    endtask

    // SHAPER AT FULL RATE
    // One port alone is granted in equal windows unshaped and then at rate 65535 with buckets
    // of 0 and 1. A carry comes in every cycle, so each grant's token is replaced at once.
    task automatic full_rate_shaper();
      int port = 33;
      int remote = remote_of(0, 47);
      int f = port * FLOWS_PER_PORT + 15;
      int rates[3] = '{0, 65535, 65535};
      int buckets[3] = '{0, 0, 1};
      int granted[3];
      int backlog_before;
      int backlog_after;
      localparam int WINDOW_CYCLES = 200;
      remote_policy(remote, 1, 2, 4);
      @(negedge clk);
      tm_port_ready = '0;
      set_flow(f, 1'b1, remote, 5, 255);
      sb.push_request(f, 1000);
      wait_requests_taken();
      for (int i = 0; i < 3; i++) begin
        set_shaper(port, rates[i], buckets[i]);
        cycles(8);
        read_backlog(f, backlog_before);
        port_ready(port, 1'b1);
        cycles(WINDOW_CYCLES);
        port_ready(port, 1'b0);
        cycles(8);
        read_backlog(f, backlog_after);
        granted[i] = backlog_before - backlog_after;
      end
      $display("full-rate shaper: %0d grants unshaped, %0d with bucket 0, %0d with bucket 1, in %0d cycles", granted[0], granted[1], granted[2],
               WINDOW_CYCLES);

      // The fraction starts at zero when the shaper is turned on, so the only cycle without a
      // carry falls before the first shaped window. The quantum may end once more in one window
      // than in another, which costs a masked cycle, so a shaped window may fall one short.
      for (int i = 1; i < 3; i++) begin
        int most = 1 + ceil_div(longint'(rates[i]) * (WINDOW_CYCLES + 4), 65536);
        if (granted[i] < granted[0] - 1 || granted[i] > most) begin
          fail($sformatf("port %0d at rate %0d with bucket %0d granted %0d times in %0d cycles, %0d unshaped; Tsavorite-FCS interface, Shapers, refills a token with every carry",
                         port, rates[i], buckets[i], granted[i], WINDOW_CYCLES, granted[0]));
        end
      end

      set_flow(f, 1'b0, remote, 5, 255);
      set_shaper(port, 0, 0);
      @(negedge clk);
      tm_port_ready = '1;
      wait_quiet("full-rate shaper", 2000);
    endtask

    // ROOM FLAGS ON EVERY PORT
    // Every port holds a flow of a remote whose window is full (index 13) and a flow of its own
    // answering remote (index 14), so each turn of the live flow comes after a head that is
    // checked and passed over. Eight ports are ready at a time, two of each flow bank and room
    // checker, so no new head waits long for its bank or its check.
    task automatic room_flags_every_port();
      int full = remote_of(1, 44);
      int turns = 4;
      int dead_flows[PORTS];
      int live_flows[PORTS];
      int base[PORTS];
      int margin = 1000;
      longint returned_before;
      longint returned;
      set_bundle_age(4);
      sb.remotes[full].withhold = 1'b1;
      @(negedge clk);
      tm_port_ready = '0;
      for (int p = 0; p < PORTS; p++) begin
        dead_flows[p] = p * FLOWS_PER_PORT + 13;
        live_flows[p] = p * FLOWS_PER_PORT + 14;
        set_flow(dead_flows[p], 1'b1, full, 6, 1);
        sb.flows[dead_flows[p]].emptied = 1'b1;
      end

      // the full remote's window, from one port
      port_ready(0, 1'b1);
      for (int b = 1; b <= WINDOW; b++) begin
        sb.push_request(dead_flows[0], 1);
        wait_in_flight(full, b, 200);
      end
      port_ready(0, 1'b0);

      for (int p = 0; p < PORTS; p++) begin
        sb.push_request(dead_flows[p], 2);
        sb.push_request(live_flows[p], turns * quantum_served(pair_quantum(p, 0)));
        base[p] = sb.flows[live_flows[p]].new_records;
      end
      wait_requests_taken();
      cycles(40);
      read_counter(EV_GRANT_RETURN, returned_before);

      // Each live head is loaded and checked before its port rises, so its first grant comes
      // within 4 cycles. Every later turn waits for two heads, each loaded about ten cycles after
      // the head before it is given up, checked three or four cycles after it loads and seen by
      // the pick two cycles later. The last grant's bundle closes BUNDLE_AGE cycles later and its
      // frame leaves within 12.
      for (int set = 0; set < 8; set++) begin
        int ports[8];
        longint done[8];
        longint start;
        int bound[8];
        int left = 8;
        foreach (ports[i]) begin
          ports[i] = 16 * (i % 4) + (set + i % 4 + 8 * (i / 4)) % 16;
          bound[i] = 4 + (turns - 1) * 2 * 16 + turns * quantum_served(pair_quantum(ports[i], 0)) + sb.bundle_age + 12;
          done[i] = -1;
        end
        @(negedge clk);
        foreach (ports[i]) begin
          tm_port_ready[ports[i]] = 1'b1;
        end
        start = longint'(cycle);
        while (left > 0 && longint'(cycle) < start + 400) begin
          @(posedge clk);
          foreach (ports[i]) begin
            Flow flow = sb.flows[live_flows[ports[i]]];
            if (done[i] < 0 && flow.new_records == flow.requested) begin
              done[i] = longint'(cycle) - start;
              left--;
            end
          end
        end
        @(negedge clk);
        foreach (ports[i]) begin
          tm_port_ready[ports[i]] = 1'b0;
          if (done[i] < 0 || done[i] > bound[i]) begin
            fail($sformatf("port %0d sent %0d of its live flow's %0d credits in %0d cycles, %0d allowed, while its other flow's remote had a full window; Tsavorite-FCS specification, Pick, knows a new head's room three or four cycles after it loads",
                           ports[i], sb.flows[live_flows[ports[i]]].new_records - base[ports[i]],
                           turns * quantum_served(pair_quantum(ports[i], 0)), (done[i] < 0) ? 400 : done[i], bound[i]));
          end else if (bound[i] - int'(done[i]) < margin) begin
            margin = bound[i] - int'(done[i]);
          end
        end
      end
      read_counter(EV_GRANT_RETURN, returned);
      $display("room flags: each port's live flow done at least %0d cycles inside its bound, %0d grants given back", margin, returned - returned_before);
      if (returned != returned_before) begin
        fail($sformatf("%0d grants given back while every flow of remote %0d was passed over for its full window; Tsavorite-FCS interface, Grants",
                       returned - returned_before, full));
      end

      sb.release_remote(full);
      @(negedge clk);
      tm_port_ready = '1;
      foreach (dead_flows[p]) begin
        int waited = 0;
        while (sb.flows[dead_flows[p]].new_records < sb.flows[dead_flows[p]].requested && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
      end
      set_bundle_age(32);
    endtask

    // FULL WINDOWS HOLD
    // Every remote holds a full window of one-record bundles. One more credit for each of them
    // must wait, and the bench fails any bundle beyond the window.
    task automatic full_windows_hold();
      for (int r = 0; r < REMOTES; r++) begin
        sb.push_request(sweep_flow(r), 1);
      end
      wait_requests_taken();
      cycles(sb.bundle_age + 40);
    endtask

    // AUDIT REQUESTS OF EVERY SLICE
    // Four remotes each of slices 0 and 3 never answer, so their timers expire at every period and
    // those slices always have audit requests waiting. mac_tx takes one beat in nine cycles, so the
    // requests wait for the transmitter's request entries. One remote each of slices 1 and 2 then
    // loses a bundle, which only an audit request brings to light.
    task automatic request_slices();
      int period = 9;
      int busy[$];
      int lost_remote[2];
      int audited[2];
      longint sent[2];
      longint found[2];
      int timeout[SLICES];
      longint start;
      int bound;
      foreach (timeout[k]) begin
        timeout[k] = sb.audit_timeout[k];
        set_audit_timeout(k, 1);
      end
      for (int l = 0; l < 4; l++) begin
        busy.push_back(remote_of(0, 16 + l));
        busy.push_back(remote_of(3, 16 + l));
      end
      foreach (busy[i]) begin
        sb.remotes[busy[i]].withhold = 1'b1;
        sb.push_request(timer_flow(busy[i]), 1);
      end
      foreach (busy[i]) begin
        wait_in_flight(busy[i], 1, 400);
      end

      // paced transmit, the lost bundles three timer periods in
      start = longint'(cycle);
      foreach (lost_remote[i]) begin
        lost_remote[i] = remote_of(1 + i, 16);
        audited[i] = sb.remotes[lost_remote[i]].audited;
        sent[i] = -1;
        found[i] = -1;
      end
      while ((found[0] < 0 || found[1] < 0) && longint'(cycle) < start + 1000) begin
        @(negedge clk);
        mac_tx.stall_until = (cycle % period == 0) ? longint'(cycle) : longint'(cycle) + 1;
        if (longint'(cycle) == start + 48) begin
          foreach (lost_remote[i]) begin
            sb.remotes[lost_remote[i]].drop_ahead(1);
            sb.push_request(timer_flow(lost_remote[i]), 1);
          end
        end
        foreach (lost_remote[i]) begin
          if (sent[i] < 0 && sb.remotes[lost_remote[i]].in_flight.size() != 0) begin
            sent[i] = sb.remotes[lost_remote[i]].timer_event;
          end
          if (sent[i] >= 0 && found[i] < 0 && sb.remotes[lost_remote[i]].audited != audited[i]) begin
            found[i] = longint'(cycle) - sent[i];
          end
        end
      end
      mac_tx.stall_until = longint'(cycle);

      // The timer expires within two periods of the bundle leaving. The request then waits for the
      // other slices' requests, at most two each, and leaves behind the four request entries and
      // five beats already in the transmitter, one beat a pace. The slices' turns come from a
      // free-running pointer rather than from the paces, so the bound allows twice that many. The
      // remote answers within its audit delay, and 40 cycles cover the request and audit paths.
      bound = 2 * 16 + 2 * (3 * 2 + 4 + 5) * period + sb.remotes[lost_remote[0]].audit_delay_max + 40;
      foreach (lost_remote[i]) begin
        $display("request slices: the lost bundle of remote %0d (slice %0d) found %0d cycles after it left, bound %0d", lost_remote[i],
                 lost_remote[i] % SLICES, found[i], bound);
        if (found[i] < 0 || found[i] > bound) begin
          fail($sformatf("remote %0d of slice %0d: lost bundle not found within %0d cycles while slices 0 and 3 kept raising audit requests; Tsavorite-FCS interface, Audit handling, serves every expired timer",
                         lost_remote[i], lost_remote[i] % SLICES, bound));
        end
      end

      // The timeouts are restored once the remotes have answered, so that no request raised
      // under the short timeout is judged by the long one.
      foreach (busy[i]) begin
        sb.release_remote(busy[i]);
      end
      wait_quiet("request slices", 3000);
      foreach (timeout[k]) begin
        set_audit_timeout(k, timeout[k]);
      end
    endtask
