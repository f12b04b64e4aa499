// Four-state check that no control output of vpu_top is unknown once both resets have been applied
module vpu_reset_x_tb;

  localparam int CLEAR_CYCLES = 330;

  real period_ns = 7.142;
  real half_period_ns = 3.571;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  // data inputs stay unknown while their valid is low
  logic [127:0] sb_data = 'x;
  logic sb_valid = 1'b0;
  logic rs_ready = 1'b1;
  logic [11:0] axi_awaddr = 'x;
  logic axi_awvalid = 1'b0;
  logic [31:0] axi_wdata = 'x;
  logic [3:0] axi_wstrb = 'x;
  logic axi_wvalid = 1'b0;
  logic axi_bready = 1'b1;
  logic [11:0] axi_araddr = 'x;
  logic axi_arvalid = 1'b0;
  logic axi_rready = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [4:0] scan_in = 'x;

  logic sb_ready;
  logic sb_release;
  logic sb_replay;
  logic [127:0] rs_data;
  logic rs_valid;
  logic rs_last;
  logic rs_ok;
  logic axi_awready;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic fault_mismatch;
  logic fault_fatal;
  logic fault_irq;
  logic [4:0] scan_out;

  vpu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .sb_data(sb_data),
    .sb_valid(sb_valid),
    .sb_ready(sb_ready),
    .sb_release(sb_release),
    .sb_replay(sb_replay),
    .rs_data(rs_data),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_last(rs_last),
    .rs_ok(rs_ok),
    .axi_clk(axi_clk),
    .axi_aresetn(axi_aresetn),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .fault_mismatch(fault_mismatch),
    .fault_fatal(fault_fatal),
    .fault_irq(fault_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) half_period_ns = period_ns / 2.0;
    forever begin
      #(half_period_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(half_period_ns);
      clk = 1'b0;
    end
  end

  logic [18:0] controls;
  assign controls = {sb_ready, sb_release, sb_replay, rs_valid, rs_last, rs_ok, axi_awready, axi_wready, axi_arready,
                     axi_bvalid, axi_rvalid, axi_bresp, axi_rresp, fault_mismatch, fault_fatal, fault_irq};

  int unknown_cycles = 0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (checking && $isunknown(controls)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) $display("unknown control output at %0t: %b", $time, controls);
    end
  end

  // reads and writes in axi_clk
  // Each request is driven at a falling clk edge and taken at the next rising axi_clk edge that finds its ready high.
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    data = 'x;
    response = 'x;
    while (axi_clk !== 1'b1) @(negedge clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 40 && !(axi_clk === 1'b0 && axi_arready === 1'b1); wait_cycles++) @(negedge clk);
    @(negedge clk);
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    for (int wait_cycles = 0; wait_cycles < 40 && axi_rvalid !== 1'b1; wait_cycles++) @(negedge clk);
    data = axi_rdata;
    response = axi_rresp;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    while (axi_clk !== 1'b1) @(negedge clk);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 40 && (axi_awvalid || axi_wvalid); wait_cycles++) begin
      @(negedge clk);
      if (axi_clk === 1'b0) begin
        address_taken = axi_awvalid && axi_awready === 1'b1;
        data_taken = axi_wvalid && axi_wready === 1'b1;
        @(negedge clk);
        if (address_taken) begin
          axi_awvalid = 1'b0;
          axi_awaddr = 'x;
        end
        if (data_taken) begin
          axi_wvalid = 1'b0;
          axi_wdata = 'x;
          axi_wstrb = 'x;
        end
      end
    end
    for (int wait_cycles = 0; wait_cycles < 40 && axi_bvalid !== 1'b1; wait_cycles++) @(negedge clk);
  endtask

  // Once the memory clear has run, STATUS must read READY alone, and sb_ready must rise when RUN is set. A slice
  // ready flag that the reset left unknown shows in these two values only, because sb_ready stays low while RUN is
  // clear.
  int wrong_values = 0;
  logic [31:0] status;
  logic [1:0] response;

  initial begin
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    checking = 1'b1;
    repeat (CLEAR_CYCLES) @(negedge clk);

    axi_read(12'h004, status, response);
    if (status !== 32'h1 || response !== 2'd0) begin
      wrong_values++;
      $display("STATUS after the memory clear reads %h (response %b), expected 00000001", status, response);
    end

    axi_write(12'h000, 32'h1);
    for (int wait_cycles = 0; wait_cycles < 40 && sb_ready !== 1'b1; wait_cycles++) @(negedge clk);
    if (sb_ready !== 1'b1) begin
      wrong_values++;
      $display("sb_ready is %b with RUN set after the memory clear", sb_ready);
    end
    repeat (40) @(negedge clk);

    if (unknown_cycles == 0 && wrong_values == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL: control outputs unknown in %0d cycles, %0d wrong values", unknown_cycles, wrong_values);
      $error("control outputs unknown or wrong after reset");
    end
    $finish;
  end

endmodule
