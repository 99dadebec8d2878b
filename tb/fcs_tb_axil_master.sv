module fcs_tb_axil_master
  import fcs_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        axil_clken,
  output logic        aresetn,
  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  int ready_policy;                        // 0: ready waits for valid, 1: ready raised with the request
  int write_limit = 20;                    // clk cycles from address and data to response
  int read_limit = 20;
  longint read_accepted;                   // edge of the latest read address handshake
  Rng rng;

  initial begin
    axil_clken = 1'b0;
    aresetn = 1'b0;
    reset_level = 1'b0;
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    ready_policy = 1;
    rng = new(64'h5EED_A11E);
  end

  // PHASE
  // The chip's AXI4-Lite clock rises on the clk edge that ends a cycle with axil_clken high.
  always @(posedge clk) begin
    axil_clken <= ~axil_clken;
  end

  task automatic master_edge();
    @(posedge clk);
    while (!axil_clken) begin
      @(posedge clk);
    end
  endtask

  // Outputs change on the falling edge after a clk_axil edge, so no flop on a gated clock can see them early.
  task automatic drive_edge();
    @(negedge clk);
  endtask

  // A write from a class task can miss combinational logic in the Verilator
  // model, so set_reset only sets reset_level and this process drives aresetn.
  logic reset_level;

  always @(negedge clk) begin
    aresetn <= reset_level;
  end

  task automatic set_reset(input logic level);
    master_edge();
    reset_level = level;
    drive_edge();
  endtask

  function automatic int ready_delay();
    return (ready_policy == 0) ? rng.below(4) : 0;
  endfunction

  // ADDRESS AND DATA CHANNELS
  task automatic send_write_address(input logic [15:0] address, input int delay, output bit ok);
    int waited = 0;
    repeat (delay) master_edge();
    drive_edge();
    awaddr = address;
    awvalid = 1'b1;
    ok = 1'b0;
    while (!ok) begin
      master_edge();
      if (!aresetn) begin
        break;
      end
      ok = awready;
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI4-Lite write address 0x%04h not accepted", address));
        break;
      end
    end
    drive_edge();
    awvalid = 1'b0;
  endtask

  task automatic send_write_data(input logic [31:0] data, input logic [3:0] strobe, input int delay, output bit ok);
    int waited = 0;
    repeat (delay) master_edge();
    drive_edge();
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    ok = 1'b0;
    while (!ok) begin
      master_edge();
      if (!aresetn) begin
        break;
      end
      ok = wready;
      waited++;
      if (waited > 400) begin
        fail("AXI4-Lite write data not accepted");
        break;
      end
    end
    drive_edge();
    wvalid = 1'b0;
  endtask

  task automatic send_read_address(input logic [15:0] address, input int delay, output bit ok);
    int waited = 0;
    repeat (delay) master_edge();
    drive_edge();
    araddr = address;
    arvalid = 1'b1;
    ok = 1'b0;
    while (!ok) begin
      master_edge();
      if (!aresetn) begin
        break;
      end
      ok = arready;
      read_accepted = cycle;
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI4-Lite read address 0x%04h not accepted", address));
        break;
      end
    end
    drive_edge();
    arvalid = 1'b0;
  endtask

  // RESPONSE CHANNELS
  // Ready is dropped after every transfer, and in policy 0 raised only some edges after valid.
  task automatic take_write_response(input logic [15:0] address, output logic [1:0] response, output bit ok);
    longint start = cycle;
    int delay = -1;
    ok = 1'b0;
    response = 2'bxx;
    if (ready_policy == 1) begin
      drive_edge();
      bready = 1'b1;
    end
    forever begin
      master_edge();
      if (!aresetn) begin
        break;
      end
      if (bvalid && bready) begin
        response = bresp;
        ok = 1'b1;
        break;
      end
      if (bvalid && delay < 0) begin
        delay = ready_delay();
      end
      if (delay == 0) begin
        drive_edge();
        bready = 1'b1;
      end
      if (delay > 0) begin
        delay--;
      end
      if (cycle - start > longint'(write_limit)) begin
        fail($sformatf("AXI4-Lite write to 0x%04h: no response within %0d cycles", address, write_limit));
        break;
      end
    end
    drive_edge();
    bready = 1'b0;
  endtask

  task automatic take_read_response(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response, output bit ok);
    longint start = cycle;
    int delay = -1;
    ok = 1'b0;
    response = 2'bxx;
    data = 'x;
    if (ready_policy == 1) begin
      drive_edge();
      rready = 1'b1;
    end
    forever begin
      master_edge();
      if (!aresetn) begin
        break;
      end
      if (rvalid && rready) begin
        response = rresp;
        data = rdata;
        ok = 1'b1;
        break;
      end
      if (rvalid && delay < 0) begin
        delay = ready_delay();
      end
      if (delay == 0) begin
        drive_edge();
        rready = 1'b1;
      end
      if (delay > 0) begin
        delay--;
      end
      if (cycle - start > longint'(read_limit)) begin
        fail($sformatf("AXI4-Lite read of 0x%04h: no response within %0d cycles", address, read_limit));
        break;
      end
    end
    drive_edge();
    rready = 1'b0;
  endtask

  // ACCESSES
  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit ok, input int address_delay = 0, input int data_delay = 0);
    bit address_ok;
    bit data_ok;
    fork
      send_write_address(address, address_delay, address_ok);
      send_write_data(data, strobe, data_delay, data_ok);
    join
    ok = 1'b0;
    response = 2'bxx;
    if (address_ok && data_ok) begin
      take_write_response(address, response, ok);
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response, output bit ok,
                      input int address_delay = 0);
    bit address_ok;
    ok = 1'b0;
    response = 2'bxx;
    data = 'x;
    send_read_address(address, address_delay, address_ok);
    if (address_ok) begin
      take_read_response(address, data, response, ok);
    end
  endtask

  // JOB QUEUES
  // Tests post accesses here, so the channel tasks above are expanded once and not at every call.
  AxilJob write_jobs[$];
  AxilJob read_jobs[$];

  initial begin
    AxilJob job;
    forever begin
      @(posedge clk);
      if (write_jobs.size() != 0) begin
        job = write_jobs.pop_front();
        write_limit = job.response_limit;
        write(job.address, job.data, job.strobe, job.response, job.ok, job.address_delay, job.data_delay);
        job.done = 1'b1;
      end
    end
  end

  initial begin
    AxilJob job;
    forever begin
      @(posedge clk);
      if (read_jobs.size() != 0) begin
        job = read_jobs.pop_front();
        read_limit = job.response_limit;
        read(job.address, job.data, job.response, job.ok, job.address_delay);
        job.accepted = read_accepted;
        job.done = 1'b1;
      end
    end
  end

  // PORT CHECKS
  logic [40:0] response_seen;              // slave outputs at the previous clk edge
  logic        master_bvalid;
  logic        master_bready;
  logic [1:0]  master_bresp;
  logic        master_rvalid;
  logic        master_rready;
  logic [33:0] master_read;
  logic        slave_reset;                // s_axil_aresetn has been sampled low by clk_axil
  int          core_reset_edges;

  initial begin
    response_seen = '0;
    master_bvalid = 1'b0;
    master_bready = 1'b0;
    master_bresp = '0;
    master_rvalid = 1'b0;
    master_rready = 1'b0;
    master_read = '0;
    slave_reset = 1'b0;
    core_reset_edges = 0;
  end

  wire [40:0] response_now = {awready, wready, bresp, bvalid, arready, rdata, rresp, rvalid};

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;

    // clk_axil edges only
    if (axil_clken) begin
      phase_stable : assert (!checks_on || response_now === response_seen)
        else fail($sformatf("AXI4-Lite outputs changed between clk_axil edges (0x%011h before, 0x%011h now)", response_seen, response_now));
      if (checks_on && !slave_reset && master_bvalid && !master_bready && (!bvalid || bresp !== master_bresp)) begin
        fail("AXI4-Lite write response dropped or changed before it was taken");
      end
      if (checks_on && !slave_reset && master_rvalid && !master_rready && (!rvalid || {rdata, rresp} !== master_read)) begin
        fail("AXI4-Lite read response dropped or changed before it was taken");
      end
      master_bvalid <= bvalid;
      master_bready <= bready;
      master_bresp <= bresp;
      master_rvalid <= rvalid;
      master_rready <= rready;
      master_read <= {rdata, rresp};
      slave_reset <= !aresetn;
    end

    // resets
    if (checks_on && slave_reset && (awready || wready || arready || bvalid || rvalid)) begin
      fail("AXI4-Lite slave active while s_axil_aresetn is low");
    end
    if (checks_on && !rst_n && core_reset_edges >= AXIL_RESET_EDGES && (awready || wready || arready)) begin
      fail("AXI4-Lite ready while rst_n is low");
    end
    response_seen <= response_now;
  end

endmodule
