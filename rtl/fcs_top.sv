// Fabric credit scheduler: one scheduler, four ledger slices, registers, counters and the thermal sensor.
module fcs_top
  import fcs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // MAC RECEIVE
  input  logic [127:0]                  mac_rx_tdata,
  input  logic [15:0]                   mac_rx_tkeep,
  input  logic                          mac_rx_tlast,
  input  logic                          mac_rx_tuser,
  input  logic                          mac_rx_tvalid,
  output logic                          mac_rx_tready,

  // MAC TRANSMIT
  output logic [127:0]                  mac_tx_tdata,
  output logic [15:0]                   mac_tx_tkeep,
  output logic                          mac_tx_tlast,
  output logic                          mac_tx_tvalid,
  input  logic                          mac_tx_tready,

  // EGRESS PORT READY
  input  logic [PORTS-1:0]              tm_port_ready,

  // AXI4-LITE
  input  logic                          s_axil_aresetn,
  input  logic [15:0]                   s_axil_awaddr,
  input  logic                          s_axil_awvalid,
  output logic                          s_axil_awready,
  input  logic [31:0]                   s_axil_wdata,
  input  logic [3:0]                    s_axil_wstrb,
  input  logic                          s_axil_wvalid,
  output logic                          s_axil_wready,
  output logic [1:0]                    s_axil_bresp,
  output logic                          s_axil_bvalid,
  input  logic                          s_axil_bready,
  input  logic [15:0]                   s_axil_araddr,
  input  logic                          s_axil_arvalid,
  output logic                          s_axil_arready,
  output logic [31:0]                   s_axil_rdata,
  output logic [1:0]                    s_axil_rresp,
  output logic                          s_axil_rvalid,
  input  logic                          s_axil_rready,
  input  logic                          axil_clken,
  output logic                          irq,

  // SCAN
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [6*SCAN_CHAINS-1:0]      scan_in,
  output logic [6*SCAN_CHAINS-1:0]      scan_out
);

endmodule
