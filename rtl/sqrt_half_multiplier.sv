// rnd(value * 23170, 15): a product by 1/sqrt(2) in the twiddle format
module sqrt_half_multiplier #(
  parameter int WIDTH = 17
) (
  input  logic signed [WIDTH-1:0] value,
  output logic signed [WIDTH-1:0] result
);

  localparam logic signed [15:0] SQRT_HALF = 16'sd23170;

  logic signed [WIDTH+16:0] product;
  logic signed [WIDTH+16:0] rounded;

  assign product = (WIDTH + 17)'(value) * (WIDTH + 17)'(SQRT_HALF);
  assign rounded = (product + (WIDTH + 17)'(16384)) >>> 15;
  assign result = rounded[WIDTH-1:0];

endmodule
