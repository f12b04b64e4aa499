// Signed multiplier split over two cycles. The right operand is cut into a signed high part and an unsigned low
// byte, the two partial products are registered, and the second cycle adds them into the registered product.
// With INVERTED set the operands, the partial products and the product are all held as complements, as lane B
// requires, and the arithmetic takes the true values in between.
module vpu_multiplier #(
  parameter int WIDTH = 17,
  parameter bit INVERTED = 1'b0
) (
  input  logic                 clk,
  input  logic [WIDTH-1:0]     left,
  input  logic [WIDTH-1:0]     right,
  output logic [2*WIDTH-1:0]   product
);

  localparam int LOW_WIDTH = 8;
  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;
  localparam int HIGH_PRODUCT_WIDTH = WIDTH + HIGH_WIDTH;
  localparam int LOW_PRODUCT_WIDTH = WIDTH + LOW_WIDTH;

  // operands on entry
  logic signed [WIDTH-1:0] left_value;
  logic signed [HIGH_WIDTH-1:0] right_high;
  logic signed [LOW_WIDTH:0] right_low;

  assign left_value = left ^ {WIDTH{INVERTED}};
  assign right_high = right[WIDTH-1:LOW_WIDTH] ^ {HIGH_WIDTH{INVERTED}};
  assign right_low = {1'b0, right[LOW_WIDTH-1:0] ^ {LOW_WIDTH{INVERTED}}};

  // partial products
  logic signed [HIGH_PRODUCT_WIDTH-1:0] high_product;
  logic signed [LOW_PRODUCT_WIDTH-1:0] low_product;
  logic [HIGH_PRODUCT_WIDTH-1:0] high_q;
  logic [LOW_PRODUCT_WIDTH-1:0] low_q;

  assign high_product = left_value * right_high;
  assign low_product = left_value * right_low;

  always_ff @(posedge clk) begin
    high_q <= high_product ^ {HIGH_PRODUCT_WIDTH{INVERTED}};
    low_q <= low_product ^ {LOW_PRODUCT_WIDTH{INVERTED}};
  end

  // final add
  logic signed [HIGH_PRODUCT_WIDTH-1:0] high_value;
  logic signed [LOW_PRODUCT_WIDTH-1:0] low_value;
  logic signed [2*WIDTH-1:0] sum;

  assign high_value = high_q ^ {HIGH_PRODUCT_WIDTH{INVERTED}};
  assign low_value = low_q ^ {LOW_PRODUCT_WIDTH{INVERTED}};
  assign sum = ((2 * WIDTH)'(high_value) <<< LOW_WIDTH) + (2 * WIDTH)'(low_value);

  always_ff @(posedge clk) begin
    product <= sum ^ {(2 * WIDTH){INVERTED}};
  end

endmodule
