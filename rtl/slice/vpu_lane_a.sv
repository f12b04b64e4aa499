// Lane A computes every slot in true polarity. It forms the complex product with three 17 x 17 multipliers on
// pre-added operands (magnitude squared reuses them with the conjugate sample as the coefficient), rounds and
// accumulates the product in cycle 4, adds the word that the previous block left at the same address when
// integrating in cycle 5, and writes the scratchpad and the output word in cycle 6, where its signature register
// absorbs both.
module vpu_lane_a (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // slot from the port registers
  input  logic        slot_valid,
  input  logic        slot_first,
  input  logic        slot_last,
  input  logic [7:0]  slot_index,
  input  logic [1:0]  slot_code,
  input  logic        slot_integrate,
  input  logic [2:0]  slot_acc,
  input  logic        slot_dump,
  input  logic        slot_inject,
  input  logic [31:0] sample,
  input  logic [31:0] coef,

  // slice control
  input  logic        flush,
  input  logic        restore_start,
  input  logic        copy_permit,
  output logic        busy,
  output logic        block_end,

  // output word and signature
  output logic        output_valid,
  output logic        output_last,
  output logic [31:0] output_word,
  output logic [63:0] signature
);

  localparam int NUM_ACC = vpu_pkg::NUM_ACC;

  // slot pipeline, cycles 1 to 6
  logic [6:1] valid_q;
  logic [6:1] first_q;
  logic [6:1] last_q;
  logic [6:1] inject_q;
  logic [5:1] integrate_q;
  logic [5:1] dump_q;
  logic [5:1] magsq_q;
  logic [5:1] cmac_q;
  logic [2:0] acc_q [1:5];
  logic [7:0] index_q [1:5];

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[5:1], slot_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_q <= {first_q[5:1], slot_first};
    last_q <= {last_q[5:1], slot_last};
    inject_q <= {inject_q[5:1], slot_inject};
    integrate_q <= {integrate_q[4:1], slot_integrate};
    dump_q <= {dump_q[4:1], slot_dump};
    magsq_q <= {magsq_q[4:1], slot_code == vpu_pkg::OP_MAGSQ};
    cmac_q <= {cmac_q[4:1], slot_code == vpu_pkg::OP_CMAC};
    acc_q[1] <= slot_acc;
    index_q[1] <= slot_index;
    for (int stage = 2; stage <= 5; stage++) begin
      acc_q[stage] <= acc_q[stage - 1];
      index_q[stage] <= index_q[stage - 1];
    end
  end

  // lane input registers, cycle 1
  logic [31:0] sample_q;
  logic [31:0] coef_q;

  always_ff @(posedge clk) begin
    sample_q <= sample;
    coef_q <= coef;
  end

  // pre-adds, cycle 1
  logic signed [16:0] sample_real;
  logic signed [16:0] sample_imag;
  logic signed [16:0] coef_real;
  logic signed [16:0] coef_imag;

  assign sample_real = {sample_q[31], sample_q[31:16]};
  assign sample_imag = {sample_q[15], sample_q[15:0]};
  assign coef_real = {coef_q[31], coef_q[31:16]};
  assign coef_imag = {coef_q[15], coef_q[15:0]};

  // Magnitude squared takes c = conj(x), so that k1 - k3 = xr^2 + xi^2. The imaginary part is not used, and k2
  // keeps its product operands because -xi - xr would overflow 17 bits at xr = xi = -32768.
  logic signed [16:0] k1_left_q;
  logic signed [16:0] k1_right_q;
  logic signed [16:0] k2_left_q;
  logic signed [16:0] k2_right_q;
  logic signed [16:0] k3_left_q;
  logic signed [16:0] k3_right_q;

  always_ff @(posedge clk) begin
    k1_left_q <= magsq_q[1] ? sample_real : coef_real;
    k1_right_q <= sample_real + sample_imag;
    k2_left_q <= sample_real;
    k2_right_q <= coef_imag - coef_real;
    k3_left_q <= sample_imag;
    k3_right_q <= magsq_q[1] ? sample_real - sample_imag : coef_real + coef_imag;
  end

  // multipliers, cycles 2 and 3
  logic signed [33:0] k1_q;
  logic signed [33:0] k2_q;
  logic signed [33:0] k3_q;

  vpu_multiplier #(.WIDTH(17), .INVERTED(1'b0)) u_k1 (
    .clk(clk),
    .left(k1_left_q),
    .right(k1_right_q),
    .product(k1_q)
  );

  vpu_multiplier #(.WIDTH(17), .INVERTED(1'b0)) u_k2 (
    .clk(clk),
    .left(k2_left_q),
    .right(k2_right_q),
    .product(k2_q)
  );

  vpu_multiplier #(.WIDTH(17), .INVERTED(1'b0)) u_k3 (
    .clk(clk),
    .left(k3_left_q),
    .right(k3_right_q),
    .product(k3_q)
  );

  // rounding helpers
  function automatic logic [15:0] round_part(input logic signed [41:0] value);
    logic signed [27:0] quotient;
    logic [15:0] result;
    quotient = 28'((43'(value) + 43'sd16384) >>> 15);
    if (quotient > 28'sd32767) begin
      result = 16'h7fff;
    end else if (quotient < -28'sd32768) begin
      result = 16'h8000;
    end else begin
      result = quotient[15:0];
    end
    return result;
  endfunction

  function automatic logic [15:0] add_saturate_part(input logic signed [15:0] left, input logic signed [15:0] right);
    logic signed [16:0] sum;
    logic [15:0] result;
    sum = left + right;
    if (sum > 17'sd32767) begin
      result = 16'h7fff;
    end else if (sum < -17'sd32768) begin
      result = 16'h8000;
    end else begin
      result = sum[15:0];
    end
    return result;
  endfunction

  // A magnitude is never negative, so its integration can only saturate upwards.
  function automatic logic [31:0] add_saturate_magnitude(input logic signed [31:0] magnitude,
                                                         input logic signed [31:0] old);
    logic signed [32:0] sum;
    logic [31:0] result;
    sum = magnitude + old;
    if (sum > 33'sd2147483647) begin
      result = 32'h7fff_ffff;
    end else begin
      result = sum[31:0];
    end
    return result;
  endfunction

  // post-add and rounding, cycle 4
  logic signed [34:0] product_real;
  logic signed [34:0] product_imag;
  logic [31:0] scratch_word_q;

  assign product_real = k1_q - k3_q;
  assign product_imag = k1_q + k2_q;

  always_ff @(posedge clk) begin
    if (magsq_q[4]) begin
      scratch_word_q <= (product_real > 35'sd2147483647) ? 32'h7fff_ffff : product_real[31:0];
    end else begin
      scratch_word_q <= {round_part(42'(product_real)), round_part(42'(product_imag))};
    end
  end

  // accumulators, cycle 4
  logic signed [41:0] acc_real [NUM_ACC];
  logic signed [41:0] acc_imag [NUM_ACC];

  for (genvar i = 0; i < NUM_ACC; i++) begin : g_acc
    logic load;
    logic clear;

    assign load = valid_q[4] & cmac_q[4] & (acc_q[4] == 3'(i)) & ~flush;
    assign clear = flush | (valid_q[4] & cmac_q[4] & first_q[4]);

    vpu_accumulator #(.INVERTED(1'b0)) u_acc (
      .clk(clk),
      .scan_en(scan_en),
      .load(load),
      .clear(clear),
      .restart(first_q[4]),
      .real_plus(k1_q),
      .real_minus(k3_q),
      .imag_first(k1_q),
      .imag_second(k2_q),
      .real_value(acc_real[i]),
      .imag_value(acc_imag[i])
    );
  end

  // accumulator dump, cycle 5
  logic signed [41:0] dump_real;
  logic signed [41:0] dump_imag;

  always_comb begin
    dump_real = '0;
    dump_imag = '0;
    for (int i = 0; i < NUM_ACC; i++) begin
      if (acc_q[5] == 3'(i)) begin
        dump_real = acc_real[i];
        dump_imag = acc_imag[i];
      end
    end
  end

  // integration, cycle 5
  logic [31:0] read_word;
  logic [31:0] write_word;
  logic [31:0] integrated_word;
  logic [31:0] output_next;

  always_comb begin
    if (!integrate_q[5]) begin
      integrated_word = scratch_word_q;
    end else if (magsq_q[5]) begin
      integrated_word = add_saturate_magnitude(scratch_word_q, read_word);
    end else begin
      integrated_word = {add_saturate_part(scratch_word_q[31:16], read_word[31:16]),
                         add_saturate_part(scratch_word_q[15:0], read_word[15:0])};
    end
  end

  always_comb begin
    if (!cmac_q[5]) begin
      output_next = integrated_word;
    end else if (dump_q[5]) begin
      output_next = {round_part(dump_real), round_part(dump_imag)};
    end else begin
      output_next = '0;
    end
  end

  // output word, cycle 6
  logic output_clk;

  vpu_clock_gate u_output_gate (
    .clk(clk),
    .enable(valid_q[5] | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!reset_n) begin
      output_word <= '0;
    end else begin
      output_word <= output_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      output_last <= 1'b0;
    end else begin
      output_valid <= valid_q[5] & (~cmac_q[5] | dump_q[5]);
      output_last <= valid_q[5] & last_q[5];
    end
  end

  // memories and copy engine
  vpu_copy_engine #(.CLEAR_WORD(32'h0000_0000)) u_copy (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .read_valid(slot_valid),
    .read_address(slot_index),
    .capture_enable(valid_q[2]),
    .hold_enable(valid_q[3]),
    .copy_valid(valid_q[4]),
    .copy_permit(copy_permit),
    .copy_address(index_q[4]),
    .read_word(read_word),
    .write_valid(valid_q[5]),
    .write_address(index_q[5]),
    .write_word_next(integrated_word),
    .write_word(write_word),
    .restore_start(restore_start),
    .busy(busy)
  );

  // signature, cycle 6
  vpu_misr u_misr (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .absorb(valid_q[6]),
    .first(first_q[6]),
    .restart(flush),
    .data({output_word, write_word[31:1], write_word[0] ^ inject_q[6]}),
    .signature(signature)
  );

  assign block_end = valid_q[6] & last_q[6];

endmodule
