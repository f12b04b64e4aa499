// Memories and copy engine of one lane: the scratchpad (port A writes, port B reads) and the checkpoint bank. Each
// word that a slot reads through port B is captured at the macro, held for two cycles and written into the
// checkpoint at the same address if the block that left it there has committed; the same register feeds the lane's
// integration. After reset both memories are filled with CLEAR_WORD, and on a rollback the checkpoint is read back
// into the scratchpad through port A.
module vpu_copy_engine #(
  parameter logic [31:0] CLEAR_WORD = 32'h0000_0000
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // slot reads, cycle 0 to cycle 3
  input  logic        read_valid,
  input  logic [7:0]  read_address,
  input  logic        capture_enable,
  input  logic        hold_enable,

  // checkpoint copy, cycle 4
  input  logic        copy_valid,
  input  logic        copy_permit,
  input  logic [7:0]  copy_address,
  output logic [31:0] read_word,

  // slot writes, cycle 5
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_word_next,
  output logic [31:0] write_word,

  // restore and clear
  input  logic        restore_start,
  output logic        busy
);

  // sequencer for clear and restore
  logic clearing_q;
  logic restoring_q;
  logic [7:0] counter_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing_q <= 1'b1;
      restoring_q <= 1'b0;
      counter_q <= 8'd0;
    end else if (restore_start) begin
      restoring_q <= 1'b1;
      counter_q <= 8'd0;
    end else if (clearing_q || restoring_q) begin
      counter_q <= counter_q + 8'd1;
      if (counter_q == 8'd255) begin
        clearing_q <= 1'b0;
        restoring_q <= 1'b0;
      end
    end
  end

  // restore tail: checkpoint read, capture, scratchpad write
  logic restore_issued_q;
  logic restore_returned_q;
  logic restore_captured_q;
  logic [7:0] restore_returned_address_q;
  logic [7:0] restore_captured_address_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restore_issued_q <= 1'b0;
      restore_returned_q <= 1'b0;
      restore_captured_q <= 1'b0;
    end else begin
      restore_issued_q <= restoring_q;
      restore_returned_q <= restore_issued_q;
      restore_captured_q <= restore_returned_q;
    end
  end

  assign busy = clearing_q | restoring_q | restore_issued_q | restore_returned_q | restore_captured_q;

  // scratchpad port B
  logic read_enable_q;
  logic [7:0] read_address_q;
  logic [31:0] scratchpad_dout;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
  end

  // scratchpad port A
  logic port_a_enable_q;
  logic [7:0] port_a_address_q;
  logic port_a_data_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_a_enable_q <= 1'b0;
    end else begin
      port_a_enable_q <= clearing_q | restore_captured_q | write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing_q) begin
      port_a_address_q <= counter_q;
    end else if (restore_captured_q) begin
      port_a_address_q <= restore_captured_address_q;
    end else begin
      port_a_address_q <= write_address;
    end
  end

  vpu_clock_gate u_port_a_data_gate (
    .clk(clk),
    .enable(clearing_q | restore_captured_q | write_valid),
    .test_enable(scan_en),
    .gated_clk(port_a_data_clk)
  );

  logic [31:0] restored_word_q;

  always_ff @(posedge port_a_data_clk) begin
    if (clearing_q) begin
      write_word <= CLEAR_WORD;
    end else if (restore_captured_q) begin
      write_word <= restored_word_q;
    end else begin
      write_word <= write_word_next;
    end
  end

  vpu_sram_tp u_scratchpad (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(port_a_enable_q),
    .write_addr(port_a_address_q),
    .write_data(write_word),
    .read_enable(read_enable_q),
    .read_addr(read_address_q),
    .read_data(scratchpad_dout)
  );

  // read word capture and hold
  // The macro's clock-to-output leaves about 1 ns of the cycle, so the word goes straight into a register at the
  // macro, and the enable acts through the clock gate rather than a multiplexer in front of it.
  logic capture_clk;
  logic hold_clk;
  logic [31:0] captured_word_q;
  logic [31:0] held_word_q;

  vpu_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_enable),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_word_q <= scratchpad_dout;
  end

  vpu_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_enable),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_word_q <= captured_word_q;
  end

  // checkpoint port
  logic checkpoint_enable_q;
  logic checkpoint_write_q;
  logic [7:0] checkpoint_address_q;
  logic checkpoint_data_clk;
  logic [31:0] checkpoint_data_q;
  logic [31:0] checkpoint_dout;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checkpoint_enable_q <= 1'b0;
      checkpoint_write_q <= 1'b0;
    end else begin
      checkpoint_enable_q <= clearing_q | restoring_q | (copy_valid & copy_permit);
      checkpoint_write_q <= ~restoring_q;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing_q || restoring_q) begin
      checkpoint_address_q <= counter_q;
    end else begin
      checkpoint_address_q <= copy_address;
    end
  end

  vpu_clock_gate u_checkpoint_data_gate (
    .clk(clk),
    .enable(clearing_q | copy_valid),
    .test_enable(scan_en),
    .gated_clk(checkpoint_data_clk)
  );

  always_ff @(posedge checkpoint_data_clk) begin
    if (clearing_q) begin
      checkpoint_data_q <= CLEAR_WORD;
    end else begin
      checkpoint_data_q <= held_word_q;
    end
  end

  assign read_word = checkpoint_data_q;

  vpu_sram_sp u_checkpoint (
    .clk(clk),
    .scan_en(scan_en),
    .enable(checkpoint_enable_q),
    .write(checkpoint_write_q),
    .addr(checkpoint_address_q),
    .wdata(checkpoint_data_q),
    .rdata(checkpoint_dout)
  );

  // restore capture at the checkpoint macro
  logic restore_capture_clk;

  vpu_clock_gate u_restore_capture_gate (
    .clk(clk),
    .enable(restore_returned_q),
    .test_enable(scan_en),
    .gated_clk(restore_capture_clk)
  );

  always_ff @(posedge restore_capture_clk) begin
    restored_word_q <= checkpoint_dout;
  end

  always_ff @(posedge clk) begin
    restore_returned_address_q <= checkpoint_address_q;
    restore_captured_address_q <= restore_returned_address_q;
  end

endmodule
