// Single-error correction and double-error detection of a 64-bit ledger word.
module fcs_secded_decode
  import fcs_pkg::*;
(
  input  logic [63:0] word,                // {parity, hamming[5:0], data[56:0]}
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  function automatic logic [5:0] position(input int index);
    logic [5:0] found;
    int count;
    found = '0;
    count = 0;
    for (int candidate = 3; candidate < 64; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          found = 6'(candidate);
        end
        count++;
      end
    end
    return found;
  endfunction

  // SYNDROME
  // The overall parity is taken over the whole word in parallel with the syndrome, not from it.
  logic [5:0] syndrome;
  logic       parity_error;

  always_comb begin
    logic [5:0] place;
    syndrome = word[62:57];
    for (int bit_index = 0; bit_index < 57; bit_index++) begin
      place = position(bit_index);
      for (int check_index = 0; check_index < 6; check_index++) begin
        if (place[check_index]) begin
          syndrome[check_index] = syndrome[check_index] ^ word[bit_index];
        end
      end
    end
  end

  assign parity_error = ^word;

  // CORRECTION
  // A double error leaves the data as read, so the update is made on the raw word.
  assign corrected = parity_error;
  assign uncorrectable = !parity_error && syndrome != '0;

  always_comb begin
    for (int bit_index = 0; bit_index < 57; bit_index++) begin
      data[bit_index] = word[bit_index] ^ (parity_error && syndrome == position(bit_index));
    end
  end

endmodule
