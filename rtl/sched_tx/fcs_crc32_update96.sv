// CRC-32 register update over twelve bytes, with no initial value or final inversion applied.
module fcs_crc32_update96 (
  input  logic [31:0]  crc_in,
  input  logic [95:0]  data,
  output logic [31:0]  crc_out
);

  localparam int DATA_BITS = 96;
  localparam int INPUT_BITS = 32 + DATA_BITS;
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;   // IEEE 802.3, reflected

  // The update is linear, so each output bit is the parity of a fixed set of inputs. The set
  // is found by running the bitwise update on sets instead of bits, with the input vector
  // {data, crc_in}. Bytes go in from data[95:88] on, each least significant bit first.
  function automatic logic [32*INPUT_BITS-1:0] tap_matrix();
    logic [32*INPUT_BITS-1:0] register;
    logic [INPUT_BITS-1:0]    feedback;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      register[bit_index*INPUT_BITS +: INPUT_BITS] = INPUT_BITS'(1) << bit_index;
    end
    for (int byte_index = 0; byte_index < DATA_BITS / 8; byte_index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = register[0 +: INPUT_BITS] ^ (INPUT_BITS'(1) << (INPUT_BITS - 8 - 8 * byte_index + bit_index));
        for (int shift = 0; shift < 31; shift++) begin
          register[shift*INPUT_BITS +: INPUT_BITS] = register[(shift+1)*INPUT_BITS +: INPUT_BITS] ^ (POLYNOMIAL[shift] ? feedback : '0);
        end
        register[31*INPUT_BITS +: INPUT_BITS] = POLYNOMIAL[31] ? feedback : '0;
      end
    end
    return register;
  endfunction

  localparam logic [32*INPUT_BITS-1:0] TAPS = tap_matrix();

  // A parity per output bit gives a balanced tree, not the 8-deep chain per byte of the serial form.
  for (genvar output_bit = 0; output_bit < 32; output_bit++) begin : g_bit
    assign crc_out[output_bit] = ^({data, crc_in} & TAPS[output_bit*INPUT_BITS +: INPUT_BITS]);
  end

endmodule
