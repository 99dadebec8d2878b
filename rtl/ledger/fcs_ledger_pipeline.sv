// Ledger update pipeline: two read-modify-write lanes over four SEC-DED register-file banks.
module fcs_ledger_pipeline
  import fcs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [6:0]                            ecc_invert,

  // AUDIT LANE
  input  logic                                  audit_issue,
  input  logic [LOCAL_BITS+CLASS_BITS-1:0]      audit_address,
  input  logic                                  audit_write,
  input  logic [COUNT_BITS-1:0]                 audit_count,
  input  logic                                  audit_increment,
  input  logic                                  audit_reclaim,

  // DRAIN LANE
  input  logic                                  drain_issue,
  input  logic [LOCAL_BITS+CLASS_BITS-1:0]      drain_address,
  input  logic                                  drain_increment,
  input  logic [COUNT_BITS-1:0]                 drain_count,

  // RESULTS
  output logic                                  init_done,
  output logic                                  read_done,
  output logic [56:0]                           read_word,
  output logic                                  ecc_busy,
  output logic                                  event_ecc_corrected,
  output logic                                  event_ecc_uncorrectable
);

  localparam int LANES = 2;
  localparam int AUDIT = 0;
  localparam int DRAIN = 1;
  localparam int BANKS = 4;
  localparam int ADDRESS_BITS = LOCAL_BITS + CLASS_BITS;
  localparam int WORD_BITS = 57;
  localparam int ROW_BITS = 7;
  localparam int SOURCES = 3 * LANES + 1;

  // INITIALISATION
  // all banks, one row a cycle
  logic                   init_active;
  logic [ROW_BITS-1:0]    init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row <= '0;
    end else if (init_active) begin
      init_active <= init_row != '1;
      init_row <= init_row + 1'b1;
    end
  end

  assign init_done = !init_active;

  // READ STAGE
  logic [LANES-1:0]                       read_valid;
  logic [LANES-1:0][ADDRESS_BITS-1:0]     read_address;
  logic                                   read_increment;
  logic [COUNT_BITS-1:0]                  read_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {drain_issue, audit_issue};
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {drain_address, audit_address};
    read_increment <= drain_increment;
    read_count <= drain_count;
  end

  // one lane per bank
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(audit_issue && drain_issue && audit_address[4:3] == drain_address[4:3]));
    end
  end

  // BANKS
  logic [BANKS-1:0][63:0]  bank_read_data;
  logic [LANES-1:0][63:0]  update_encoded;
  logic [LANES-1:0]        update_write;
  logic [LANES-1:0][ADDRESS_BITS-1:0] update_address;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                audit_here;
    logic                drain_here;
    logic                read_enable;
    logic [ROW_BITS-1:0] read_row;
    logic                write_enable;
    logic [ROW_BITS-1:0] write_row;
    logic [63:0]         write_data;

    assign audit_here = audit_issue && audit_address[4:3] == 2'(bank);
    assign drain_here = drain_issue && drain_address[4:3] == 2'(bank);
    assign read_enable = audit_here || drain_here;
    assign read_row = audit_here ? {audit_address[8:5], audit_address[2:0]} : {drain_address[8:5], drain_address[2:0]};

    always_comb begin
      write_enable = 1'b1;
      write_row = init_row;
      write_data = {ecc_invert, 57'b0};
      if (!init_active) begin
        if (update_write[AUDIT] && update_address[AUDIT][4:3] == 2'(bank)) begin
          write_row = {update_address[AUDIT][8:5], update_address[AUDIT][2:0]};
          write_data = update_encoded[AUDIT];
        end else begin
          write_enable = update_write[DRAIN] && update_address[DRAIN][4:3] == 2'(bank);
          write_row = {update_address[DRAIN][8:5], update_address[DRAIN][2:0]};
          write_data = update_encoded[DRAIN];
        end
      end
    end

    fcs_regfile_128x64 u_bank (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_row),
      .read_data     (bank_read_data[bank]),
      .write_enable  (write_enable),
      .write_address (write_row),
      .write_data    (write_data)
    );
  end

  // DATA STAGE
  // The update stage takes the word from the youngest older write to the same address still in flight.
  // A write lands three edges after its read, so the reads one, two and three edges older are compared.
  // The oldest of them writes at the very edge of this read, which the register file does not show.
  logic [LANES-1:0]                         data_write;
  logic                                     data_read;
  logic [LANES-1:0][ADDRESS_BITS-1:0]       data_address;
  logic [LANES-1:0][WORD_BITS-1:0]          data_word;
  logic [LANES-1:0][SOURCES-1:0]            data_source;
  logic [LANES-1:0][COUNT_BITS-1:0]         data_count;
  logic [LANES-1:0]                         data_add;
  logic [LANES-1:0]                         data_subtract;
  logic [LANES-1:0]                         data_reclaim;
  logic [LANES-1:0]                         data_corrected;
  logic [LANES-1:0]                         data_uncorrectable;

  logic [LANES-1:0]                         written_write;
  logic [LANES-1:0][ADDRESS_BITS-1:0]       written_address;
  logic [LANES-1:0][WORD_BITS-1:0]          written_word;
  logic [LANES-1:0][WORD_BITS-1:0]          retired_word;
  logic [LANES-1:0][WORD_BITS-1:0]          update_word;

  logic [LANES-1:0]                         lane_write;
  logic [LANES-1:0][COUNT_BITS-1:0]         lane_count;
  logic [LANES-1:0]                         lane_add;
  logic [LANES-1:0]                         lane_subtract;
  logic [LANES-1:0]                         lane_reclaim;
  logic [LANES-1:0][WORD_BITS-1:0]          decoded;
  logic [LANES-1:0]                         single_error;
  logic [LANES-1:0]                         double_error;
  logic [LANES-1:0][SOURCES-1:0]            source;
  logic [LANES-1:0]                         fresh;

  assign lane_write[AUDIT] = audit_write;
  assign lane_count[AUDIT] = audit_count;
  assign lane_add[AUDIT] = audit_increment;
  assign lane_subtract[AUDIT] = 1'b1;
  assign lane_reclaim[AUDIT] = audit_reclaim;

  assign lane_write[DRAIN] = read_valid[DRAIN] && read_increment;
  assign lane_count[DRAIN] = read_count;
  assign lane_add[DRAIN] = read_increment;
  assign lane_subtract[DRAIN] = 1'b0;
  assign lane_reclaim[DRAIN] = 1'b0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_data
    logic [LANES-1:0] age_one;
    logic [LANES-1:0] age_two;
    logic [LANES-1:0] age_three;

    fcs_secded_decode u_decode (
      .word          (bank_read_data[read_address[lane][4:3]]),
      .data          (decoded[lane]),
      .corrected     (single_error[lane]),
      .uncorrectable (double_error[lane])
    );

    always_comb begin
      for (int older = 0; older < LANES; older++) begin
        age_one[older] = data_write[older] && data_address[older] == read_address[lane];
        age_two[older] = update_write[older] && update_address[older] == read_address[lane];
        age_three[older] = written_write[older] && written_address[older] == read_address[lane];
      end
      source[lane] = '0;
      if (age_one != '0) begin
        source[lane][LANES-1:0] = age_one;
      end else if (age_two != '0) begin
        source[lane][2*LANES-1:LANES] = age_two;
      end else if (age_three != '0) begin
        source[lane][3*LANES-1:2*LANES] = age_three;
      end else begin
        source[lane][SOURCES-1] = 1'b1;
      end
    end

    assign fresh[lane] = source[lane][SOURCES-1];
  end

  // Errors are counted only on data that came from the register file, so a word is counted once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_write <= '0;
      data_read <= 1'b0;
      data_corrected <= '0;
      data_uncorrectable <= '0;
    end else begin
      data_write <= lane_write;
      data_read <= read_valid[DRAIN] && !read_increment;
      for (int lane = 0; lane < LANES; lane++) begin
        data_corrected[lane] <= lane_write[lane] && fresh[lane] && single_error[lane];
        data_uncorrectable[lane] <= lane_write[lane] && fresh[lane] && double_error[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    data_address <= read_address;
    data_word <= decoded;
    data_source <= source;
    data_count <= lane_count;
    data_add <= lane_add;
    data_subtract <= lane_subtract & lane_write;
    data_reclaim <= lane_reclaim;
  end

  // UPDATE STAGE
  for (genvar lane = 0; lane < LANES; lane++) begin : g_update
    logic [WORD_BITS-1:0]   base;
    logic [15:0]            outstanding;
    logic [23:0]            granted;
    logic [15:0]            reclaimed;
    logic [16:0]            sum;
    logic [16:0]            difference;
    logic [15:0]            next_outstanding;
    logic                   next_saturated;
    logic [23:0]            next_granted;
    logic [15:0]            next_reclaimed;

    // bypass select
    logic [SOURCES-1:0] select;

    assign select = data_source[lane];

    always_comb begin
      base = {WORD_BITS{select[SOURCES-1]}} & data_word[lane];
      for (int older = 0; older < LANES; older++) begin
        base = base | ({WORD_BITS{select[older]}} & update_word[older]);
        base = base | ({WORD_BITS{select[LANES + older]}} & written_word[older]);
        base = base | ({WORD_BITS{select[2 * LANES + older]}} & retired_word[older]);
      end
    end

    // word fields
    assign outstanding = base[15:0];
    assign granted = base[39:16];
    assign reclaimed = base[55:40];
    assign sum = {1'b0, outstanding} + 17'(data_count[lane]);
    assign difference = {1'b0, outstanding} - 17'(data_count[lane]);

    // Saturation follows the increment first: a bundle reconciled with its increment still waiting
    // ends at 65535 - count when the add overflows, and unchanged otherwise.
    always_comb begin
      if (data_add[lane] && data_subtract[lane]) begin
        next_outstanding = sum[16] ? ~16'(data_count[lane]) : outstanding;
      end else if (data_add[lane]) begin
        next_outstanding = sum[16] ? '1 : sum[15:0];
      end else if (data_subtract[lane]) begin
        next_outstanding = difference[16] ? '0 : difference[15:0];
      end else begin
        next_outstanding = outstanding;
      end
    end

    assign next_saturated = base[56] || (data_add[lane] && sum[16]) || (data_subtract[lane] && !data_add[lane] && difference[16]);
    assign next_granted = data_add[lane] ? granted + 24'(data_count[lane]) : granted;
    assign next_reclaimed = data_reclaim[lane] ? reclaimed + 16'(data_count[lane]) : reclaimed;

    always_ff @(posedge clk) begin
      update_word[lane] <= {next_saturated, next_reclaimed, next_granted, next_outstanding};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_write <= '0;
      written_write <= '0;
      read_done <= 1'b0;
    end else begin
      update_write <= data_write;
      written_write <= update_write;
      read_done <= data_read;
    end
  end

  always_ff @(posedge clk) begin
    update_address <= data_address;
    written_address <= update_address;
    written_word <= update_word;
    retired_word <= written_word;
  end

  assign read_word = update_word[DRAIN];

  // WRITE STAGE
  for (genvar lane = 0; lane < LANES; lane++) begin : g_write
    logic [6:0] check;

    fcs_secded_encode u_encode (
      .data  (update_word[lane]),
      .check (check)
    );

    assign update_encoded[lane] = {check ^ ecc_invert, update_word[lane]};
  end

  // ERROR EVENTS
  // Both lanes can find an error in one cycle, so events wait in a count and leave one a cycle.
  // The drain lane stops while any wait, which bounds the count.
  logic [2:0] corrected_waiting;
  logic [2:0] uncorrectable_waiting;
  logic [2:0] corrected_total;
  logic [2:0] uncorrectable_total;

  assign corrected_total = corrected_waiting + 3'(data_corrected[AUDIT]) + 3'(data_corrected[DRAIN]);
  assign uncorrectable_total = uncorrectable_waiting + 3'(data_uncorrectable[AUDIT]) + 3'(data_uncorrectable[DRAIN]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_waiting <= '0;
      uncorrectable_waiting <= '0;
      event_ecc_corrected <= 1'b0;
      event_ecc_uncorrectable <= 1'b0;
    end else begin
      corrected_waiting <= corrected_total - 3'(corrected_total != '0);
      uncorrectable_waiting <= uncorrectable_total - 3'(uncorrectable_total != '0);
      event_ecc_corrected <= corrected_total != '0;
      event_ecc_uncorrectable <= uncorrectable_total != '0;
    end
  end

  assign ecc_busy = corrected_waiting != '0 || uncorrectable_waiting != '0;

endmodule
