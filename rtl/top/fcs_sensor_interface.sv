// Thermal sensor control on clk_sensor, and its readings moved to the core clock.
module fcs_sensor_interface (
  input  logic        clk,
  input  logic        clk_sensor,
  input  logic        reset_n,
  input  logic        transfer,              // first core cycle after a clk_sensor edge

  // SENSOR_CONTROL
  input  logic        control_enable,
  input  logic        control_select,

  // SENSOR MACRO
  output logic        sensor_enable,
  output logic        sensor_select,
  input  logic [11:0] sensor_code,
  input  logic        sensor_valid,

  // SENSOR_DATA AND IRQ_STATUS BIT 6
  output logic [11:0] data_code,
  output logic        data_select,
  output logic        data_arrived,
  output logic        reading
);

  // SENSOR SIDE
  // The sensor's clock-to-output is longer than a core cycle, so its outputs
  // are captured by clk_sensor. A code belongs to the select that the sensor
  // sampled one clk_sensor edge before the capture, hence applied_select.
  logic        applied_select;
  logic        capture_valid;
  logic [11:0] capture_code;
  logic        capture_select;

  always_ff @(posedge clk_sensor) begin
    if (!reset_n) begin
      sensor_enable <= 1'b0;
      sensor_select <= 1'b0;
      applied_select <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      sensor_enable <= control_enable;
      sensor_select <= control_select;
      applied_select <= sensor_select;
      capture_valid <= sensor_valid;
    end
  end

  always_ff @(posedge clk_sensor) begin
    if (sensor_valid) begin
      capture_code <= sensor_code;
      capture_select <= applied_select;
    end
  end

  // CORE SIDE
  // transfer is high for one core cycle in each clk_sensor period, so each
  // capture is taken exactly once. Codes are dropped while the sensor is off.
  logic take;

  assign take = transfer & capture_valid & control_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      data_arrived <= 1'b0;
      data_code <= '0;
      data_select <= 1'b0;
    end else begin
      reading <= take;
      data_arrived <= control_enable & (data_arrived | take);
      if (take) begin
        data_code <= capture_code;
        data_select <= capture_select;
      end
    end
  end

endmodule
