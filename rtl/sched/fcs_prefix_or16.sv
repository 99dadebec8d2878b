// Log-depth prefix OR over 16 bits: bit i is set when any bit at or below i is set.
module fcs_prefix_or16 (
  input  logic [15:0] value,
  output logic [15:0] prefix
);

  logic [15:0] level [5];

  assign level[0] = value;

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    localparam int DISTANCE = 1 << stage;
    for (genvar position = 0; position < 16; position++) begin : g_bit
      if (position >= DISTANCE) begin : g_join
        assign level[stage+1][position] = level[stage][position] | level[stage][position - DISTANCE];
      end else begin : g_pass
        assign level[stage+1][position] = level[stage][position];
      end
    end
  end

  assign prefix = level[4];

endmodule
