// Core reset pipeline, and the AXI4-Lite and sensor clocks gated from the core clock.
module fcs_clock_unit (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_clken,
  input  logic test_mode,
  output logic reset_n,               // the top's own logic
  output logic partition_reset_n,     // one edge earlier, registered again in each partition
  output logic clk_axil,
  output logic clk_sensor,
  output logic sensor_transfer        // first core cycle after a clk_sensor edge
);

  // RESET PIPELINE
  // Each partition registers the first register's output once more before its
  // fan-out, so the partitions and the top's own logic all enter and leave
  // reset on the same edge.
  logic rst_n_registered;

  always_ff @(posedge clk) begin
    rst_n_registered <= rst_n;
    reset_n <= rst_n_registered;
  end

  assign partition_reset_n = rst_n_registered;

  // AXI4-LITE CLOCK
  // axil_clken reaches the gate with no register and no reset, so clk_axil
  // rises on the edge that closes each enabled cycle and runs through resets.
  fcs_clock_gate u_axil_gate (
    .clk         (clk),
    .enable      (axil_clken),
    .test_enable (test_mode),
    .gated_clk   (clk_axil)              // clk_axil, edges {1 2 5}
  );

  // SENSOR CLOCK
  // The phase is held at 15 in reset, so the gate then passes every edge and
  // the clk_sensor registers take the core reset. Afterwards one edge in 16 passes.
  logic [3:0] phase;
  logic       sensor_gate_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 4'hF;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  assign sensor_gate_enable = &phase;
  assign sensor_transfer = (phase == 4'd0);

  fcs_clock_gate u_sensor_gate (
    .clk         (clk),
    .enable      (sensor_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_sensor)            // clk_sensor, edges {1 2 33}
  );

endmodule
