// Result FIFO at the east edge, sixteen 128-bit beats: a clock-gated bank of fifteen and the output register.
// Beats are written from the capture registers beside the slices into the bank, and the head moves into the output
// register, which drives the result stream. The last beat of each block is held there until its verdict has
// arrived and then leaves with rs_last and rs_ok. The distributor stops accepting samples while the free space is
// below the round trip of a sample to this FIFO.
module vpu_result_fifo #(
  parameter int ROUND_TRIP = 14
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // beats from the capture registers
  input  logic         write_valid,
  input  logic         write_last,
  input  logic [127:0] write_data,

  // verdict
  input  logic         verdict_valid,
  input  logic         verdict_commit,

  // result stream
  output logic [127:0] rs_data,
  output logic         rs_valid,
  input  logic         rs_ready,
  output logic         rs_last,
  output logic         rs_ok,

  // free space at least the round trip
  output logic         space
);

  localparam int BANK = 15;
  localparam int THRESHOLD = BANK + 1 - ROUND_TRIP;

  // output register
  logic         out_valid_q;
  logic         out_last_q;
  logic         out_done_q;
  logic         out_ok_q;
  logic [127:0] out_data_q;

  // bank state
  logic [3:0]  write_ptr_q;
  logic [3:0]  read_ptr_q;
  logic [3:0]  count_q;
  logic [3:0]  count_next;
  logic [BANK-1:0] last_q;
  logic [BANK-1:0] done_q;
  logic [BANK-1:0] ok_q;
  logic [15:0] last_entry;
  logic [15:0] done_entry;
  logic [15:0] ok_entry;
  logic        pop;
  logic        load;
  logic        out_valid_next;
  logic [4:0]  total_next;

  // A last beat waits in the output register until done.
  assign rs_valid = out_valid_q & (~out_last_q | out_done_q);
  assign rs_last = out_valid_q & out_last_q;
  assign rs_ok = rs_last & out_ok_q;
  assign rs_data = out_data_q;

  // rs_ready arrives late, so it meets the head move in a single gate ahead of the 128 load enables.
  logic load_empty;
  logic load_taken;

  assign pop = rs_valid & rs_ready;
  assign load_empty = (count_q != 4'd0) & ~out_valid_q;
  assign load_taken = (count_q != 4'd0) & rs_valid;
  assign load = load_empty | (load_taken & rs_ready);
  assign count_next = count_q + {3'd0, write_valid} - {3'd0, load};
  assign out_valid_next = load | (out_valid_q & ~pop);
  assign total_next = {1'b0, count_next} + {4'd0, out_valid_next};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr_q <= 4'd0;
      read_ptr_q <= 4'd0;
      count_q <= 4'd0;
      out_valid_q <= 1'b0;
      space <= 1'b0;
    end else begin
      count_q <= count_next;
      out_valid_q <= out_valid_next;
      space <= total_next <= 5'(THRESHOLD);
      if (write_valid) begin
        write_ptr_q <= (write_ptr_q == 4'(BANK - 1)) ? 4'd0 : write_ptr_q + 4'd1;
      end
      if (load) begin
        read_ptr_q <= (read_ptr_q == 4'(BANK - 1)) ? 4'd0 : read_ptr_q + 4'd1;
      end
    end
  end

  // verdict association
  // The last beat of a block is written two cycles before the block's verdict is registered (E+2 against E+4), so the
  // verdict always finds its beat waiting, in the bank or already in the output register.
  logic       awaiting_q;
  logic [3:0] awaiting_ptr_q;
  logic       awaiting_out_q;
  logic       awaiting_load;

  assign awaiting_load = load & ~awaiting_out_q & (read_ptr_q == awaiting_ptr_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      awaiting_q <= 1'b0;
      awaiting_ptr_q <= 4'd0;
      awaiting_out_q <= 1'b0;
    end else if (write_valid && write_last) begin
      awaiting_q <= 1'b1;
      awaiting_ptr_q <= write_ptr_q;
      awaiting_out_q <= 1'b0;
    end else if (verdict_valid) begin
      awaiting_q <= 1'b0;
      awaiting_out_q <= 1'b0;
    end else if (awaiting_q && awaiting_load) begin
      awaiting_out_q <= 1'b1;
    end
  end

  // per-beat flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_q <= '0;
      done_q <= '0;
      ok_q <= '0;
    end else begin
      if (write_valid) begin
        last_q[write_ptr_q] <= write_last;
        done_q[write_ptr_q] <= 1'b0;
        ok_q[write_ptr_q] <= 1'b0;
      end
      if (verdict_valid && !awaiting_out_q) begin
        done_q[awaiting_ptr_q] <= 1'b1;
        ok_q[awaiting_ptr_q] <= verdict_commit;
      end
    end
  end

  // The pointers wrap after entry 14, so entry 15 of the read multiplexers is never selected. It is tied to zero to
  // keep every index in range.
  assign last_entry = {1'b0, last_q};
  assign done_entry = {1'b0, done_q};
  assign ok_entry = {1'b0, ok_q};

  // clock-gated bank, one gate per beat
  logic [127:0] beat_data [16];

  assign beat_data[15] = 128'd0;

  for (genvar i = 0; i < BANK; i++) begin : g_beat
    logic         gated_clk;
    logic [127:0] beat_q;

    vpu_clock_gate u_gate (
      .clk(clk),
      .enable(write_valid && write_ptr_q == 4'(i)),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      beat_q <= write_data;
    end

    assign beat_data[i] = beat_q;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_last_q <= 1'b0;
      out_done_q <= 1'b0;
      out_ok_q <= 1'b0;
    end else begin
      if (load) begin
        out_last_q <= last_entry[read_ptr_q];
        out_done_q <= done_entry[read_ptr_q];
        out_ok_q <= ok_entry[read_ptr_q];
      end
      if (verdict_valid && (awaiting_out_q || awaiting_load)) begin
        out_done_q <= 1'b1;
        out_ok_q <= verdict_commit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data_q <= beat_data[read_ptr_q];
    end
  end

endmodule
