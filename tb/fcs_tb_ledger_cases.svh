    // AUDIT TIMERS SERVED IN TURN
    // A remote that never answers has its timer expire at every period. Three remotes of the same slice and
    // timer group each have their only bundle lost, so only an audit request brings the loss to light.
    task automatic timer_turns();
      int slice = 3;
      int timeout = sb.audit_timeout[slice];
      int period = 16;
      int dead = remote_of(slice, 8);
      int lost_remote[3];
      int audited[3];
      int flow[4];
      longint sent[3];
      longint asked[3];
      longint found[3];
      longint latest = 0;
      int dead_requests;
      int bound;
      for (int i = 0; i < 4; i++) begin
        flow[i] = (40 + i) * FLOWS_PER_PORT + 6;
      end
      for (int i = 0; i < 3; i++) begin
        lost_remote[i] = remote_of(slice, 9 + i);
        remote_policy(lost_remote[i], 1, 8, 12);
      end
      set_audit_timeout(slice, period / 16);
      sb.remotes[dead].withhold = 1'b1;
      set_flow(flow[0], 1'b1, dead, 0, 1);
      for (int i = 0; i < 3; i++) begin
        set_flow(flow[i + 1], 1'b1, lost_remote[i], i + 1, 1);
      end
      sb.push_request(flow[0], 1);
      wait_in_flight(dead, 1, 200);
      cycles(2 * period);
      dead_requests = sb.remotes[dead].audit_requests;
      for (int i = 0; i < 3; i++) begin
        audited[i] = sb.remotes[lost_remote[i]].audited;
        sb.remotes[lost_remote[i]].drop_ahead(1);
        sb.push_request(flow[i + 1], 1);
      end
      for (int i = 0; i < 3; i++) begin
        wait_in_flight(lost_remote[i], 1, 200);
        sent[i] = sb.remotes[lost_remote[i]].timer_event;
        asked[i] = -1;
        found[i] = -1;
        latest = (sent[i] > latest) ? sent[i] : latest;
      end

      // A timer expires one period after its bundle leaves. Served in turn, it waits for at most the other three
      // running timers of the slice, one period each, and TIMER_SLACK covers its own request path and transmit
      // queue. The remote then answers after its audit delay, and its audit is accepted within four cycles.
      bound = 4 * period + TIMER_SLACK + sb.remotes[lost_remote[0]].audit_delay_min + 4;
      while (longint'(cycle) <= latest + bound) begin
        @(posedge clk);
        for (int i = 0; i < 3; i++) begin
          Remote remote = sb.remotes[lost_remote[i]];
          if (asked[i] < 0 && remote.audit_requests != 0) begin
            asked[i] = longint'(cycle);
          end
          if (found[i] < 0 && remote.audited != audited[i]) begin
            found[i] = longint'(cycle);
          end
        end
      end
      for (int i = 0; i < 3; i++) begin
        if (found[i] < 0 || found[i] > sent[i] + bound) begin
          fail($sformatf("remote %0d: lost bundle not found within %0d cycles (audit request %s) while remote %0d of its timer group never answers, AUDIT_TIMEOUT %0d; every expired timer must be served in turn",
                         lost_remote[i], bound, (asked[i] < 0) ? "never sent" : $sformatf("after %0d cycles", asked[i] - sent[i]), dead, period / 16));
        end
      end
      if (sb.remotes[dead].audit_requests == dead_requests) begin
        fail($sformatf("remote %0d: no audit request within %0d cycles, AUDIT_TIMEOUT %0d", dead, bound, period / 16));
      end
      sb.release_remote(dead);
      wait_quiet("timer turns", 2000);
      set_audit_timeout(slice, timeout);
    endtask

    // TIMERS DUE IN EVERY GROUP
    // One remote in each timer group of slice 1 never answers, in one lane of even groups and in
    // another of odd ones. Their timers expire at every period and share the slice's two request
    // credits. The same two lanes of the other groups have never sent a bundle, so an audit request
    // for one of them fails at once. A due flag that does not hold until its remote is served shows
    // reliably only as that remote falling behind the others, so the case runs four times and each due
    // flag of the slice belongs to a silent remote in one of them.
    task automatic timer_groups(input int even_lane, input int odd_lane, input int flow_index);
      int slice = 1;
      int timeout = sb.audit_timeout[slice];
      int groups = REMOTES_PER_SLICE / 4;
      int dead[$];
      int asked[$];
      int least;
      int most;
      set_audit_timeout(slice, 1);
      for (int g = 0; g < groups; g++) begin
        int r = remote_of(slice, 4 * g + ((g % 2 == 0) ? even_lane : odd_lane));
        int f = (24 + g) * FLOWS_PER_PORT + flow_index;
        sb.remotes[r].withhold = 1'b1;
        set_flow(f, 1'b1, r, g % CLASSES, 1);
        sb.push_request(f, 1);
        dead.push_back(r);
      end
      foreach (dead[i]) begin
        wait_in_flight(dead[i], 1, 400);
      end
      foreach (dead[i]) begin
        asked.push_back(sb.remotes[dead[i]].audit_requests);
      end
      cycles(600);
      least = 1 << 30;
      most = 0;
      foreach (dead[i]) begin
        int count = sb.remotes[dead[i]].audit_requests - asked[i];
        least = (count < least) ? count : least;
        most = (count > most) ? count : most;
      end
      $display("timer groups, lanes %0d and %0d: %0d to %0d audit requests for each of %0d silent remotes in 600 cycles", even_lane, odd_lane,
               least, most, groups);
      if (most - least > 2) begin
        fail($sformatf("timers of %0d silent remotes of slice %0d, lanes %0d and %0d, served %0d to %0d times in 600 cycles, AUDIT_TIMEOUT 1; Tsavorite-FCS interface, Audit handling, serves expired timers in turn",
                       groups, slice, even_lane, odd_lane, least, most));
      end
      foreach (dead[i]) begin
        sb.release_remote(dead[i]);
      end
      wait_quiet("timer groups", 2000);
      set_audit_timeout(slice, timeout);
    endtask

    // HELD ENTRIES AROUND A LOSS
    // A read of a remote whose audit covers four bundles, one of them lost. Until the audit shows, all four are
    // in flight and held. Once it shows, at most the reissue is in flight, the lost bundle holds its entry
    // throughout, and the count only falls as the walk releases the others.
    function automatic string held_error(logic [31:0] data, int previous, int covered, inout int lowest);
      int audited = int'(data[15:0]);
      int in_flight = int'(data[18:16]);
      int held = int'(data[31:24]);
      if (held > WINDOW) begin
        return "at most four entries held, one window";
      end
      if (audited == previous) begin
        return (in_flight == WINDOW && held == WINDOW) ? "" : "four bundles in flight and four held before the audit shows";
      end
      if (audited != covered) begin
        return $sformatf("last audited %0d or %0d", previous, covered);
      end
      if (in_flight > 1 || held < 1 || held < in_flight || held > lowest) begin
        return "at most one in flight, the lost bundle's entry held throughout, and the count falling only as the walk releases bundles";
      end
      lowest = held;
      return "";
    endfunction

    // The register bus gives one REMOTE_STATE read in twelve cycles, so each round moves the audit a cycle
    // against the reads, and twelve rounds read every cycle from the audit to the reissue's transmission.
    // Each round adds three bundles to the reissue of the round before.
    task automatic held_count_reads();
      int rounds = 12;
      int slice = 2;
      int timeout = sb.audit_timeout[slice];
      int remote = remote_of(slice, 20);
      int flow[4];
      int reads = 0;
      int wrong = 0;
      AxilJob job;
      AxilJob pending[$];
      for (int i = 0; i < 4; i++) begin
        flow[i] = (44 + i) * FLOWS_PER_PORT + 6;
      end
      set_audit_timeout(slice, 0);
      sb.remotes[remote].withhold = 1'b1;
      for (int i = 0; i < 4; i++) begin
        set_flow(flow[i], 1'b1, remote, i, 1);
      end
      reg_write(slice_register(slice, SLICE_REMOTE_SELECT), 32'(remote / SLICES));
      for (int round = 0; round < rounds; round++) begin
        int previous = sb.remotes[remote].audited;
        int covered;
        int lowest = WINDOW;
        longint reissues = sb.reissues_seen;
        longint start;
        int remaining = -1;                // reads still to issue, once the reissue has left
        RxMessage audit = null;
        logic [31:0] last = '0;
        sb.remotes[remote].drop_ahead(2);
        for (int i = 0; i < ((round == 0) ? WINDOW : WINDOW - 1); i++) begin
          sb.push_request(flow[(round + i) % 4], 1);
        end
        wait_in_flight(remote, WINDOW, 400);
        covered = sb.remotes[remote].received_sequence;
        axil.master_edge();
        start = longint'(cycle);
        while (remaining != 0 || pending.size() != 0) begin
          while (pending.size() < 2 && remaining != 0) begin
            job = new;
            job.address = slice_register(slice, SLICE_REMOTE_STATE);
            axil.read_jobs.push_back(job);
            pending.push_back(job);
            remaining = (remaining > 0) ? remaining - 1 : remaining;
          end
          @(posedge clk);
          if (longint'(cycle) == start + 16 + round) begin
            audit = sb.send_device_audit(sb.remotes[remote]);
          end
          while (pending.size() != 0 && pending[0].done) begin
            string error = held_error(pending[0].data, previous, covered, lowest);
            reads++;
            last = pending[0].data;
            if (error != "") begin
              wrong++;
              if (wrong <= 4) begin
                fail($sformatf("remote %0d: REMOTE_STATE 0x%08h (last audited %0d, %0d in flight, %0d held) read at cycle %0d, audit of four bundles with one lost accepted at %0d; expected %s",
                               remote, pending[0].data, pending[0].data[15:0], pending[0].data[18:16], pending[0].data[31:24],
                               pending[0].accepted, (audit == null) ? -1 : audit.accepted, error));
              end
            end
            void'(pending.pop_front());
          end
          if (remaining < 0 && sb.reissues_seen != reissues) begin
            remaining = 1;
          end
          if (remaining < 0 && longint'(cycle) > start + 400) begin
            fail($sformatf("remote %0d: lost bundle not reissued 400 cycles into round %0d", remote, round));
            remaining = 0;
          end
        end
        if (last !== {8'd1, 5'd0, 3'd1, 16'(covered)}) begin
          fail($sformatf("remote %0d: REMOTE_STATE 0x%08h once its reissue has left, expected last audited %0d, one bundle in flight and one held",
                         remote, last, covered));
        end
      end
      if (wrong != 0) begin
        fail($sformatf("remote %0d: %0d of %0d REMOTE_STATE reads over %0d audits with a loss miscount the entries held", remote, wrong, reads,
                       rounds));
      end
      sb.release_remote(remote);
      wait_quiet("held entries", 2000);
      check_remote_state(remote, 0);
      set_audit_timeout(slice, timeout);
    endtask

    // LEDGER READ UNDER A RUN OF AUDITS
    // The twelve remotes of slice 2 whose local numbers are multiples of four keep their words in one ledger
    // bank. Each fills its window with one-record bundles, one round of requests a bundle, and then their
    // four-bundle audits arrive back to back while LEDGER_SELECT names one of those words.
    task automatic ledger_read_under_audits();
      int slice = 2;
      int timeout = sb.audit_timeout[slice];
      int traffic_class = 6;
      int bound = 9;
      int remote[12];
      int flow[12];
      RxMessage first;
      longint written;
      longint accepted = 0;
      logic [31:0] data = '0;
      logic [1:0] response;
      bit ok;
      int polls_in_run = 0;
      longint late = -1;                   // response to the first poll judged and found incomplete
      longint complete = -1;
      for (int i = 0; i < 12; i++) begin
        remote[i] = remote_of(slice, 4 * i);
        flow[i] = (5 * i) * FLOWS_PER_PORT + 13;
        sb.remotes[remote[i]].withhold = 1'b1;
        set_flow(flow[i], 1'b1, remote[i], traffic_class, 1);
        sb.flows[flow[i]].emptied = 1'b1;
      end
      set_audit_timeout(slice, 0);
      set_bundle_age(1);
      for (int round = 0; round < WINDOW; round++) begin
        for (int i = 0; i < 12; i++) begin
          sb.push_request(flow[i], 1);
        end
        for (int i = 0; i < 12; i++) begin
          wait_in_flight(remote[i], round + 1, 200);
        end
      end
      cycles(20);
      first = sb.send_device_audit(sb.remotes[remote[0]]);
      for (int i = 1; i < 12; i++) begin
        void'(sb.send_device_audit(sb.remotes[remote[i]]));
      end
      reg_write(slice_register(slice, SLICE_LEDGER_SELECT), {21'd0, 3'(traffic_class), 2'd0, 6'(remote[11] / SLICES)});
      written = longint'(cycle);

      // The write reaches the slice before its response returns. The read then waits at most four cycles for
      // the audit lane, takes the fifth and passes the four pipeline stages, so a poll accepted 9 cycles after
      // the response finds it complete. The run of 48 bundles holds the bank for 48 cycles after the first
      // audit is accepted, since the audit lane takes one bundle a cycle.
      for (int poll = 0; poll < 6 && complete < 0; poll++) begin
        axil_read(slice_register(slice, SLICE_LEDGER_OUTSTANDING), 20, data, response, ok, accepted);
        if (accepted >= written + bound) begin
          if (accepted <= first.accepted + 12 * WINDOW) begin
            polls_in_run++;
          end
          if (data[31]) begin
            complete = accepted - written;
          end else if (late < 0) begin
            late = accepted - written;
          end
        end
      end
      if (late >= 0) begin
        fail($sformatf("LEDGER_SELECT read of remote %0d class %0d not complete at a poll %0d cycles after the write's response (bound %0d) while the audit lane holds its bank, %s; the read must take a cycle after four in a row",
                       remote[11], traffic_class, late, bound, (complete < 0) ? "nor at any later poll" : $sformatf("first complete at %0d cycles", complete)));
      end
      if (polls_in_run == 0) begin
        fail("ledger read case: no poll fell within the run of audits, so the bank was not shown busy");
      end
      for (int i = 0; i < 12; i++) begin
        sb.release_remote(remote[i]);
      end
      wait_quiet("ledger read under audits", 2000);
      check_ledger(remote[11], traffic_class);
      set_bundle_age(32);
      set_audit_timeout(slice, timeout);
    endtask

    // LEDGER READ OF FLAGGED BUNDLES
    // The remotes of slice 1 whose local numbers are 2 modulo 4 keep their words in ledger bank 2. Each
    // has a one-credit flow of its own and answers every bundle at once, so the slice reconciles about a
    // bundle a cycle on that bank and the drain lane cannot write there. One of them stops and then closes
    // one to four one-record bundles in another class, unanswered, and LEDGER_SELECT names that word while
    // their flags are still set. The reply must already count them.
    task automatic ledger_read_flagged();
      int slice = 1;
      int timeout = sb.audit_timeout[slice];
      int ready = mac_tx.ready_percent;
      int run_class = 2;
      int read_class = 7;
      int credits = 38;
      int remote[12];
      int flow[12];
      int word_remote;
      int word_flow[WINDOW];
      int pair;
      int polls;
      int idle;
      int count;
      int order[WINDOW];
      logic [31:0] outstanding;
      logic [31:0] granted;
      for (int i = 0; i < 12; i++) begin
        remote[i] = remote_of(slice, 4 * i + 2);
        flow[i] = (5 * i + 2) * FLOWS_PER_PORT + 14;
        remote_policy(remote[i], 1, 1, 3);
        set_flow(flow[i], 1'b1, remote[i], run_class, 1);
        sb.flows[flow[i]].emptied = 1'b1;
      end
      word_remote = remote[7];
      pair = word_remote * CLASSES + read_class;

      // word flows, one a pass
      // Each pass's credits are requested before the run and its port is held not ready until the pass,
      // because the run's audits take every beat on mac_rx and a request sent during it waits for the end.
      for (int count = 1; count <= WINDOW; count++) begin
        word_flow[count - 1] = (59 + count) * FLOWS_PER_PORT + 14;
        port_ready(59 + count, 1'b0);
        set_flow(word_flow[count - 1], 1'b1, word_remote, read_class, 255);
        sb.flows[word_flow[count - 1]].emptied = 1'b1;
      end
      set_audit_timeout(slice, 0);
      set_bundle_age(1);
      mac_tx.ready_percent = 100;
      for (int i = 0; i < 12; i++) begin
        sb.push_request(flow[i], credits);
      end
      for (int count = 1; count <= WINDOW; count++) begin
        sb.push_request(word_flow[count - 1], count);
      end
      wait_requests_taken();

      // word remote stops
      // Its flow keeps a backlog once it is off, so the flow is read back at the end rather than taken as emptied.
      set_flow(flow[7], 1'b0, word_remote, run_class, 1);
      sb.flows[flow[7]].emptied = 1'b0;
      cycles(20);
      wait_answered(word_remote, 200);

      // pass order
      // The one-bundle pass is placed so that its bundle takes entry 0 of the window. Its read then passes three
      // entries that do not count after one that does, which an odd running sum must survive.
      case (wrap16(sb.remotes[word_remote].last_sent + 1) % WINDOW)
        0: order = '{1, 2, 3, 4};
        1: order = '{3, 1, 2, 4};
        2: order = '{2, 1, 3, 4};
        default: order = '{2, 3, 1, 4};
      endcase

      // one pass a count
      for (int pass = 0; pass < WINDOW; pass++) begin
        count = order[pass];
        sb.remotes[word_remote].withhold = 1'b1;
        port_ready(59 + count, 1'b1);
        wait_in_flight(word_remote, count, 400);
        if (count == 1 && sb.remotes[word_remote].last_sent % WINDOW != 0) begin
          fail($sformatf("flagged read: the one-bundle pass took sequence %0d, not entry 0 of the window", sb.remotes[word_remote].last_sent));
        end
        cycles(2);
        reg_write(slice_register(slice, SLICE_LEDGER_SELECT), {21'd0, 3'(read_class), 2'd0, 6'(word_remote / SLICES)});
        polls = 0;
        do begin
          reg_read(slice_register(slice, SLICE_LEDGER_OUTSTANDING), outstanding);
          polls++;
        end while (!outstanding[31] && polls < 8);
        if (!outstanding[31]) begin
          fail($sformatf("ledger read of remote %0d class %0d never completes while the audit lane holds its bank", word_remote, read_class));
        end
        reg_read(slice_register(slice, SLICE_LEDGER_GRANTED), granted);
        $display("flagged read: %0d bundles of remote %0d class %0d unanswered, outstanding 0x%08h granted %0d, expected %0d and %0d", count,
                 word_remote, read_class, outstanding, granted[23:0], sb.outstanding[pair], sb.granted[pair]);
        if (outstanding[16:0] !== 17'(sb.outstanding[pair]) || granted[23:0] !== 24'(sb.granted[pair])) begin
          fail($sformatf("LEDGER_SELECT read of remote %0d class %0d with %0d closed bundles flagged while the audit lane holds bank %0d: outstanding 0x%08h granted %0d, expected %0d and %0d; the reply must add the flagged counts",
                         word_remote, read_class, count, (word_remote / SLICES) % 4, outstanding, granted[23:0], sb.outstanding[pair],
                         sb.granted[pair]));
        end
        idle = 0;
        for (int i = 0; i < 12; i++) begin
          idle += (i != 7 && backlog_estimate(flow[i]) == 0);
        end
        if (idle != 0) begin
          fail($sformatf("flagged read: %0d flows of the run emptied before the read of %0d bundles, so bank %0d was not shown busy", idle, count,
                         (word_remote / SLICES) % 4));
        end
        sb.release_remote(word_remote);
        wait_answered(word_remote, 200);
      end

      wait_quiet("flagged read", 3000);
      check_ledger(word_remote, read_class);
      mac_tx.ready_percent = ready;
      set_bundle_age(32);
      set_audit_timeout(slice, timeout);
    endtask

    // LEDGER READ DURING AN AUDIT WALK
    // Eleven remotes of slice 3 in ledger bank 3 keep that bank busy, as in the flagged read case. A twelfth
    // closes four one-record bundles in another class, which stay flagged, and one audit covers all four. The
    // audit lane clears their flags in the walk's first cycle and issues the last three bundles one a cycle after
    // it, so a read taken in between must count the bundles that the walk has still to issue. Such a read shows
    // outstanding 1 or 2, and at least one of the eight rounds must take one.
    task automatic ledger_read_in_walk();
      int slice = 3;
      int timeout = sb.audit_timeout[slice];
      int ready = mac_tx.ready_percent;
      int run_class = 4;
      int read_class = 1;
      int credits = 72;                    // the run outlasts the eight rounds
      int rounds = 8;
      int write_lag = 0;                   // AXI4-Lite cycles
      int audit_lag = 4;                   // clk cycles
      int word_remote = remote_of(slice, 31);
      int pair = word_remote * CLASSES + read_class;
      int remote[11];
      int flow[11];
      int word_flow[8];
      int in_walk = 0;
      for (int i = 0; i < 11; i++) begin
        remote[i] = remote_of(slice, 4 * (i + (i >= 7)) + 3);
        flow[i] = (5 * i + 3) * FLOWS_PER_PORT + 15;
        remote_policy(remote[i], 1, 1, 3);
        set_flow(flow[i], 1'b1, remote[i], run_class, 1);
        sb.flows[flow[i]].emptied = 1'b1;
      end

      // word flows, one a round
      for (int round = 0; round < rounds; round++) begin
        word_flow[round] = (56 + round) * FLOWS_PER_PORT + 15;
        port_ready(56 + round, 1'b0);
        set_flow(word_flow[round], 1'b1, word_remote, read_class, 255);
        sb.flows[word_flow[round]].emptied = 1'b1;
      end
      set_audit_timeout(slice, 0);
      set_bundle_age(1);
      mac_tx.ready_percent = 100;
      sb.remotes[word_remote].withhold = 1'b1;
      for (int i = 0; i < 11; i++) begin
        sb.push_request(flow[i], credits);
      end
      for (int round = 0; round < rounds; round++) begin
        sb.push_request(word_flow[round], WINDOW);
      end
      wait_requests_taken();
      port_ready(56, 1'b1);

      // one audit a round
      // The walk starts when the slice's audit queue reaches the audit, behind a varying number of the run's
      // audits. Each round therefore moves the write by what the round before found: an AXI4-Lite cycle later
      // after a read ahead of the walk, and earlier after one behind it. Once the write starts on the first
      // edge, the audit is sent two cycles later instead.
      for (int round = 0; round < rounds; round++) begin
        AxilJob select = new;
        RxMessage audit;
        int polls = 0;
        int low;
        int total;
        int idle = 0;
        logic [31:0] outstanding;
        logic [31:0] granted;
        wait_in_flight(word_remote, WINDOW, 400);
        select.write = 1'b1;
        select.address = slice_register(slice, SLICE_LEDGER_SELECT);
        select.data = {21'd0, 3'(read_class), 2'd0, 6'(word_remote / SLICES)};
        axil.master_edge();
        for (int step = 0; step <= 2 * write_lag || step <= audit_lag; step++) begin
          if (step == 2 * write_lag) begin
            axil.write_jobs.push_back(select);
          end
          if (step == audit_lag) begin
            audit = sb.send_device_audit(sb.remotes[word_remote]);
          end
          @(posedge clk);
        end
        while (!select.done) begin
          @(posedge clk);
        end
        do begin
          reg_read(slice_register(slice, SLICE_LEDGER_OUTSTANDING), outstanding);
          polls++;
        end while (!outstanding[31] && polls < 8);

        // The audit is judged by now, so the model holds the word as the walk leaves it.
        low = sb.outstanding[pair];
        total = sb.granted[pair];
        if (round + 1 < rounds) begin
          port_ready(57 + round, 1'b1);
        end
        reg_read(slice_register(slice, SLICE_LEDGER_GRANTED), granted);
        $display("walk read: round %0d, audit %0d cycles from the write, outstanding 0x%08h granted %0d, expected %0d to %0d and %0d", round,
                 audit_lag - 2 * write_lag, outstanding, granted[23:0], low, low + WINDOW, total);
        if (!outstanding[31] || outstanding[16:0] < 17'(low) || outstanding[16:0] > 17'(low + WINDOW) || granted[23:0] !== 24'(total)) begin
          fail($sformatf("LEDGER_SELECT read of remote %0d class %0d around the walk of one audit over %0d flagged bundles: outstanding 0x%08h granted %0d, expected outstanding %0d to %0d, granted %0d, read complete",
                         word_remote, read_class, WINDOW, outstanding, granted[23:0], low, low + WINDOW, total));
        end
        if (outstanding[16:0] == 17'(low)) begin
          if (write_lag > 0) begin
            write_lag--;
          end else begin
            audit_lag += 2;
          end
        end else if (outstanding[16:0] >= 17'(low + WINDOW - 1)) begin
          write_lag++;
        end else begin
          in_walk++;
        end
        for (int i = 0; i < 11; i++) begin
          idle += (backlog_estimate(flow[i]) == 0);
        end
        if (idle != 0) begin
          fail($sformatf("walk read: %0d flows of the run emptied by round %0d, so bank 3 was not shown busy", idle, round));
        end
      end
      if (in_walk == 0) begin
        fail($sformatf("walk read: none of %0d ledger reads of remote %0d class %0d was taken while its audit was walked", rounds, word_remote,
                       read_class));
      end

      sb.release_remote(word_remote);
      wait_quiet("walk read", 3000);
      check_ledger(word_remote, read_class);
      mac_tx.ready_percent = ready;
      set_bundle_age(32);
      set_audit_timeout(slice, timeout);
    endtask

    task automatic wait_answered(input int remote, input int limit);
      int waited = 0;
      while (sb.remotes[remote].in_flight.size() != 0 && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (sb.remotes[remote].in_flight.size() != 0) begin
        fail($sformatf("remote %0d: %0d bundles still in flight %0d cycles after its audits were due", remote, sb.remotes[remote].in_flight.size(),
                       limit));
      end
    endtask

    // TIMERS KEPT WHILE OFF
    // Four remotes that never answer, one in each lane of a timer group, send a bundle each while AUDIT_TIMEOUT
    // is 0, which clears their timers, and the timers then keep that count for many periods. Once the timeout is
    // set, each first audit request must wait for the whole timeout again, less a period for the write's way to
    // the slice.
    task automatic timers_kept_while_off();
      int slice = 1;
      int timeout = sb.audit_timeout[slice];
      int units = 6;
      int remote[4];
      int flow[4];
      longint enabled;
      longint asked[4];
      int requests_before[4];
      bit waiting;
      set_audit_timeout(slice, 0);
      for (int lane = 0; lane < 4; lane++) begin
        remote[lane] = remote_of(slice, 16 + lane);
        flow[lane] = (50 + lane) * FLOWS_PER_PORT + 7;
        asked[lane] = -1;
        requests_before[lane] = sb.remotes[remote[lane]].audit_requests;
        sb.remotes[remote[lane]].withhold = 1'b1;
        set_flow(flow[lane], 1'b1, remote[lane], 2, 1);
        sb.push_request(flow[lane], 1);
      end
      for (int lane = 0; lane < 4; lane++) begin
        wait_in_flight(remote[lane], 1, 200);
      end
      cycles(16 * 2 * units);
      set_audit_timeout(slice, units);
      enabled = longint'(cycle);
      do begin
        @(posedge clk);
        waiting = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          if (asked[lane] < 0 && sb.remotes[remote[lane]].audit_requests != requests_before[lane]) begin
            asked[lane] = longint'(cycle);
          end
          waiting |= asked[lane] < 0;
        end
      end while (waiting && longint'(cycle) <= enabled + 16 * units + TIMER_SLACK);
      for (int lane = 0; lane < 4; lane++) begin
        if (asked[lane] < 0) begin
          fail($sformatf("remote %0d: no audit request within %0d cycles of AUDIT_TIMEOUT set to %0d", remote[lane], 16 * units + TIMER_SLACK,
                         units));
        end else if (asked[lane] < enabled + 16 * (units - 2)) begin
          fail($sformatf("remote %0d: audit request %0d cycles after AUDIT_TIMEOUT went from 0 to %0d, its bundle sent %0d cycles before that; a timer that is off must keep its count",
                         remote[lane], asked[lane] - enabled, units, enabled - sb.remotes[remote[lane]].timer_event));
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        sb.release_remote(remote[lane]);
      end
      wait_quiet("timers kept while off", 2000);
      set_audit_timeout(slice, timeout);
    endtask

    // RECONCILES WHILE FLAGGED ON BANK 1
    // Eleven remotes of slice 2 whose words are in ledger bank 1 fill their windows and are then audited back to
    // back, while a twelfth remote of that bank closes one bundle in each of four classes. The drain lane cannot
    // take their increments, so the twelfth remote's own audits, queued behind the run, cancel them on all four
    // window entries. A cancel that leaves its flag set adds the count twice, and a flag cleared by another
    // remote's audit loses its count.
    task automatic flagged_reconciles();
      int slice = 2;
      int age = sb.bundle_age;
      int first_class = 4;
      int word_remote = remote_of(slice, 41);
      int run_remote[11];
      int run_flow[11];
      for (int i = 0; i < 11; i++) begin
        run_remote[i] = remote_of(slice, 4 * (i + (i >= 10)) + 1);
        run_flow[i] = (20 + i) * FLOWS_PER_PORT + 10;
        sb.remotes[run_remote[i]].withhold = 1'b1;
        set_flow(run_flow[i], 1'b1, run_remote[i], i % CLASSES, 1);
      end
      set_bundle_age(1);
      for (int round = 0; round < WINDOW; round++) begin
        for (int i = 0; i < 11; i++) begin
          sb.push_request(run_flow[i], 1);
        end
        wait_requests_taken();
        cycles(40);
      end
      for (int i = 0; i < 11; i++) begin
        wait_in_flight(run_remote[i], WINDOW, 1000);
      end
      remote_policy(word_remote, 1, 2, 2);
      for (int p = 40; p < 44; p++) begin
        set_flow(p * FLOWS_PER_PORT + 10, 1'b1, word_remote, first_class + p - 40, 1);
      end
      cycles(20);
      for (int i = 0; i < 11; i++) begin
        void'(sb.send_device_audit(sb.remotes[run_remote[i]]));
      end
      for (int p = 40; p < 44; p++) begin
        sb.push_request(p * FLOWS_PER_PORT + 10, 3);
      end
      for (int i = 0; i < 11; i++) begin
        sb.release_remote(run_remote[i]);
      end
      wait_quiet("reconciles while flagged", 3000);
      for (int c = 0; c < WINDOW; c++) begin
        check_ledger(word_remote, first_class + c);
      end
      set_bundle_age(age);
    endtask

    // MISCORRECTED LEDGER WORD
    // Three inverted check bits look to the decoder like a single error in a data bit, which it then flips at
    // every read, register reads included, until an update writes the word back with fresh check bits. The
    // bench takes the word as its first register read shows it, so a lane that decodes the word otherwise than
    // the register read is seen at the end. Masks 0x70 and 0x2C stand for data bits 41 and 37 (reclaimed bit 1
    // and granted bit 21), which no count in a run can reach.
    task automatic miscorrected_word();
      int slice = 2;
      int remote = remote_of(slice, 30);
      int traffic_class = 3;
      int pair = remote * CLASSES + traffic_class;
      int f = 60 * FLOWS_PER_PORT + 2;
      int masks[2] = '{32'h70, 32'h2C};
      int age = sb.bundle_age;
      logic [31:0] outstanding;
      logic [31:0] granted;
      logic [31:0] reclaimed;
      logic [56:0] expected;
      logic [56:0] shown;
      remote_policy(remote, 1, 12, 20);
      set_flow(f, 1'b1, remote, traffic_class, 8);
      foreach (masks[i]) begin
        reg_write(slice_register(slice, SLICE_ECC_INVERT), 32'(masks[i]));
        sb.remotes[remote].withhold = 1'b1;
        sb.push_request(f, 3);
        wait_in_flight(remote, 1, 400);
        cycles(20);
        reg_write(slice_register(slice, SLICE_ECC_INVERT), 0);
        read_ledger(remote, traffic_class, outstanding, granted, reclaimed);
        expected = {16'(sb.reclaimed[pair]), 24'(sb.granted[pair]), 17'(sb.outstanding[pair])};
        shown = {reclaimed[15:0], granted[23:0], outstanding[16:0]};
        $display("miscorrected word: ECC_INVERT 0x%02h, remote %0d class %0d reads 0x%015h against 0x%015h", masks[i], remote, traffic_class,
                 shown, expected);
        // only check bits were inverted, so the decoder can change one data bit at most
        if ($countones(shown ^ expected) > 1) begin
          fail($sformatf("ECC_INVERT 0x%02h: remote %0d class %0d reads outstanding 0x%08h granted %0d reclaimed %0d, more than one bit from outstanding %0d granted %0d reclaimed %0d",
                         masks[i], remote, traffic_class, outstanding, granted[23:0], reclaimed[15:0], sb.outstanding[pair], sb.granted[pair],
                         sb.reclaimed[pair]));
        end
        sb.outstanding[pair] = int'(outstanding[15:0]);
        sb.granted[pair] = int'(granted[23:0]);
        sb.reclaimed[pair] = int'(reclaimed[15:0]);
        sb.expect_event(EV_ECC_CORRECTED);
        sb.release_remote(remote);
        wait_quiet("miscorrected word", 2000);
        check_ledger(remote, traffic_class);
      end

      // Three bundles are in flight when a fourth closes and the audit of the three arrives, a cycle later in
      // each round. In one round (offset 16 now) the audit lane reads the word at the edge at which the drain
      // lane writes the fourth bundle's increment, and must take the word from that write. The rounds on
      // either side leave room for the design's latencies to move.
      set_bundle_age(1);
      for (int offset = 13; offset < 20; offset++) begin
        RxMessage audit;
        sb.remotes[remote].withhold = 1'b1;
        for (int b = 1; b < WINDOW; b++) begin
          sb.push_request(f, 1);
          wait_in_flight(remote, b, 400);
          cycles(4);
        end
        cycles(20);
        audit = sb.send_device_audit(sb.remotes[remote], longint'(cycle) + offset);
        sb.push_request(f, 1);
        while (audit.accepted < 0) begin
          @(posedge clk);
        end
        sb.release_remote(remote);
        wait_quiet("miscorrected word", 2000);
      end
      check_ledger(remote, traffic_class);
      set_bundle_age(age);
    endtask

    // AUDIT TIMER AGAINST A RESTART
    // A withheld remote's timer falls due again and again while its second bundle leaves, or while an audit of
    // its first bundle arrives, a cycle later in each round. Every round starts at the same phase of the timer's
    // 16-cycle step, so the rounds move the restart across a whole step around the service of a due timer. A
    // request served in the cycle in which the restart registers would name the new state less than a timeout
    // after the restart.
    task automatic timer_races();
      int slice = 2;
      int remote = remote_of(slice, 33);
      int f = 44 * FLOWS_PER_PORT + 11;
      int timeout = sb.audit_timeout[slice];
      int age = sb.bundle_age;
      int ready = mac_tx.ready_percent;
      longint anchor;
      set_audit_timeout(slice, 1);
      set_bundle_age(1);
      mac_tx.ready_percent = 100;
      remote_policy(remote, 1, 12, 20);
      set_flow(f, 1'b1, remote, 5, 8);
      anchor = longint'(cycle);

      // second bundle
      for (int gap = 14; gap < 36; gap++) begin
        align_step(anchor);
        sb.remotes[remote].withhold = 1'b1;
        sb.push_request(f, 1);
        sb.push_request(f, 1, longint'(cycle) + gap);
        wait_in_flight(remote, 2, 400);
        cycles(40);
        sb.release_remote(remote);
        wait_quiet("timer against a transmit", 2000);
      end

      // audit of the first of two bundles
      for (int delay = 12; delay < 34; delay++) begin
        Remote withheld = sb.remotes[remote];
        align_step(anchor);
        withheld.withhold = 1'b1;
        sb.push_request(f, 1);
        sb.push_request(f, 1, longint'(cycle) + 20);
        wait_in_flight(remote, 2, 400);
        void'(sb.push_audit(remote, withheld.audited + 1, 1, withheld.audit_total + withheld.in_flight[0].count, longint'(cycle) + delay));
        cycles(delay + 40);
        sb.release_remote(remote);
        wait_quiet("timer against an audit", 2000);
      end
      mac_tx.ready_percent = ready;
      set_bundle_age(age);
      set_audit_timeout(slice, timeout);
    endtask

    task automatic align_step(input longint anchor);
      while ((longint'(cycle) - anchor) % 16 != 0) begin
        @(posedge clk);
      end
    endtask
