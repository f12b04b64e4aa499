// Lane B computes every slot a second time in unlike hardware. Every register, bus and memory word holds the
// complement of lane A's value: the arithmetic complements its operands on entry and its results on exit. The
// complex product comes from four 16 x 16 multipliers and a sum and difference (magnitude squared uses c = x and
// adds both squares), followed by the same rounding, accumulation, integration and write timing as lane A. The
// signature register absorbs the complemented words as they are written.
module vpu_lane_b (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // slot from the port registers, sample and coefficient complemented
  input  logic        slot_valid,
  input  logic        slot_first,
  input  logic [7:0]  slot_index,
  input  logic [1:0]  slot_code,
  input  logic        slot_integrate,
  input  logic [2:0]  slot_acc,
  input  logic        slot_dump,
  input  logic        slot_inject,
  input  logic [31:0] sample_inverted,
  input  logic [31:0] coef_inverted,

  // slice control
  input  logic        flush,
  input  logic        restore_start,
  input  logic        copy_permit,
  output logic        busy,

  // signature
  output logic [63:0] signature
);

  localparam int NUM_ACC = vpu_pkg::NUM_ACC;

  // slot pipeline, cycles 1 to 6
  logic [6:1] valid_q;
  logic [6:1] first_q;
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
    sample_q <= sample_inverted;
    coef_q <= coef_inverted;
  end

  // operand select, cycle 1
  // Only a selection happens here, so the complemented words pass without conversion.
  logic [15:0] sample_real_q;
  logic [15:0] sample_imag_q;
  logic [15:0] coef_real_q;
  logic [15:0] coef_imag_q;

  always_ff @(posedge clk) begin
    sample_real_q <= sample_q[31:16];
    sample_imag_q <= sample_q[15:0];
    coef_real_q <= magsq_q[1] ? sample_q[31:16] : coef_q[31:16];
    coef_imag_q <= magsq_q[1] ? sample_q[15:0] : coef_q[15:0];
  end

  // multipliers, cycles 2 and 3
  logic [31:0] real_real_q;
  logic [31:0] imag_imag_q;
  logic [31:0] real_imag_q;
  logic [31:0] imag_real_q;

  vpu_multiplier #(.WIDTH(16), .INVERTED(1'b1)) u_real_real (
    .clk(clk),
    .left(sample_real_q),
    .right(coef_real_q),
    .product(real_real_q)
  );

  vpu_multiplier #(.WIDTH(16), .INVERTED(1'b1)) u_imag_imag (
    .clk(clk),
    .left(sample_imag_q),
    .right(coef_imag_q),
    .product(imag_imag_q)
  );

  vpu_multiplier #(.WIDTH(16), .INVERTED(1'b1)) u_real_imag (
    .clk(clk),
    .left(sample_real_q),
    .right(coef_imag_q),
    .product(real_imag_q)
  );

  vpu_multiplier #(.WIDTH(16), .INVERTED(1'b1)) u_imag_real (
    .clk(clk),
    .left(sample_imag_q),
    .right(coef_real_q),
    .product(imag_real_q)
  );

  // products in true polarity
  logic signed [33:0] real_real;
  logic signed [33:0] imag_imag;
  logic signed [33:0] real_imag;
  logic signed [33:0] imag_real;

  assign real_real = 34'(signed'(~real_real_q));
  assign imag_imag = 34'(signed'(~imag_imag_q));
  assign real_imag = 34'(signed'(~real_imag_q));
  assign imag_real = 34'(signed'(~imag_real_q));

  // rounding helpers, saturating on the bits above the result
  function automatic logic [15:0] round_part(input logic signed [41:0] value);
    logic [27:0] upper;
    logic [15:0] result;
    upper = 28'((43'(value) + 43'sd16384) >>> 15);
    if (upper[27:15] == {13{upper[27]}}) begin
      result = upper[15:0];
    end else if (upper[27]) begin
      result = 16'h8000;
    end else begin
      result = 16'h7fff;
    end
    return result;
  endfunction

  function automatic logic [15:0] add_saturate_part(input logic [15:0] left, input logic [15:0] right);
    logic [16:0] sum;
    logic [15:0] result;
    sum = {left[15], left} + {right[15], right};
    if (sum[16] == sum[15]) begin
      result = sum[15:0];
    end else if (sum[16]) begin
      result = 16'h8000;
    end else begin
      result = 16'h7fff;
    end
    return result;
  endfunction

  // A magnitude is never negative, so its integration can only overflow upwards.
  function automatic logic [31:0] add_saturate_magnitude(input logic [31:0] magnitude, input logic [31:0] old);
    logic [32:0] sum;
    logic [31:0] result;
    sum = {magnitude[31], magnitude} + {old[31], old};
    if (sum[32] == sum[31]) begin
      result = sum[31:0];
    end else begin
      result = 32'h7fff_ffff;
    end
    return result;
  endfunction

  // sum and difference, rounding, cycle 4
  logic signed [34:0] product_real;
  logic signed [34:0] product_imag;
  logic [31:0] scratch_word;
  logic [31:0] scratch_word_q;

  assign product_real = magsq_q[4] ? real_real + imag_imag : real_real - imag_imag;
  assign product_imag = real_imag + imag_real;

  always_comb begin
    if (!magsq_q[4]) begin
      scratch_word = {round_part(42'(product_real)), round_part(42'(product_imag))};
    end else if (product_real[34:31] != 4'd0) begin
      scratch_word = 32'h7fff_ffff;
    end else begin
      scratch_word = product_real[31:0];
    end
  end

  always_ff @(posedge clk) begin
    scratch_word_q <= ~scratch_word;
  end

  // accumulators, cycle 4
  logic signed [41:0] acc_real [NUM_ACC];
  logic signed [41:0] acc_imag [NUM_ACC];

  for (genvar i = 0; i < NUM_ACC; i++) begin : g_acc
    logic load;
    logic clear;

    assign load = valid_q[4] & cmac_q[4] & (acc_q[4] == 3'(i)) & ~flush;
    assign clear = flush | (valid_q[4] & cmac_q[4] & first_q[4]);

    vpu_accumulator #(.INVERTED(1'b1)) u_acc (
      .clk(clk),
      .scan_en(scan_en),
      .load(load),
      .clear(clear),
      .restart(first_q[4]),
      .real_plus(real_real),
      .real_minus(imag_imag),
      .imag_first(real_imag),
      .imag_second(imag_real),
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
  logic [31:0] read_word_inverted;
  logic [31:0] write_word_inverted;
  logic [31:0] old_word;
  logic [31:0] new_word;
  logic [31:0] integrated_word;
  logic [31:0] output_true;

  assign old_word = ~read_word_inverted;
  assign new_word = ~scratch_word_q;

  always_comb begin
    if (!integrate_q[5]) begin
      integrated_word = new_word;
    end else if (magsq_q[5]) begin
      integrated_word = add_saturate_magnitude(new_word, old_word);
    end else begin
      integrated_word = {add_saturate_part(new_word[31:16], old_word[31:16]),
                         add_saturate_part(new_word[15:0], old_word[15:0])};
    end
  end

  always_comb begin
    if (!cmac_q[5]) begin
      output_true = integrated_word;
    end else if (dump_q[5]) begin
      output_true = {round_part(dump_real), round_part(dump_imag)};
    end else begin
      output_true = '0;
    end
  end

  // output word, cycle 6
  logic output_clk;
  logic [31:0] output_word_q;

  vpu_clock_gate u_output_gate (
    .clk(clk),
    .enable(valid_q[5]),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_word_q <= ~output_true;
  end

  // memories and copy engine
  vpu_copy_engine #(.CLEAR_WORD(32'hffff_ffff)) u_copy (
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
    .read_word(read_word_inverted),
    .write_valid(valid_q[5]),
    .write_address(index_q[5]),
    .write_word_next(~integrated_word),
    .write_word(write_word_inverted),
    .restore_start(restore_start),
    .busy(busy)
  );

  // signature, cycle 6
  // The register absorbs the complemented words, yet it starts from the same seed as lane A's and holds a true
  // signature, which differs from lane A's by the block constant.
  vpu_misr u_misr (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .absorb(valid_q[6]),
    .first(first_q[6]),
    .restart(flush),
    .data({output_word_q, write_word_inverted[31:1], write_word_inverted[0] ^ inject_q[6]}),
    .signature(signature)
  );

endmodule
