// Reference model of the lanes, the signatures and the verdict

function automatic logic [15:0] saturate16(input longint value);
  if (value > 64'sd32767) return 16'h7fff;
  if (value < -64'sd32768) return 16'h8000;
  return value[15:0];
endfunction

function automatic logic [31:0] saturate32(input longint value);
  if (value > 64'sd2147483647) return 32'h7fff_ffff;
  if (value < -64'sd2147483648) return 32'h8000_0000;
  return value[31:0];
endfunction

function automatic logic [15:0] round_part(input longint value);
  return saturate16((value + 64'sd16384) >>> 15);
endfunction

function automatic longint upper_part(input logic [31:0] word);
  return {{48{word[31]}}, word[31:16]};
endfunction

function automatic longint lower_part(input logic [31:0] word);
  return {{48{word[15]}}, word[15:0]};
endfunction

function automatic longint whole_word(input logic [31:0] word);
  return {{32{word[31]}}, word};
endfunction

function automatic logic [31:0] magnitude_squared(input logic [31:0] sample);
  longint sum;
  sum = upper_part(sample) * upper_part(sample) + lower_part(sample) * lower_part(sample);
  if (sum > 64'sd2147483647) return 32'h7fff_ffff;
  return sum[31:0];
endfunction

function automatic logic [31:0] integrate_word(input logic [1:0] op, input logic [31:0] word, input logic [31:0] old);
  if (op == OP_MAGSQ) return saturate32(whole_word(word) + whole_word(old));
  return {saturate16(upper_part(word) + upper_part(old)), saturate16(lower_part(word) + lower_part(old))};
endfunction

function automatic logic [63:0] signature_step(input logic [63:0] state, input logic [63:0] data);
  logic [63:0] next;
  next = {state[62:0], state[63]} ^ data;
  if (state[63]) next = next ^ 64'h1a;
  return next;
endfunction

function automatic logic [63:0] signature_constant();
  logic [63:0] state;
  state = 64'd0;
  for (int slot = 0; slot < SLOTS; slot++) state = signature_step(state, {64{1'b1}});
  return state;
endfunction

// test data

function automatic logic [31:0] mix32(input logic [31:0] value);
  logic [31:0] hash;
  hash = value;
  hash = hash ^ (hash >> 16);
  hash = hash * 32'h7feb_352d;
  hash = hash ^ (hash >> 15);
  hash = hash * 32'h846c_a68b;
  hash = hash ^ (hash >> 16);
  return hash;
endfunction

// One part in four is an extreme value, so products, sums and integration saturate often.
function automatic logic [15:0] shape_part(input logic [31:0] hash);
  case (hash[31:28])
    4'd0: return 16'h8000;
    4'd1: return 16'h7fff;
    4'd2: return 16'h8001;
    4'd3: return {{6{hash[9]}}, hash[9:0]};
    default: return hash[15:0];
  endcase
endfunction

function automatic logic [31:0] shape_word(input logic [31:0] hash);
  logic [31:0] second;
  second = mix32(hash ^ 32'h5bd1_e995);
  return {shape_part(hash), shape_part(second)};
endfunction

function automatic logic [31:0] sample_hash(input int block, input int slot, input int channel);
  return mix32(data_key ^ (block * 32'h9e37_79b9) ^ (slot * 32'h85eb_ca6b) ^ (channel * 32'hc2b2_ae35));
endfunction

function automatic logic [31:0] coef_word(input logic [31:0] key, input int index);
  return shape_word(mix32(key ^ (index * 32'h27d4_eb2f) ^ 32'h1656_67b1));
endfunction

// Rounding boundaries: 16384 rounds up to 1 and 16383 down to 0, -16384 to 0 and -16385 to -1, so an
// error of either sign in any low bit shows in one of them.
function automatic logic [15:0] boundary_part(input logic [1:0] choice);
  case (choice)
    2'd0: return 16'sd16384;
    2'd1: return 16'sd16383;
    2'd2: return -16'sd16384;
    default: return -16'sd16385;
  endcase
endfunction

// unit coefficients (1, j, -1, -j) keep every product exact and invertible
function automatic logic [31:0] unit_coef(input logic [31:0] key, input int index);
  case (mix32(key ^ index)[1:0])
    2'd0: return {16'sd1, 16'sd0};
    2'd1: return {16'sd0, 16'sd1};
    2'd2: return {-16'sd1, 16'sd0};
    default: return {16'sd0, -16'sd1};
  endcase
endfunction

function automatic logic [31:0] small_word(input logic [31:0] hash);
  return {16'(($signed({1'b0, hash[23:16]}) % 201) - 100), 16'(($signed({1'b0, hash[7:0]}) % 201) - 100)};
endfunction

// The sample whose product with a unit coefficient is (target_i, target_q).
function automatic logic [31:0] unit_quotient(input longint target_i, input longint target_q, input logic [31:0] coef);
  if (coef == {16'sd1, 16'sd0}) return {target_i[15:0], target_q[15:0]};
  if (coef == {16'sd0, 16'sd1}) return {target_q[15:0], 16'(-target_i)};
  if (coef == {-16'sd1, 16'sd0}) return {16'(-target_i), 16'(-target_q)};
  return {16'(-target_q), target_i[15:0]};
endfunction

// Mode 1 (CMAC): small samples, and the last sample of each accumulator's slots brings its sum exactly onto
// a rounding boundary. Mode 2 (CMUL): every part sits on a boundary. Both need the unit coefficient table.
function automatic logic [31:0] sample_word(input int block, input int slot, input int channel);
  logic [31:0] hash;
  logic [31:0] word;
  longint sum_i;
  longint sum_q;
  int mode;
  hash = sample_hash(block, slot, channel);
  mode = data_mode.exists(block) ? data_mode[block] : 0;
  if (mode == 2) return {boundary_part(hash[1:0]), boundary_part(hash[9:8])};
  if (mode != 1) return shape_word(hash);
  if (slot + num_acc < SLOTS) return small_word(hash);
  sum_i = 0;
  sum_q = 0;
  for (int other = slot % num_acc; other < slot; other += num_acc) begin
    word = small_word(sample_hash(block, other, channel));
    sum_i += upper_part(word) * upper_part(coef_model[other]) - lower_part(word) * lower_part(coef_model[other]);
    sum_q += upper_part(word) * lower_part(coef_model[other]) + lower_part(word) * upper_part(coef_model[other]);
  end
  return unit_quotient(upper_part({boundary_part(hash[1:0]), 16'd0}) - sum_i,
                       upper_part({boundary_part(hash[9:8]), 16'd0}) - sum_q, coef_model[slot]);
endfunction

// Computes every word, both signatures and the verdict of one block attempt. The base is the
// scratchpad content that the attempt integrates onto: the committed state, or the words of the
// attempt before it when that one is still waiting for its verdict and is expected to commit.
function automatic void compute_attempt(input int entry, input int block, input logic [1:0] op, input bit integrate,
                                        input bit inject, input bit inject_lane, input int inject_slot,
                                        input int base_entry);
  longint accumulator_i [8];
  longint accumulator_q [8];
  logic [63:0] signature_a;
  logic [63:0] signature_b;
  logic [63:0] input_a;
  logic [63:0] input_b;
  logic [31:0] sample;
  logic [31:0] coef;
  logic [31:0] old;
  logic [31:0] word;
  logic [31:0] out;
  longint product_i;
  longint product_q;
  int acc;
  bit dump;
  logic [3:0] fail_mask;

  fail_mask = 4'd0;
  for (int channel = 0; channel < SLICES; channel++) begin
    for (int index = 0; index < 8; index++) begin
      accumulator_i[index] = 0;
      accumulator_q[index] = 0;
    end
    signature_a = MISR_SEED;
    signature_b = MISR_SEED;

    for (int slot = 0; slot < SLOTS; slot++) begin
      sample = sample_word(block, slot, channel);
      coef = coef_model[slot];
      old = (base_entry < 0) ? committed[channel][slot] : att_scratch[base_entry][channel][slot];

      product_i = upper_part(sample) * upper_part(coef) - lower_part(sample) * lower_part(coef);
      product_q = upper_part(sample) * lower_part(coef) + lower_part(sample) * upper_part(coef);
      if (op == OP_MAGSQ) word = magnitude_squared(sample);
      else word = {round_part(product_i), round_part(product_q)};
      if (integrate) word = integrate_word(op, word, old);

      acc = slot % num_acc;
      if (op == OP_CMAC) begin
        accumulator_i[acc] += product_i;
        accumulator_q[acc] += product_q;
      end
      dump = (op != OP_CMAC) || (slot >= SLOTS - num_acc);
      if (op == OP_CMAC) out = {round_part(accumulator_i[acc]), round_part(accumulator_q[acc])};
      else out = word;
      if (!dump) out = 32'd0;

      att_scratch[entry][channel][slot] = word;
      att_out[entry][channel][slot] = out;

      input_a = {out, word};
      input_b = {dump ? ~out : 32'hffff_ffff, ~word};
      if (inject && slot == inject_slot) begin
        if (inject_lane) input_b[0] = ~input_b[0];
        else input_a[0] = ~input_a[0];
      end
      signature_a = signature_step(signature_a, input_a);
      signature_b = signature_step(signature_b, input_b);
    end

    if (signature_a != (signature_b ^ misr_k)) fail_mask[channel] = 1'b1;
  end

  att_block[entry] = block;
  att_op[entry] = op;
  att_integrate[entry] = integrate;
  att_inject[entry] = inject;
  att_fail_mask[entry] = fail_mask;
  att_commit[entry] = (fail_mask == 4'd0);
  att_complete[entry] = 1'b0;
endfunction
