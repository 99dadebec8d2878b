// Behavioural model of the thermal and voltage sensor, written from the sensor sheet in the Tsavorite-FCS requirements, section Hard IP.
module thermal_sensor (
  input  logic        clk,
  input  logic        enable,
  input  logic        select,          // 0 temperature, 1 voltage
  output logic [11:0] code,
  output logic        valid
);

  localparam logic [11:0] CODE_TEMPERATURE = 12'h3E7;
  localparam logic [11:0] CODE_VOLTAGE = 12'hA5C;

  // CONVERSION
  // One code every eight clock cycles while enabled. Disabling clears the
  // count, so the first code comes eight cycles after enable rises.
  logic [2:0] count;

  always_ff @(posedge clk) begin
    if (!enable) begin
      count <= 3'd0;
      valid <= 1'b0;
    end else begin
      count <= count + 3'd1;
      valid <= (count == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (enable && (count == 3'd7)) begin
      code <= select ? CODE_VOLTAGE : CODE_TEMPERATURE;
    end
  end

endmodule
