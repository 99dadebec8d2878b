// AXI4-Lite slave on clk_axil that hands one access at a time to the register file on clk.
module fcs_axil_slave (
  input  logic        clk_axil,
  input  logic        s_axil_aresetn,
  input  logic        rst_n,                 // core reset at the port, read as data

  // AXI4-LITE
  input  logic [15:2] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:2] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // REQUEST TO THE REGISTER FILE
  output logic        request_valid,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_wdata,
  input  logic        core_idle,
  input  logic        response_valid,
  input  logic        response_decode_error,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  logic        read_held;
  logic        address_held;
  logic        data_held;
  logic        read_abort;
  logic        write_abort;
  logic [15:2] read_address;
  logic [15:2] write_address;
  logic [3:0]  write_strobe;

  // HANDSHAKES
  logic read_take;
  logic address_take;
  logic data_take;

  assign read_take = s_axil_arvalid & s_axil_arready;
  assign address_take = s_axil_awvalid & s_axil_awready;
  assign data_take = s_axil_wvalid & s_axil_wready;

  // ACCESS START
  // A read goes first when a read and a write are complete together. An access
  // caught by rst_n, or a write with a partial strobe, is answered here with
  // SLVERR and never reaches the register file. A request waits for core_idle
  // because after s_axil_aresetn alone the register file may still be finishing
  // the access that the reset abandoned.
  logic slave_idle;
  logic write_complete;
  logic read_fail;
  logic write_fail;
  logic read_start;
  logic read_reject;
  logic write_start;
  logic write_reject;

  assign slave_idle = !request_valid & !s_axil_rvalid & !s_axil_bvalid;
  assign write_complete = address_held & data_held;
  assign read_fail = read_abort | !rst_n;
  assign write_fail = write_abort | !rst_n | (write_strobe != 4'hF);
  assign read_reject = slave_idle & read_held & read_fail;
  assign read_start = slave_idle & read_held & !read_fail & core_idle;
  assign write_reject = slave_idle & !read_held & write_complete & write_fail;
  assign write_start = slave_idle & !read_held & write_complete & !write_fail & core_idle;

  // ACCESS END
  logic finish;
  logic finish_read;
  logic finish_write;
  logic [1:0] finish_response;

  assign finish = request_valid & (response_valid | !rst_n);
  assign finish_read = finish & !request_write;
  assign finish_write = finish & request_write;

  always_comb begin
    if (!rst_n) begin
      finish_response = RESPONSE_SLVERR;
    end else if (response_decode_error) begin
      finish_response = RESPONSE_DECERR;
    end else begin
      finish_response = RESPONSE_OKAY;
    end
  end

  // CHANNEL HOLDS
  always_ff @(posedge clk_axil) begin
    if (!s_axil_aresetn) begin
      read_held <= 1'b0;
    end else if (read_take) begin
      read_held <= 1'b1;
    end else if (read_start | read_reject) begin
      read_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_axil) begin
    if (!s_axil_aresetn) begin
      address_held <= 1'b0;
    end else if (address_take) begin
      address_held <= 1'b1;
    end else if (write_start | write_reject) begin
      address_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_axil) begin
    if (!s_axil_aresetn) begin
      data_held <= 1'b0;
    end else if (data_take) begin
      data_held <= 1'b1;
    end else if (write_start | write_reject) begin
      data_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_axil) begin
    if (read_take) begin
      read_address <= s_axil_araddr;
    end
  end

  always_ff @(posedge clk_axil) begin
    if (address_take) begin
      write_address <= s_axil_awaddr;
    end
  end

  always_ff @(posedge clk_axil) begin
    if (data_take) begin
      request_wdata <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // ABORTS
  // Any part of an access taken before rst_n is seen low marks that access, and
  // it is answered with SLVERR once complete, even after rst_n has risen again.
  always_ff @(posedge clk_axil) begin
    if (!s_axil_aresetn) begin
      read_abort <= 1'b0;
    end else if (read_reject) begin
      read_abort <= 1'b0;
    end else if (!rst_n & (read_held | read_take)) begin
      read_abort <= 1'b1;
    end
  end

  always_ff @(posedge clk_axil) begin
    if (!s_axil_aresetn) begin
      write_abort <= 1'b0;
    end else if (write_reject) begin
      write_abort <= 1'b0;
    end else if (!rst_n & (address_held | data_held | address_take | data_take)) begin
      write_abort <= 1'b1;
    end
  end

  // REQUEST
  always_ff @(posedge clk_axil) begin
    if (!s_axil_aresetn) begin
      request_valid <= 1'b0;
    end else if (read_start | write_start) begin
      request_valid <= 1'b1;
    end else if (finish) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_axil) begin
    if (read_start) begin
      request_write <= 1'b0;
      request_address <= read_address;
    end else if (write_start) begin
      request_write <= 1'b1;
      request_address <= write_address;
    end
  end

  // READ RESPONSE
  always_ff @(posedge clk_axil) begin
    if (!s_axil_aresetn) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_reject | finish_read) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_axil) begin
    if (!s_axil_aresetn) begin
      s_axil_rresp <= RESPONSE_OKAY;
      s_axil_rdata <= '0;
    end else if (read_reject) begin
      s_axil_rresp <= RESPONSE_SLVERR;
      s_axil_rdata <= '0;
    end else if (finish_read) begin
      s_axil_rresp <= finish_response;
      s_axil_rdata <= rst_n ? response_rdata : '0;
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge clk_axil) begin
    if (!s_axil_aresetn) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_reject | finish_write) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_axil) begin
    if (!s_axil_aresetn) begin
      s_axil_bresp <= RESPONSE_OKAY;
    end else if (write_reject) begin
      s_axil_bresp <= RESPONSE_SLVERR;
    end else if (finish_write) begin
      s_axil_bresp <= finish_response;
    end
  end

  // READY
  // The ready outputs are registered from the next state. Nothing is taken while
  // an access is complete or in progress, except the missing half of a write.
  logic read_held_next;
  logic address_held_next;
  logic data_held_next;
  logic busy_next;
  logic open_next;

  assign read_held_next = read_take | (read_held & !(read_start | read_reject));
  assign address_held_next = address_take | (address_held & !(write_start | write_reject));
  assign data_held_next = data_take | (data_held & !(write_start | write_reject));

  assign busy_next = read_start
                   | write_start
                   | (request_valid & !finish)
                   | read_reject
                   | finish_read
                   | (s_axil_rvalid & !s_axil_rready)
                   | write_reject
                   | finish_write
                   | (s_axil_bvalid & !s_axil_bready)
                   | read_held_next
                   | (address_held_next & data_held_next);

  assign open_next = rst_n & !busy_next;

  always_ff @(posedge clk_axil) begin
    if (!s_axil_aresetn) begin
      s_axil_arready <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      s_axil_arready <= open_next;
      s_axil_awready <= open_next & !address_held_next;
      s_axil_wready <= open_next & !data_held_next;
    end
  end

  // CHECKS
  single_response: assert property (@(posedge clk_axil) disable iff (!s_axil_aresetn)
    !(s_axil_rvalid & s_axil_bvalid));

  closed_while_busy: assert property (@(posedge clk_axil) disable iff (!s_axil_aresetn)
    !(request_valid & (s_axil_arready | s_axil_awready | s_axil_wready)));

  start_after_response: assert property (@(posedge clk_axil) disable iff (!s_axil_aresetn)
    !((read_start | write_start) & response_valid));

endmodule
