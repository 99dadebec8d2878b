// Top registers, event counter reads and the register bus to the partitions.
module fcs_register_file
  import fcs_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  // REQUEST FROM THE AXI4-LITE SLAVE
  input  logic                          request_valid,
  input  logic                          request_write,
  input  logic [15:2]                   request_address,
  input  logic [31:0]                   request_wdata,
  output logic                          core_idle,
  output logic                          response_valid,
  output logic                          response_decode_error,
  output logic [31:0]                   response_rdata,

  // REGISTER BUS
  output logic                          sched_reg_valid,
  output logic [SLICES-1:0]             slice_reg_valid,
  output logic                          reg_write,
  output logic [REG_ADDRESS_BITS-1:0]   reg_address,
  output logic [31:0]                   reg_wdata,
  input  logic                          sched_reg_done,
  input  logic [31:0]                   sched_reg_rdata,
  input  logic [SLICES-1:0]             slice_reg_done,
  input  logic [SLICES*32-1:0]          slice_reg_rdata,

  // EVENT COUNTERS
  output logic                          counter_read,
  output logic [4:0]                    counter_index,
  input  logic [15:0]                   counter_low,
  input  logic [47:0]                   counter_upper,
  input  logic                          counter_carry,
  input  logic [5:0]                    irq_events,

  // SENSOR
  output logic                          sensor_enable,
  output logic                          sensor_select,
  input  logic [11:0]                   sensor_code,
  input  logic                          sensor_code_select,
  input  logic                          sensor_arrived,
  input  logic                          sensor_reading,

  output logic                          irq
);

  localparam logic [31:0] DEVICE_ID = 32'h4643_5301;
  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_PARAMS = 3'd1;
  localparam logic [2:0] INDEX_IRQ_STATUS = 3'd2;
  localparam logic [2:0] INDEX_IRQ_ENABLE = 3'd3;
  localparam logic [2:0] INDEX_SENSOR_CONTROL = 3'd4;
  localparam logic [2:0] INDEX_SENSOR_DATA = 3'd5;
  localparam logic [2:0] INDEX_SCRATCH = 3'd6;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_TOP_ACCESS,
    STATE_TOP_RESPOND,
    STATE_PARTITION_WAIT,
    STATE_DONE
  } state_t;

  state_t state;

  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic [31:0] scratch;
  logic [31:0] counter_high_latch;

  // ADDRESS DECODE
  // Partition ranges are decoded down to their registers, since the register
  // bus has no error response and unmapped words must still give DECERR.
  logic              decode_top;
  logic              decode_counter;
  logic              decode_sched;
  logic [SLICES-1:0] decode_slice;
  logic              decode_partition;
  logic              accept;

  assign decode_top = (request_address[15:8] == 8'h00) & (request_address[7:2] <= 6'(INDEX_SCRATCH));
  assign decode_counter = (request_address[15:8] == 8'h01) & (request_address[7:3] < 5'(EVENTS));
  assign decode_sched = ((request_address[15:12] == 4'h1) & (request_address[11:3] == 9'h000))
                      | ((request_address[15:12] == 4'h1) & (request_address[11:8] == 4'h1))
                      | (request_address[15:12] == 4'h2);

  for (genvar k = 0; k < SLICES; k++) begin : g_decode_slice
    assign decode_slice[k] = (request_address[15:12] == 4'(4 + k)) & (request_address[11:5] == 7'h00);
  end

  assign decode_partition = decode_sched | (|decode_slice);
  assign accept = core_idle & request_valid;

  // ACCESS STATE
  logic partition_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_valid & (decode_top | decode_counter)) begin
            state <= STATE_TOP_ACCESS;
          end else if (request_valid & decode_partition) begin
            state <= STATE_PARTITION_WAIT;
          end else if (request_valid) begin
            state <= STATE_DONE;
          end
        end
        STATE_TOP_ACCESS: state <= STATE_TOP_RESPOND;
        STATE_TOP_RESPOND: state <= STATE_DONE;
        STATE_PARTITION_WAIT: begin
          if (partition_done) begin
            state <= STATE_DONE;
          end
        end
        STATE_DONE: begin
          if (!request_valid) begin
            state <= STATE_IDLE;
          end
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  assign core_idle = (state == STATE_IDLE);
  assign response_valid = (state == STATE_DONE);

  // TARGET
  logic              target_counter;
  logic              target_sched;
  logic [SLICES-1:0] target_slice;
  logic [2:0]        top_index;
  logic              counter_high;

  always_ff @(posedge clk) begin
    if (accept) begin
      target_counter <= decode_counter;
      target_sched <= decode_sched;
      target_slice <= decode_slice;
      top_index <= request_address[4:2];
      counter_index <= request_address[7:3];
      counter_high <= request_address[2];
    end
  end

  // REGISTER BUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sched_reg_valid <= 1'b0;
      slice_reg_valid <= '0;
    end else begin
      sched_reg_valid <= accept & decode_sched;
      slice_reg_valid <= {SLICES{accept}} & decode_slice;
    end
  end

  // The scheduler's base is 0x1000, so its offset is the address with bit 12
  // replaced by bit 13 (0x1000 to 0x2FFF becomes 0x0000 to 0x1FFF).
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_wdata <= '0;
    end else if (accept & decode_partition) begin
      reg_write <= request_write;
      reg_address <= {1'b0, decode_sched & request_address[13], request_address[11:2], 2'b00};
      reg_wdata <= request_wdata;
    end
  end

  logic [31:0] partition_rdata;

  always_comb begin
    partition_done = sched_reg_done & target_sched;
    partition_rdata = sched_reg_rdata & {32{target_sched}};
    for (int k = 0; k < SLICES; k++) begin
      partition_done = partition_done | (slice_reg_done[k] & target_slice[k]);
      partition_rdata = partition_rdata | (slice_reg_rdata[k*32 +: 32] & {32{target_slice[k]}});
    end
  end

  // TOP REGISTER WRITES
  logic top_write;
  logic [6:0] irq_clear;

  assign top_write = (state == STATE_TOP_ACCESS) & request_write & !target_counter;
  assign irq_clear = (top_write & (top_index == INDEX_IRQ_STATUS)) ? request_wdata[6:0] : 7'h00;

  // An event in the cycle of a clearing write leaves its bit set.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {sensor_reading, irq_events};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_enable <= '0;
      sensor_enable <= 1'b0;
      sensor_select <= 1'b0;
      scratch <= '0;
    end else if (top_write) begin
      if (top_index == INDEX_IRQ_ENABLE) begin
        irq_enable <= request_wdata[6:0];
      end
      if (top_index == INDEX_SENSOR_CONTROL) begin
        sensor_enable <= request_wdata[0];
        sensor_select <= request_wdata[1];
      end
      if (top_index == INDEX_SCRATCH) begin
        scratch <= request_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // TOP REGISTER READS
  logic [31:0] top_rdata;

  always_ff @(posedge clk) begin
    if (state == STATE_TOP_ACCESS) begin
      case (top_index)
        INDEX_ID: top_rdata <= DEVICE_ID;
        INDEX_PARAMS: top_rdata <= {8'd0, 8'(PORTS), 8'(SLICES), 8'(REMOTES_PER_SLICE)};
        INDEX_IRQ_STATUS: top_rdata <= {25'd0, irq_status};
        INDEX_IRQ_ENABLE: top_rdata <= {25'd0, irq_enable};
        INDEX_SENSOR_CONTROL: top_rdata <= {30'd0, sensor_select, sensor_enable};
        INDEX_SENSOR_DATA: top_rdata <= {sensor_arrived, 14'd0, sensor_code_select, 4'd0, sensor_code};
        INDEX_SCRATCH: top_rdata <= scratch;
        default: top_rdata <= '0;
      endcase
    end
  end

  // COUNTER READS
  // The counter's upper word takes a low-word carry one cycle late, so the
  // pending carry is added here to give a consistent 64-bit value.
  logic [47:0] counter_upper_now;
  logic        counter_low_read;

  assign counter_read = (state == STATE_TOP_ACCESS) & target_counter;
  assign counter_upper_now = counter_upper + {47'd0, counter_carry};
  assign counter_low_read = (state == STATE_TOP_RESPOND) & target_counter & !counter_high & !request_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter_high_latch <= '0;
    end else if (counter_low_read) begin
      counter_high_latch <= counter_upper_now[47:16];
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_decode_error <= 1'b0;
      response_rdata <= '0;
    end else if (accept & !decode_top & !decode_counter & !decode_partition) begin
      response_decode_error <= 1'b1;
      response_rdata <= '0;
    end else if ((state == STATE_TOP_RESPOND) & target_counter & counter_high) begin
      response_decode_error <= 1'b0;
      response_rdata <= counter_high_latch;
    end else if ((state == STATE_TOP_RESPOND) & target_counter) begin
      response_decode_error <= 1'b0;
      response_rdata <= {counter_upper_now[15:0], counter_low};
    end else if (state == STATE_TOP_RESPOND) begin
      response_decode_error <= 1'b0;
      response_rdata <= top_rdata;
    end else if ((state == STATE_PARTITION_WAIT) & partition_done) begin
      response_decode_error <= 1'b0;
      response_rdata <= partition_rdata;
    end
  end

  // CHECKS
  partition_answer_expected: assert property (@(posedge clk) disable iff (!reset_n)
    !(sched_reg_done | (|slice_reg_done)) | ((state == STATE_PARTITION_WAIT) & partition_done));

endmodule
