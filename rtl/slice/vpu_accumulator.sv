// One complex accumulator of 2 x 42 bits behind its own clock gate. A load adds two products to each part in a
// single three-operand sum, so that the post-add and the accumulation share one carry-propagate adder, and it
// starts from zero at a block's first slot. A clear loads zero. With INVERTED set the registers hold the
// complement and the outputs give the true value.
module vpu_accumulator #(
  parameter bit INVERTED = 1'b0
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               load,
  input  logic               clear,
  input  logic               restart,
  input  logic signed [33:0] real_plus,
  input  logic signed [33:0] real_minus,
  input  logic signed [33:0] imag_first,
  input  logic signed [33:0] imag_second,
  output logic signed [41:0] real_value,
  output logic signed [41:0] imag_value
);

  logic gated_clk;

  vpu_clock_gate u_gate (
    .clk(clk),
    .enable(load | clear),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  logic [41:0] real_q;
  logic [41:0] imag_q;

  assign real_value = real_q ^ {42{INVERTED}};
  assign imag_value = imag_q ^ {42{INVERTED}};

  // sums
  logic signed [41:0] real_base;
  logic signed [41:0] imag_base;
  logic signed [41:0] real_sum;
  logic signed [41:0] imag_sum;

  assign real_base = restart ? 42'sd0 : real_value;
  assign imag_base = restart ? 42'sd0 : imag_value;
  assign real_sum = real_base + 42'(real_plus) - 42'(real_minus);
  assign imag_sum = imag_base + 42'(imag_first) + 42'(imag_second);

  always_ff @(posedge gated_clk) begin
    if (load) begin
      real_q <= real_sum ^ {42{INVERTED}};
      imag_q <= imag_sum ^ {42{INVERTED}};
    end else begin
      real_q <= {42{INVERTED}};
      imag_q <= {42{INVERTED}};
    end
  end

endmodule
