// Scheduler register slave: control, bundle age, port shapers and the flow table.
module fcs_sched_regs
  import fcs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // REGISTER BUS
  input  logic                        reg_valid,
  input  logic                        reg_write,
  input  logic [REG_ADDRESS_BITS-1:0] reg_address,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_done,
  output logic [31:0]                 reg_rdata,

  // CONTROL
  output logic                        enable,
  output logic [7:0]                  bundle_age,

  // SHAPERS
  output logic [PORTS-1:0]            shaper_write,
  output logic [23:0]                 shaper_data,
  output logic                        shaper_shaped,
  output logic                        shaper_bucket_zero,
  input  logic [PORTS*16-1:0]         shaper_rate,
  input  logic [PORTS*8-1:0]          shaper_bucket,

  // FLOW TABLE
  output logic                        flow_start,
  output logic                        flow_write,
  output logic [FLOW_BITS-1:0]        flow_number,
  output logic [19:0]                 flow_config,
  input  logic                        flow_done,
  input  logic [31:0]                 flow_data
);

  localparam logic [REG_ADDRESS_BITS-1:0] CONTROL_ADDRESS = 14'h0000;
  localparam logic [REG_ADDRESS_BITS-1:0] AGE_ADDRESS = 14'h0004;

  logic                        access_valid;
  logic                        access_write;
  logic [REG_ADDRESS_BITS-1:2] access_address;     // byte offset, bits [1:0] ignored
  logic [31:0]                 access_wdata;
  logic                        is_control;
  logic                        is_age;
  logic                        is_shaper;
  logic                        is_flow;
  logic [5:0]                  shaper_port;
  logic [23:0]                 shaper_read;
  logic                        done_now;
  logic [31:0]                 read_now;

  // BUS INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      access_write <= reg_write;
      access_address <= reg_address[REG_ADDRESS_BITS-1:2];
      access_wdata <= reg_wdata;
    end
  end

  // DECODE
  assign is_control = access_address[13:2] == CONTROL_ADDRESS[13:2];
  assign is_age = access_address[13:2] == AGE_ADDRESS[13:2];
  assign is_shaper = access_address[13:8] == 6'h01;
  assign is_flow = access_address[13:12] == 2'b01;
  assign shaper_port = access_address[7:2];

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      bundle_age <= 8'd32;
    end else if (access_valid & access_write) begin
      if (is_control) begin
        enable <= access_wdata[0];
      end
      if (is_age) begin
        bundle_age <= access_wdata[7:0];
      end
    end
  end

  // SHAPERS
  always_comb begin
    shaper_write = '0;
    shaper_write[shaper_port] = access_valid & access_write & is_shaper;
  end

  // The shapers load this bus in reset, so it is zero then.
  assign shaper_data = access_wdata[23:0] & {24{rst_n}};
  assign shaper_shaped = shaper_data[15:0] != '0;
  assign shaper_bucket_zero = shaper_data[23:16] == '0;
  always_comb begin
    shaper_read = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (shaper_port == 6'(p)) begin
        shaper_read = shaper_read | {shaper_bucket[p*8 +: 8], shaper_rate[p*16 +: 16]};
      end
    end
  end

  // FLOW TABLE
  assign flow_start = access_valid & is_flow;
  assign flow_write = access_write;
  assign flow_number = access_address[11:2];
  assign flow_config = access_wdata[31:12];

  // RESPONSE
  // Every access but a flow-table access answers in the cycle after it was registered.
  always_comb begin
    done_now = (access_valid & ~is_flow) | flow_done;
    read_now = '0;
    if (flow_done) begin
      read_now = access_write ? '0 : flow_data;
    end else if (access_valid & ~access_write) begin
      if (is_control) begin
        read_now = {31'd0, enable};
      end else if (is_age) begin
        read_now = {24'd0, bundle_age};
      end else if (is_shaper) begin
        read_now = {8'd0, shaper_read};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_done <= done_now;
      reg_rdata <= read_now;
    end
  end

endmodule
