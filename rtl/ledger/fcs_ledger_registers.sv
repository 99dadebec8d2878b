// Register slave of a ledger slice.
module fcs_ledger_registers
  import fcs_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              test_mode,
  input  logic                                              init_done,

  // REGISTER BUS
  input  logic                                              reg_valid,
  input  logic                                              reg_write,
  input  logic [REG_ADDRESS_BITS-1:0]                       reg_address,
  input  logic [31:0]                                       reg_wdata,
  output logic                                              reg_done,
  output logic [31:0]                                       reg_rdata,

  // CONFIGURATION
  output logic                                              timeout_enable,
  output logic [15:0]                                       timeout_limit,
  output logic [6:0]                                        ecc_invert,

  // LEDGER READ
  output logic                                              read_request,
  output logic [LOCAL_BITS+CLASS_BITS-1:0]                  read_address,
  input  logic                                              read_taken,
  input  logic                                              read_done,
  input  logic [56:0]                                       read_word,
  input  logic [COUNT_BITS+2:0]                             read_flagged,

  // REMOTE STATE
  output logic [LOCAL_BITS-1:0]                             remote_select,
  input  logic                                              status_ready,
  input  logic [SEQUENCE_BITS-1:0]                          status_audited,
  input  logic [2:0]                                        status_next,
  input  logic                                              open_write,
  input  logic [LOCAL_BITS-1:0]                             open_local,
  input  logic [REISSUE_CREDITS-1:0]                        slot_valid,
  input  logic [REISSUE_CREDITS-1:0][LOCAL_BITS-1:0]        slot_local,
  input  logic                                              waiting_valid,
  input  logic [LOCAL_BITS-1:0]                             waiting_local,
  input  logic [2:0]                                        waiting_count
);

  localparam logic [2:0] AUDIT_TIMEOUT = 3'd0;
  localparam logic [2:0] ECC_INVERT = 3'd1;
  localparam logic [2:0] LEDGER_SELECT = 3'd2;
  localparam logic [2:0] LEDGER_OUTSTANDING = 3'd3;
  localparam logic [2:0] LEDGER_GRANTED = 3'd4;
  localparam logic [2:0] LEDGER_RECLAIMED = 3'd5;
  localparam logic [2:0] REMOTE_SELECT = 3'd6;
  localparam logic [2:0] REMOTE_STATE = 3'd7;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0100;

  // ACCESS
  // An access that arrives during initialisation waits until the ledger is cleared.
  logic                          access_pending;
  logic                          access_write;
  logic [REG_ADDRESS_BITS-1:0]   access_address;
  logic [31:0]                   access_data;
  logic [2:0]                    index;
  logic                          mapped;
  logic                          serve;
  logic                          writes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else if (reg_valid) begin
      access_pending <= 1'b1;
    end else if (serve) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      access_write <= reg_write;
      access_address <= reg_address;
      access_data <= reg_wdata;
    end
  end

  assign index = access_address[4:2];
  assign mapped = access_address[REG_ADDRESS_BITS-1:5] == '0;
  assign serve = access_pending && init_done && (index != REMOTE_STATE || status_ready);
  assign writes = serve && access_write && mapped;

  // AUDIT TIMEOUT
  logic [15:0] timeout;
  logic        timeout_load;
  logic        timeout_clock;

  assign timeout_load = !rst_n || (writes && index == AUDIT_TIMEOUT);

  fcs_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (timeout_load),
    .test_enable (test_mode),
    .gated_clk   (timeout_clock)
  );

  always_ff @(posedge timeout_clock) begin
    timeout <= rst_n ? access_data[15:0] : TIMEOUT_RESET;
    timeout_limit <= rst_n ? access_data[15:0] - 1'b1 : TIMEOUT_RESET - 1'b1;
    timeout_enable <= !rst_n || access_data[15:0] != '0;
  end

  // SELECTS AND CHECK-BIT INVERSION
  logic                   select_write;
  logic [LOCAL_BITS-1:0]  ledger_local;
  logic [CLASS_BITS-1:0]  ledger_class;

  assign select_write = writes && index == LEDGER_SELECT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_invert <= '0;
      ledger_local <= '0;
      ledger_class <= '0;
      remote_select <= '0;
    end else begin
      if (writes && index == ECC_INVERT) begin
        ecc_invert <= access_data[6:0];
      end
      if (select_write) begin
        ledger_local <= access_data[LOCAL_BITS-1:0];
        ledger_class <= access_data[8 +: CLASS_BITS];
      end
      if (writes && index == REMOTE_SELECT) begin
        remote_select <= access_data[LOCAL_BITS-1:0];
      end
    end
  end

  // LEDGER READ
  // A read still in flight when LEDGER_SELECT is written again is dropped, and the new read follows it.
  logic        read_pending;
  logic        read_in_flight;
  logic        read_discard;
  logic        read_complete;
  logic        capture;
  logic        result_load;
  logic        result_clock;
  logic [56:0] result;

  assign read_request = read_pending && !read_in_flight;
  assign read_address = {ledger_local, ledger_class};
  assign capture = read_done && !read_discard && !select_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_in_flight <= 1'b0;
      read_discard <= 1'b0;
      read_complete <= 1'b0;
    end else begin
      read_pending <= select_write || (read_pending && !read_taken);
      read_in_flight <= read_taken || (read_in_flight && !read_done);
      read_discard <= (read_discard && !read_done) || (select_write && (read_taken || (read_in_flight && !read_done)));
      read_complete <= !select_write && (read_complete || capture);
    end
  end

  assign result_load = !rst_n || capture;

  fcs_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (test_mode),
    .gated_clk   (result_clock)
  );

  // The flagged increments are added as the drain lane adds them: outstanding saturates and granted wraps.
  logic [16:0] reply_outstanding;
  logic [56:0] reply_word;

  assign reply_outstanding = {1'b0, read_word[15:0]} + 17'(read_flagged);
  assign reply_word = {read_word[56] || reply_outstanding[16], read_word[55:40], read_word[39:16] + 24'(read_flagged),
                       reply_outstanding[16] ? 16'hffff : reply_outstanding[15:0]};

  always_ff @(posedge result_clock) begin
    result <= rst_n ? reply_word : '0;
  end

  // REMOTE STATE
  // A and the next sequence come from a registered read, so the engine's and the intake's terms are
  // registered beside them and a read sees one cycle throughout. A sequence counts as in flight from
  // the cycle its notice leaves the intake, so a kind 1 notice moves its entry from the reissue slot
  // to the bundles in flight at one edge.
  localparam int SLOT_COUNT_BITS = $clog2(REISSUE_CREDITS + 1);

  logic                       opening;
  logic [2:0]                 walking;
  logic [SLOT_COUNT_BITS-1:0] slots_held;
  logic [SLOT_COUNT_BITS-1:0] reissuing;
  logic [2:0]                 in_flight;
  logic [7:0]                 held;

  always_comb begin
    slots_held = '0;
    for (int slot = 0; slot < REISSUE_CREDITS; slot++) begin
      slots_held = slots_held + SLOT_COUNT_BITS'(slot_valid[slot] && slot_local[slot] == remote_select);
    end
  end

  always_ff @(posedge clk) begin
    opening <= open_write && open_local == remote_select;
    walking <= (waiting_valid && waiting_local == remote_select) ? waiting_count : '0;
    reissuing <= slots_held;
  end

  assign in_flight = status_next - 3'd1 - status_audited[2:0] + 3'(opening);
  assign held = 8'(in_flight) + 8'(walking) + 8'(reissuing);

  // READ DATA
  logic [31:0] value;

  always_comb begin
    case (index)
      AUDIT_TIMEOUT:      value = {16'b0, timeout};
      ECC_INVERT:         value = {25'b0, ecc_invert};
      LEDGER_SELECT:      value = {21'b0, ledger_class, 2'b0, ledger_local};
      LEDGER_OUTSTANDING: value = {read_complete, 14'b0, result[56], result[15:0]};
      LEDGER_GRANTED:     value = {8'b0, result[39:16]};
      LEDGER_RECLAIMED:   value = {16'b0, result[55:40]};
      REMOTE_SELECT:      value = {26'b0, remote_select};
      default:            value = {held, 5'b0, in_flight, status_audited};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= serve;
    end
  end

  always_ff @(posedge clk) begin
    reg_rdata <= (serve && !access_write && mapped) ? value : '0;
  end

endmodule
