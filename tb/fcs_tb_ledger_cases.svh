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
