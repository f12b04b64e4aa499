// 32-bit wrapping event counter
module vpu_event_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        count,
  output logic [31:0] value
);

  // The count is split at bit 16, and the carry into the upper half comes from a register that is set while the lower
  // half holds all ones, so that no 32-bit carry chain lies in one cycle.
  logic low_full_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      value <= 32'd0;
      low_full_q <= 1'b0;
    end else if (count) begin
      value[15:0] <= value[15:0] + 16'd1;
      low_full_q <= value[15:0] == 16'hfffe;
      if (low_full_q) begin
        value[31:16] <= value[31:16] + 16'd1;
      end
    end
  end

endmodule
