module vpu_top (
  input  logic         clk,
  input  logic         rst_n,

  // sample buffer
  input  logic [127:0] sb_data,
  input  logic         sb_valid,
  output logic         sb_ready,
  output logic         sb_release,
  output logic         sb_replay,

  // result stream
  output logic [127:0] rs_data,
  output logic         rs_valid,
  input  logic         rs_ready,
  output logic         rs_last,
  output logic         rs_ok,

  // AXI4-Lite register file
  input  logic         axi_clk,
  input  logic         axi_aresetn,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // faults
  output logic         fault_mismatch,
  output logic         fault_fatal,
  output logic         fault_irq,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

endmodule
