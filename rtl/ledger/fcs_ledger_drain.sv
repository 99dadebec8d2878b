// Drain lane: writes waiting increments into banks that the audit lane leaves free, and serves register reads of the ledger.
module fcs_ledger_drain
  import fcs_pkg::*;
(
  input  logic                                                      clk,
  input  logic                                                      rst_n,
  input  logic                                                      init_done,

  // WAITING INCREMENTS
  input  logic [REMOTES_PER_SLICE-1:0][WINDOW-1:0][CLASS_BITS-1:0]  entry_class,
  input  logic [REMOTES_PER_SLICE-1:0][WINDOW-1:0][COUNT_BITS-1:0]  entry_count,
  input  logic [REMOTES_PER_SLICE-1:0][WINDOW-1:0]                  pending,
  output logic                                                      drain_clear,
  output logic [LOCAL_BITS-1:0]                                     drain_local,
  output logic [1:0]                                                drain_index,

  // AUDIT LANE
  input  logic                                                      lookup_reserve,
  input  logic [1:0]                                                lookup_bank,
  input  logic                                                      engine_reserve,
  input  logic [1:0]                                                engine_bank,
  input  logic                                                      kill_valid,
  input  logic [LOCAL_BITS-1:0]                                     kill_local,
  output logic                                                      audit_pause,
  input  logic                                                      walk_valid,
  input  logic [LOCAL_BITS-1:0]                                     walk_local,
  input  logic [WINDOW-1:0]                                         walk_drop,
  input  logic [WINDOW-1:0]                                         walk_waiting,
  input  logic [WINDOW-1:0][CLASS_BITS-1:0]                         walk_class,
  input  logic [WINDOW-1:0][COUNT_BITS-1:0]                         walk_count,

  // REGISTER READ
  input  logic                                                      read_request,
  input  logic [LOCAL_BITS+CLASS_BITS-1:0]                          read_address,
  output logic                                                      read_taken,
  output logic [COUNT_BITS+2:0]                                     read_flagged,

  // ERROR EVENTS WAITING
  input  logic                                                      ecc_busy,

  // DRAIN LANE
  output logic                                                      issue_valid,
  output logic [LOCAL_BITS+CLASS_BITS-1:0]                          issue_address,
  output logic                                                      issue_increment,
  output logic [COUNT_BITS-1:0]                                     issue_count
);

  localparam int BANKS = 4;
  localparam int GROUPS = REMOTES_PER_SLICE / BANKS;
  localparam int GROUP_BITS = LOCAL_BITS - 2;

  function automatic logic [2:0] first_of_four(input logic [3:0] request);
    logic [2:0] result;
    casez (request)
      4'b???1: result = 3'b100;
      4'b??10: result = 3'b101;
      4'b?100: result = 3'b110;
      4'b1000: result = 3'b111;
      default: result = 3'b000;
    endcase
    return result;
  endfunction

  // RESERVED BANKS
  // The audit lane holds the bank of the audit at the queue head and of the audit in the engine, so
  // the drain lane never takes an increment that an audit has already read as waiting.
  logic [BANKS-1:0] reserved;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      reserved[bank] = (lookup_reserve && lookup_bank == 2'(bank)) || (engine_reserve && engine_bank == 2'(bank));
    end
  end

  // READ AGAINST THE AUDIT LANE
  // A register read that has found its bank reserved for four cycles in a row pauses the audit lane
  // for the next cycle and takes that cycle's read.
  logic       read_blocked;
  logic [1:0] blocked_cycles;

  assign read_blocked = init_done && read_request && reserved[read_address[4:3]] && !audit_pause;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_cycles <= '0;
      audit_pause <= 1'b0;
    end else begin
      blocked_cycles <= read_blocked ? blocked_cycles + 1'b1 : '0;
      audit_pause <= read_blocked && blocked_cycles == 2'd3;
    end
  end

  // FLAGGED COUNTS OF THE WORD READ
  // The reply adds the increments that have not reached the word when the read is issued. A drained
  // increment is already in flight while its flag clears a cycle later, and the remote of an audit walk
  // takes its counts from the walk. The read's bank lends its candidate selection to the read's remote
  // in the read's cycle, when that bank drains nothing. The entries are captured then and summed in the
  // next cycle, which is still two cycles ahead of the reply.
  logic [LOCAL_BITS-1:0]              read_local;
  logic [CLASS_BITS-1:0]              read_class;
  logic                               read_walked;
  logic [WINDOW-1:0]                  entry_counted;
  logic [WINDOW-1:0]                  walk_counted;
  logic                               sum_load;
  logic [WINDOW-1:0]                  captured_entry;
  logic [WINDOW-1:0]                  captured_walk;
  logic [WINDOW-1:0][CLASS_BITS-1:0]  captured_class;
  logic [WINDOW-1:0][COUNT_BITS-1:0]  captured_count;
  logic [WINDOW-1:0][COUNT_BITS-1:0]  captured_walk_count;
  logic [COUNT_BITS+2:0]              flagged_sum;
  logic [BANKS-1:0][WINDOW-1:0][CLASS_BITS-1:0]  bank_class;
  logic [BANKS-1:0][WINDOW-1:0][COUNT_BITS-1:0]  bank_count;

  assign read_local = read_address[LOCAL_BITS+CLASS_BITS-1:CLASS_BITS];
  assign read_class = read_address[CLASS_BITS-1:0];
  assign read_walked = walk_valid && walk_local == read_local;

  always_comb begin
    for (int index = 0; index < WINDOW; index++) begin
      entry_counted[index] = pending[read_local][index]
        && !(drain_clear && drain_local == read_local && drain_index == 2'(index))
        && !(read_walked && walk_drop[index]);
      walk_counted[index] = read_walked && walk_waiting[index] && walk_class[index] == read_class;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_load <= 1'b0;
    end else begin
      sum_load <= read_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      captured_entry <= entry_counted;
      captured_walk <= walk_counted;
      captured_class <= bank_class[read_local[1:0]];
      captured_count <= bank_count[read_local[1:0]];
      captured_walk_count <= walk_count;
    end
  end

  always_comb begin
    flagged_sum = '0;
    for (int index = 0; index < WINDOW; index++) begin
      if (captured_entry[index] && captured_class[index] == read_class) begin
        flagged_sum = flagged_sum + (COUNT_BITS + 3)'(captured_count[index]);
      end
      if (captured_walk[index]) begin
        flagged_sum = flagged_sum + (COUNT_BITS + 3)'(captured_walk_count[index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_load) begin
      read_flagged <= flagged_sum;
    end
  end

  // CANDIDATES
  // Each bank keeps one candidate picked last cycle. A candidate of the remote whose audit is judged
  // this cycle is dropped, because the audit clears that remote's increments as it reconciles them.
  logic [BANKS-1:0]                   candidate_valid;
  logic [BANKS-1:0][GROUP_BITS-1:0]   candidate_group;
  logic [BANKS-1:0][1:0]              candidate_index;
  logic [BANKS-1:0][CLASS_BITS-1:0]   candidate_class;
  logic [BANKS-1:0][COUNT_BITS-1:0]   candidate_count;
  logic [BANKS-1:0]                   killed;
  logic [BANKS-1:0]                   eligible;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_candidate
    logic [LOCAL_BITS-1:0]              candidate_local;
    logic [GROUP_BITS-1:0]              selected_group;
    logic [LOCAL_BITS-1:0]              selected_local;
    logic [WINDOW-1:0][CLASS_BITS-1:0]  remote_class;
    logic [WINDOW-1:0][COUNT_BITS-1:0]  remote_count;

    assign candidate_local = {candidate_group[bank], 2'(bank)};
    assign selected_group = (read_taken && read_local[1:0] == 2'(bank)) ? read_local[LOCAL_BITS-1:2] : candidate_group[bank];
    assign selected_local = {selected_group, 2'(bank)};
    assign remote_class = entry_class[selected_local];
    assign remote_count = entry_count[selected_local];
    assign bank_class[bank] = remote_class;
    assign bank_count[bank] = remote_count;
    assign candidate_class[bank] = remote_class[candidate_index[bank]];
    assign candidate_count[bank] = remote_count[candidate_index[bank]];
    assign killed[bank] = kill_valid && kill_local == candidate_local;
    assign eligible[bank] = candidate_valid[bank] && !killed[bank] && !reserved[bank];
  end

  // SLOT CHOICE
  // A register read goes first, and increments wait while error events are being counted.
  logic [BANKS-1:0] after_last;
  logic [2:0]       first_after;
  logic [2:0]       first_any;
  logic [1:0]       chosen;
  logic             drain_go;
  logic [BANKS-1:0] committed;

  assign read_taken = init_done && read_request && (audit_pause || !reserved[read_address[4:3]]);

  // round robin from the last bank drained
  assign first_after = first_of_four(eligible & after_last);
  assign first_any = first_of_four(eligible);
  assign chosen = first_after[2] ? first_after[1:0] : first_any[1:0];
  assign drain_go = init_done && !read_taken && !ecc_busy && first_any[2];

  always_comb begin
    committed = '0;
    committed[chosen] = drain_go;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (drain_go) begin
      after_last <= BANKS'(4'b1110 << chosen);
    end
  end

  assign issue_valid = read_taken || drain_go;
  assign issue_address = read_taken ? read_address : {candidate_group[chosen], chosen, candidate_class[chosen]};
  assign issue_increment = !read_taken;
  assign issue_count = candidate_count[chosen];

  // FLAG CLEAR
  // The drained increment's flag clears a cycle after the read, while its write is still ahead, so the
  // picker and the audit lookup treat that entry as drained in the meantime.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_clear <= 1'b0;
    end else begin
      drain_clear <= drain_go;
    end
  end

  always_ff @(posedge clk) begin
    drain_local <= {candidate_group[chosen], chosen};
    drain_index <= candidate_index[chosen];
  end

  // PICKER
  // The next candidate of each bank leaves out the current one, so a candidate drained now is never picked twice.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [63:0]            request;
    logic [15:0]            quad_any;
    logic [15:0][1:0]       quad_first;
    logic [3:0]             sixteen_any;
    logic [3:0][1:0]        sixteen_first;
    logic [2:0]             top;
    logic [5:0]             position;
    logic                   replace;

    always_comb begin
      logic [WINDOW-1:0] flags;
      request = '0;
      for (int group = 0; group < GROUPS; group++) begin
        flags = pending[group * BANKS + bank];
        for (int index = 0; index < WINDOW; index++) begin
          request[group * WINDOW + index] = flags[index]
            && !(candidate_valid[bank] && candidate_group[bank] == GROUP_BITS'(group) && candidate_index[bank] == 2'(index))
            && !(drain_clear && drain_local == LOCAL_BITS'(group * BANKS + bank) && drain_index == 2'(index))
            && !(kill_valid && kill_local == LOCAL_BITS'(group * BANKS + bank));
        end
      end
    end

    // first of 64, in three levels of four
    always_comb begin
      logic [2:0] pick;
      for (int quarter = 0; quarter < 16; quarter++) begin
        pick = first_of_four(request[quarter * 4 +: 4]);
        quad_any[quarter] = pick[2];
        quad_first[quarter] = pick[1:0];
      end
      for (int part = 0; part < 4; part++) begin
        pick = first_of_four(quad_any[part * 4 +: 4]);
        sixteen_any[part] = pick[2];
        sixteen_first[part] = pick[1:0];
      end
      top = first_of_four(sixteen_any);
      position = {top[1:0], sixteen_first[top[1:0]], quad_first[{top[1:0], sixteen_first[top[1:0]]}]};
    end

    assign replace = committed[bank] || killed[bank] || !candidate_valid[bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_valid[bank] <= 1'b0;
      end else if (replace) begin
        candidate_valid[bank] <= top[2];
      end
    end

    always_ff @(posedge clk) begin
      if (replace) begin
        candidate_group[bank] <= position[5:2];
        candidate_index[bank] <= position[1:0];
      end
    end
  end

endmodule
