// Coefficient tables with their prefetch queue.
// Every block reads the coefficients in slot order, so we read both tables ahead of the sample stream into a
// four-entry queue, and a slot never waits for its coefficient. Register-file accesses take the port in cycles in
// which the prefetch does not, and a register-file write flushes the queue so that no stale word is used.
module vpu_coef_tables (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // prefetch queue
  input  logic        flush,
  input  logic        pop,
  output logic [31:0] head_a,
  output logic [31:0] head_b,
  output logic [2:0]  available,

  // register-file access
  input  logic        host_request,
  input  logic        host_write,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_grant,
  output logic        host_rvalid,
  output logic [31:0] host_rdata
);

  localparam int DEPTH = 4;

  // queue state
  logic [2:0] count_q;
  logic [1:0] read_ptr_q;
  logic [1:0] write_ptr_q;
  logic [7:0] fetch_addr_q;
  logic [31:0] entry_a_q [DEPTH];
  logic [31:0] entry_b_q [DEPTH];

  // read pipeline: pins, macro output, capture
  logic fetch_pins_q;
  logic fetch_out_q;
  logic fetch_capture_q;
  logic host_pins_q;
  logic host_out_q;
  logic host_capture_q;

  // A write lands in the tables one edge after its pins, so the flush that follows it comes from a register.
  logic write_flush_q;
  logic flush_all;
  logic push;
  logic [2:0] in_flight;
  logic fetch;

  assign flush_all = flush | write_flush_q;
  assign push = fetch_capture_q & ~flush_all;
  assign in_flight = {2'b00, fetch_pins_q} + {2'b00, fetch_out_q} + {2'b00, fetch_capture_q};
  assign fetch = ~flush_all & (count_q + in_flight < 3'(DEPTH) + {2'b00, pop});
  assign host_grant = host_request & ~fetch & ~flush_all;

  // Entries in the queue or landing in it within two edges; the distributor opens sb_ready only against these.
  assign available = count_q + {2'b00, fetch_capture_q & ~flush_all} + {2'b00, fetch_out_q & ~flush_all};

  // pin registers
  logic        enable_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_a_q;
  logic [31:0] wdata_b_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= 8'd0;
      wdata_a_q <= 32'd0;
      wdata_b_q <= 32'd0;
    end else begin
      enable_q <= fetch | host_grant;
      write_q <= host_grant & host_write;
      addr_q <= fetch ? fetch_addr_q : host_addr;
      wdata_a_q <= host_wdata;
      wdata_b_q <= ~host_wdata;
    end
  end

  // tables
  logic [31:0] rdata_a;
  logic [31:0] rdata_b;

  vpu_sram_sp u_table_a (
    .clk(clk),
    .scan_en(scan_en),
    .enable(enable_q),
    .write(write_q),
    .addr(addr_q),
    .wdata(wdata_a_q),
    .rdata(rdata_a)
  );

  vpu_sram_sp u_table_b (
    .clk(clk),
    .scan_en(scan_en),
    .enable(enable_q),
    .write(write_q),
    .addr(addr_q),
    .wdata(wdata_b_q),
    .rdata(rdata_b)
  );

  // Capture at the macros: no logic and no reset ahead of these registers, because the read data arrives late.
  logic [31:0] capture_a_q;
  logic [31:0] capture_b_q;

  always_ff @(posedge clk) begin
    capture_a_q <= rdata_a;
    capture_b_q <= rdata_b;
  end

  // read pipeline tracking
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_pins_q <= 1'b0;
      fetch_out_q <= 1'b0;
      fetch_capture_q <= 1'b0;
      host_pins_q <= 1'b0;
      host_out_q <= 1'b0;
      host_capture_q <= 1'b0;
      write_flush_q <= 1'b0;
    end else begin
      fetch_pins_q <= fetch;
      fetch_out_q <= fetch_pins_q & ~flush_all;
      fetch_capture_q <= fetch_out_q & ~flush_all;
      host_pins_q <= host_grant & ~host_write;
      host_out_q <= host_pins_q;
      host_capture_q <= host_out_q;
      write_flush_q <= host_grant & host_write;
    end
  end

  assign host_rvalid = host_capture_q;
  assign host_rdata = capture_a_q;

  // queue
  always_ff @(posedge clk) begin
    if (!reset_n || flush_all) begin
      count_q <= 3'd0;
      read_ptr_q <= 2'd0;
      write_ptr_q <= 2'd0;
      fetch_addr_q <= 8'd0;
    end else begin
      count_q <= count_q + {2'b00, push} - {2'b00, pop};
      if (pop) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      if (push) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (fetch) begin
        fetch_addr_q <= fetch_addr_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_a_q[write_ptr_q] <= capture_a_q;
      entry_b_q[write_ptr_q] <= capture_b_q;
    end
  end

  assign head_a = entry_a_q[read_ptr_q];
  assign head_b = entry_b_q[read_ptr_q];

endmodule
