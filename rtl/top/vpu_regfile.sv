// AXI4-Lite register file in the axi_clk domain.
// Write address, write data and read address each land in a holding register that stays taken until the response
// has been accepted, and one transaction at a time is served, a waiting read before a waiting write. Configuration
// fields live here; every other register is a core-domain level that we read directly. A write, and a coefficient
// read, is passed to the core by flipping the request toggle, and its response is sent once the core has flipped
// the acknowledge toggle back.
module vpu_regfile (
  input  logic        axi_clk,
  input  logic        reset_n,

  // AXI4-Lite
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // configuration
  output logic        cfg_run,
  output logic [1:0]  cfg_op,
  output logic        cfg_integrate,
  output logic [3:0]  cfg_retry_limit,

  // request to the core
  output logic        req_toggle,
  output logic        req_write,
  output logic        req_fault,
  output logic        req_inject,
  output logic        req_coef,
  output logic [7:0]  req_index,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack_toggle,
  input  logic [1:0]  ack_resp,
  input  logic [31:0] ack_rdata,

  // core-domain levels
  input  logic        core_ready,
  input  logic [1:0]  unreleased,
  input  logic        mismatch,
  input  logic        fatal,
  input  logic        inject_lane,
  input  logic [7:0]  inject_slot,
  input  logic [7:0]  inject_count,
  input  logic [31:0] mismatch_count,
  input  logic [31:0] commit_count,
  input  logic [3:0]  last_fail,

  // fault outputs
  output logic        fault_mismatch,
  output logic        fault_fatal,
  output logic        fault_irq
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // word offsets
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] FAULT = 10'h002;
  localparam logic [9:0] IRQ_EN = 10'h003;
  localparam logic [9:0] RETRY_LIMIT = 10'h004;
  localparam logic [9:0] INJECT = 10'h005;
  localparam logic [9:0] MISMATCH_COUNT = 10'h006;
  localparam logic [9:0] COMMIT_COUNT = 10'h007;
  localparam logic [9:0] LAST_FAIL = 10'h008;
  localparam logic [9:0] INFO = 10'h009;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t     state_q;
  logic       running_q;
  logic       waiting_read_q;
  logic [1:0] irq_en_q;

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
    end
  end

  // holding registers
  logic        aw_held_q;
  logic [11:0] awaddr_q;
  logic        w_held_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        ar_held_q;
  logic [11:0] araddr_q;
  logic        start_read;
  logic        start_write;
  logic        write_done;
  logic        read_done;

  assign axi_awready = running_q & ~aw_held_q;
  assign axi_wready = running_q & ~w_held_q;
  assign axi_arready = running_q & ~ar_held_q;

  assign start_read = (state_q == IDLE) & ar_held_q;
  assign start_write = (state_q == IDLE) & ~ar_held_q & aw_held_q & w_held_q;
  assign write_done = (state_q == WRITE_RESPONSE) & axi_bready;
  assign read_done = (state_q == READ_RESPONSE) & axi_rready;

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      aw_held_q <= 1'b0;
      awaddr_q <= 12'd0;
      w_held_q <= 1'b0;
      wdata_q <= 32'd0;
      wstrb_q <= 4'd0;
      ar_held_q <= 1'b0;
      araddr_q <= 12'd0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        aw_held_q <= 1'b1;
        awaddr_q <= axi_awaddr;
      end else if (write_done) begin
        aw_held_q <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        w_held_q <= 1'b1;
        wdata_q <= axi_wdata;
        wstrb_q <= axi_wstrb;
      end else if (write_done) begin
        w_held_q <= 1'b0;
      end
      if (axi_arvalid && axi_arready) begin
        ar_held_q <= 1'b1;
        araddr_q <= axi_araddr;
      end else if (read_done) begin
        ar_held_q <= 1'b0;
      end
    end
  end

  // write decode
  logic [9:0] write_offset;
  logic       write_aligned;
  logic       write_coef;
  logic       write_ctrl_bad;
  logic       write_config;
  logic       write_core;
  logic [1:0] write_error;

  // An address that is not word-aligned lies outside the map.
  assign write_offset = awaddr_q[11:2];
  assign write_aligned = awaddr_q[1:0] == 2'b00;
  assign write_coef = write_aligned && awaddr_q[11:10] == 2'b01;
  assign write_ctrl_bad = wstrb_q[0] & (wdata_q[2:1] == 2'd3);
  assign write_config = write_aligned
                        && ((write_offset == CTRL && !write_ctrl_bad) || write_offset == IRQ_EN
                            || write_offset == RETRY_LIMIT);
  assign write_core = (write_aligned && (write_offset == FAULT || write_offset == INJECT))
                      || (write_coef && wstrb_q == 4'hF);

  always_comb begin
    write_error = DECERR;
    if (write_coef) begin
      write_error = SLVERR;
    end else if (write_aligned) begin
      case (write_offset)
        CTRL, STATUS, MISMATCH_COUNT, COMMIT_COUNT, LAST_FAIL, INFO: write_error = SLVERR;
        default: write_error = DECERR;
      endcase
    end
  end

  // read decode
  logic [9:0]  read_offset;
  logic        read_aligned;
  logic        read_coef;
  logic [31:0] read_value;
  logic [1:0]  read_resp;

  assign read_offset = araddr_q[11:2];
  assign read_aligned = araddr_q[1:0] == 2'b00;
  assign read_coef = read_aligned && araddr_q[11:10] == 2'b01;

  always_comb begin
    read_value = 32'd0;
    read_resp = OKAY;
    case (read_offset)
      CTRL: read_value = {28'd0, cfg_integrate, cfg_op, cfg_run};
      STATUS: read_value = {26'd0, unreleased, mismatch, fatal, unreleased != 2'd0, core_ready};
      FAULT: read_value = {30'd0, fatal, mismatch};
      IRQ_EN: read_value = {30'd0, irq_en_q};
      RETRY_LIMIT: read_value = {28'd0, cfg_retry_limit};
      INJECT: read_value = {8'd0, inject_count, inject_slot, 7'd0, inject_lane};
      MISMATCH_COUNT: read_value = mismatch_count;
      COMMIT_COUNT: read_value = commit_count;
      LAST_FAIL: read_value = {28'd0, last_fail};
      INFO: read_value = 32'(vpu_pkg::NUM_ACC);
      default: read_resp = DECERR;
    endcase
    if (!read_aligned) begin
      read_value = 32'd0;
      read_resp = DECERR;
    end
  end

  // configuration registers
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      cfg_run <= 1'b0;
      cfg_op <= 2'd0;
      cfg_integrate <= 1'b0;
      irq_en_q <= 2'b00;
      cfg_retry_limit <= 4'd3;
    end else if (start_write && write_config && wstrb_q[0]) begin
      case (write_offset)
        CTRL: begin
          cfg_run <= wdata_q[0];
          cfg_op <= wdata_q[2:1];
          cfg_integrate <= wdata_q[3];
        end
        IRQ_EN: irq_en_q <= wdata_q[1:0];
        default: cfg_retry_limit <= wdata_q[3:0];
      endcase
    end
  end

  // transactions
  logic ack_seen;

  assign ack_seen = ack_toggle == req_toggle;

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      state_q <= IDLE;
      waiting_read_q <= 1'b0;
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_fault <= 1'b0;
      req_inject <= 1'b0;
      req_coef <= 1'b0;
      req_index <= 8'd0;
      req_wdata <= 32'd0;
      req_wstrb <= 4'd0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
      axi_rdata <= 32'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_read) begin
            if (read_coef) begin
              req_toggle <= ~req_toggle;
              req_write <= 1'b0;
              req_fault <= 1'b0;
              req_inject <= 1'b0;
              req_coef <= 1'b1;
              req_index <= araddr_q[9:2];
              waiting_read_q <= 1'b1;
              state_q <= WAIT;
            end else begin
              axi_rvalid <= 1'b1;
              axi_rresp <= read_resp;
              axi_rdata <= read_value;
              state_q <= READ_RESPONSE;
            end
          end else if (start_write) begin
            if (write_config || write_core) begin
              req_toggle <= ~req_toggle;
              req_write <= 1'b1;
              req_fault <= write_offset == FAULT;
              req_inject <= write_offset == INJECT;
              req_coef <= write_coef;
              req_index <= awaddr_q[9:2];
              req_wdata <= wdata_q;
              req_wstrb <= wstrb_q;
              waiting_read_q <= 1'b0;
              state_q <= WAIT;
            end else begin
              axi_bvalid <= 1'b1;
              axi_bresp <= write_error;
              state_q <= WRITE_RESPONSE;
            end
          end
        end
        WAIT: begin
          if (ack_seen) begin
            if (waiting_read_q) begin
              axi_rvalid <= 1'b1;
              axi_rresp <= ack_resp;
              axi_rdata <= ack_rdata;
              state_q <= READ_RESPONSE;
            end else begin
              axi_bvalid <= 1'b1;
              axi_bresp <= ack_resp;
              state_q <= WRITE_RESPONSE;
            end
          end
        end
        WRITE_RESPONSE: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // fault outputs
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      fault_mismatch <= 1'b0;
      fault_fatal <= 1'b0;
      fault_irq <= 1'b0;
    end else begin
      fault_mismatch <= mismatch;
      fault_fatal <= fatal;
      fault_irq <= |({fatal, mismatch} & irq_en_q);
    end
  end

endmodule
