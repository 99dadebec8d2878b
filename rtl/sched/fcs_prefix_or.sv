// Log-depth prefix OR over the port vector: bit i is set when any bit at or below i is set.
module fcs_prefix_or
  import fcs_pkg::*;
(
  input  logic [PORTS-1:0] value,
  output logic [PORTS-1:0] prefix
);

  localparam int STAGES = 6;    // 2**STAGES >= PORTS

  logic [PORTS-1:0] level [STAGES+1];

  assign level[0] = value;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int DISTANCE = 1 << stage;
    for (genvar position = 0; position < PORTS; position++) begin : g_bit
      if (position >= DISTANCE) begin : g_join
        assign level[stage+1][position] = level[stage][position] | level[stage][position - DISTANCE];
      end else begin : g_pass
        assign level[stage+1][position] = level[stage][position];
      end
    end
  end

  assign prefix = level[STAGES];

endmodule
