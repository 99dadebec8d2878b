// Check bits of a 57-bit ledger word: a Hamming code over positions 1 to 63 and an overall parity bit.
module fcs_secded_encode
  import fcs_pkg::*;
(
  input  logic [56:0] data,
  output logic [6:0]  check                // {parity, hamming[5:0]}
);

  // DATA BIT POSITIONS
  // Data bit i sits at the i-th position of 3 to 63 that is not a power of two.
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

  // HAMMING BITS
  logic [5:0] hamming;

  always_comb begin
    logic [5:0] place;
    hamming = '0;
    for (int bit_index = 0; bit_index < 57; bit_index++) begin
      place = position(bit_index);
      for (int check_index = 0; check_index < 6; check_index++) begin
        if (place[check_index]) begin
          hamming[check_index] = hamming[check_index] ^ data[bit_index];
        end
      end
    end
  end

  // OVERALL PARITY
  assign check = {^{data, hamming}, hamming};

endmodule
