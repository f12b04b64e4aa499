// Core side of the register file.
// A request from the AXI side is pending while its toggle differs from our acknowledge toggle; it acts in exactly
// one core cycle and is answered by flipping the acknowledge, together with the response and read data. The
// configuration levels are registered once here.
module vpu_reg_bridge (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        axi_reset_n,

  // request from the AXI side
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic        req_fault,
  input  logic        req_inject,
  input  logic        req_coef,
  input  logic [7:0]  req_index,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        ack_toggle,
  output logic [1:0]  ack_resp,
  output logic [31:0] ack_rdata,

  // configuration
  input  logic        cfg_run,
  input  logic [1:0]  cfg_op,
  input  logic        cfg_integrate,
  input  logic [3:0]  cfg_retry_limit,
  output logic        run,
  output logic [1:0]  op_code,
  output logic        op_integrate,
  output logic [3:0]  retry_limit,

  // actions
  output logic        clear_mismatch,
  output logic        clear_fatal,
  output logic        inject_write,

  // coefficient tables
  input  logic        coef_write_ok,
  output logic        host_request,
  output logic        host_write,
  output logic [7:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_grant,
  input  logic        host_rvalid,
  input  logic [31:0] host_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // configuration levels
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run <= 1'b0;
      op_code <= 2'd0;
      op_integrate <= 1'b0;
      retry_limit <= 4'd0;
    end else begin
      run <= cfg_run;
      op_code <= cfg_op;
      op_integrate <= cfg_integrate;
      retry_limit <= cfg_retry_limit;
    end
  end

  // request decode
  logic pending;
  logic act;
  logic read_issued_q;
  logic coef_read;
  logic coef_write;
  logic core_target;

  // The core reset is left out of act, because every register that act reaches gives its own reset priority; this
  // keeps the long reset net off these paths. The AXI reset stays in, so that a request cut by it never acts.
  assign pending = req_toggle != ack_toggle;
  assign act = pending & axi_reset_n;
  assign coef_read = req_coef & ~req_write;
  assign coef_write = req_coef & req_write;
  assign core_target = req_fault | req_inject | req_coef;

  assign clear_mismatch = act & req_fault & req_write & req_wstrb[0] & req_wdata[0];
  assign clear_fatal = act & req_fault & req_write & req_wstrb[0] & req_wdata[1];
  assign inject_write = act & req_inject & req_write;

  assign host_request = act & ~read_issued_q & (coef_read | (coef_write & coef_write_ok));
  assign host_write = req_write;
  assign host_addr = req_index;
  assign host_wdata = req_wdata;

  // acknowledge
  // These registers are cleared by the AXI reset, which also clears the request toggle, and not by the core reset:
  // a core reset instead answers a pending request with SLVERR for core targets. An acknowledge given just before a
  // core reset therefore survives it, and the response always tells whether the write took effect.
  always_ff @(posedge clk) begin
    if (!axi_reset_n) begin
      ack_toggle <= 1'b0;
      ack_resp <= OKAY;
      ack_rdata <= 32'd0;
      read_issued_q <= 1'b0;
    end else if (!reset_n) begin
      read_issued_q <= 1'b0;
      if (pending) begin
        ack_toggle <= req_toggle;
        ack_resp <= core_target ? SLVERR : OKAY;
        ack_rdata <= 32'd0;
      end
    end else if (pending) begin
      if (coef_write) begin
        if (!coef_write_ok || host_grant) begin
          ack_toggle <= req_toggle;
          ack_resp <= coef_write_ok ? OKAY : SLVERR;
        end
      end else if (coef_read) begin
        if (host_grant) begin
          read_issued_q <= 1'b1;
        end
        if (read_issued_q && host_rvalid) begin
          read_issued_q <= 1'b0;
          ack_toggle <= req_toggle;
          ack_resp <= OKAY;
          ack_rdata <= host_rdata;
        end
      end else begin
        ack_toggle <= req_toggle;
        ack_resp <= OKAY;
      end
    end
  end

endmodule
