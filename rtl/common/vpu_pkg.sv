package vpu_pkg;

  // sizing
  localparam int NUM_ACC = 2;
  localparam int BLOCK_LEN = 256;

  // operation codes
  localparam logic [1:0] OP_CMUL = 2'd0;
  localparam logic [1:0] OP_MAGSQ = 2'd1;
  localparam logic [1:0] OP_CMAC = 2'd2;

  // signature register
  localparam logic [63:0] MISR_SEED = 64'h0123_4567_89ab_cdef;

  function automatic logic [63:0] misr_step(input logic [63:0] state, input logic [63:0] data);
    logic [63:0] next;
    next = {state[62:0], state[63]} ^ data;
    next[1] = next[1] ^ state[63];
    next[3] = next[3] ^ state[63];
    next[4] = next[4] ^ state[63];
    return next;
  endfunction

  // Lane B absorbs the complement of every word that lane A absorbs, so its final signature differs from
  // lane A's by this constant: the response to one block of all-ones words from a zero state.
  function automatic logic [63:0] misr_k();
    logic [63:0] state;
    state = 64'd0;
    for (int slot = 0; slot < BLOCK_LEN; slot++) begin
      state = misr_step(state, {64{1'b1}});
    end
    return state;
  endfunction

  localparam logic [63:0] MISR_K = misr_k();

endpackage
