// Queue of 128 frame words in two single-port 64x256 macros.
module fcs_frame_queue
  import fcs_pkg::*;
#(
  localparam int FRAME_IMAGE_BITS = 48 + MAX_RECORDS * (2 + FLOW_BITS)
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // SPACE FOR NOTICES
  input  logic                          reserve,            // bundle notice in the notice register
  output logic                          room,

  // WRITE
  input  logic                          write_valid,
  input  logic [1:0]                    write_last_beat,
  input  logic [FRAME_IMAGE_BITS-1:0]   write_image,

  // READ
  input  logic                          read_want,
  input  logic                          read_blank,         // an audit request loads instead
  input  logic                          take,
  output logic                          read_valid,
  output logic [1:0]                    read_last_beat,
  output logic [FRAME_IMAGE_BITS-1:0]   read_image
);

  localparam int DEPTH = 128;
  localparam int POINTER_BITS = 8;      // entry and wrap
  localparam int ADDRESS_BITS = 6;
  localparam int WORD_BITS = 256;
  localparam int SPARE_BITS = WORD_BITS - FRAME_IMAGE_BITS - 2;

  // SPACE
  // Every bundle notice writes exactly one word three cycles after it leaves, so space is
  // counted from the notice register and given back when the transmitter takes the word. The
  // count is a cycle late for the notice being chosen, so one entry is kept for it.
  logic [POINTER_BITS-1:0] reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + POINTER_BITS'(reserve) - POINTER_BITS'(take);
    end
  end

  assign room = reserved < POINTER_BITS'(DEPTH - 1);

  // POINTERS
  // Even entries are in bank 0 and odd entries in bank 1. A write and a read that need one
  // bank in the same cycle are rare: the write goes first and the read waits a cycle, after
  // which the two pointers stand on different banks while both run. Both possible read
  // addresses are checked ahead of take, which arrives late.
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] take_pointer;
  logic [POINTER_BITS-1:0] next_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    stay_free;
  logic                    next_free;
  logic                    read_start;
  logic [1:0]              read_bank;

  assign next_pointer = take_pointer + POINTER_BITS'(1);
  assign stay_free = take_pointer != write_pointer && !(write_valid && write_pointer[0] == take_pointer[0]);
  assign next_free = next_pointer != write_pointer && !(write_valid && write_pointer[0] == next_pointer[0]);
  assign read_pointer = take ? next_pointer : take_pointer;
  assign read_start = read_want && (take ? next_free : stay_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      take_pointer <= '0;
      read_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write_valid);
      take_pointer <= read_pointer;
      read_valid <= read_start;
    end
  end

  // Each bank has its own read select, so that the select of a wide word stays near its macro.
  always_ff @(posedge clk) begin
    read_bank <= {read_pointer[0], !read_pointer[0]};
  end

  // BANKS
  logic [WORD_BITS-1:0] write_word;
  logic [WORD_BITS-1:0] bank_data [2];

  assign write_word = {write_last_beat, SPARE_BITS'(0), write_image};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                    bank_write;
    logic                    bank_read;
    logic [ADDRESS_BITS-1:0] address;

    assign bank_write = write_valid && write_pointer[0] == 1'(bank);
    assign bank_read = read_start && read_pointer[0] == 1'(bank);
    assign address = bank_write ? write_pointer[ADDRESS_BITS:1] : read_pointer[ADDRESS_BITS:1];

    fcs_ram_64x256 u_ram (
      .clk          (clk),
      .chip_enable  (bank_write || bank_read),
      .write_enable (bank_write),
      .address      (address),
      .write_data   (write_word),
      .read_data    (bank_data[bank])
    );
  end

  // The spare bits are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // The transmitter ORs an audit request into zero read data, so the blanking sits on the
  // selects and not on the data path from the macros.
  assign read_word = bank_data[0] & {WORD_BITS{read_bank[0] && !read_blank}}
                   | bank_data[1] & {WORD_BITS{read_bank[1] && !read_blank}};
  assign read_last_beat = read_word[WORD_BITS-1 -: 2];
  assign read_image = read_word[FRAME_IMAGE_BITS-1:0];

endmodule
