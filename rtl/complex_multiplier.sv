// Two-stage complex product a * b, or a * conj(b), with b recoded. The first
// stage registers the carry-save pairs, the second the sums. A rounding
// constant can be folded into the compression, and SHIFT low bits of the sums
// are dropped.
module complex_multiplier #(
  parameter int               A_WIDTH = 16,
  parameter int               B_WIDTH = 16,
  parameter int               WIDTH = 33,
  parameter int               SHIFT = 0,
  parameter bit               CONJUGATE = 1'b0,
  parameter logic [WIDTH-1:0] ROUNDING = '0
) (
  input  logic                   clk,
  input  logic [2*A_WIDTH-1:0]   a,
  input  logic [2*B_WIDTH-1:0]   b,
  output logic [WIDTH-SHIFT-1:0] product_i,
  output logic [WIDTH-SHIFT-1:0] product_q
);

  localparam logic [1:0] NEGATE_I = CONJUGATE ? 2'b00 : 2'b10;
  localparam logic [1:0] NEGATE_Q = CONJUGATE ? 2'b01 : 2'b00;

  logic [A_WIDTH-1:0] a_i;
  logic [A_WIDTH-1:0] a_q;
  logic [B_WIDTH-1:0] b_i;
  logic [B_WIDTH-1:0] b_q;
  logic [WIDTH-1:0]   sum_i_next;
  logic [WIDTH-1:0]   carry_i_next;
  logic [WIDTH-1:0]   sum_q_next;
  logic [WIDTH-1:0]   carry_q_next;
  logic [WIDTH-1:0]   sum_i;
  logic [WIDTH-1:0]   carry_i;
  logic [WIDTH-1:0]   sum_q;
  logic [WIDTH-1:0]   carry_q;
  logic [WIDTH-1:0]   total_i;
  logic [WIDTH-1:0]   total_q;

  assign a_i = a[A_WIDTH-1:0];
  assign a_q = a[2*A_WIDTH-1:A_WIDTH];
  assign b_i = b[B_WIDTH-1:0];
  assign b_q = b[2*B_WIDTH-1:B_WIDTH];

  // real part: a_i*b_i -+ a_q*b_q
  product_compressor #(
    .TERMS              (2),
    .MULTIPLICAND_WIDTH (A_WIDTH),
    .MULTIPLIER_WIDTH   (B_WIDTH),
    .WIDTH              (WIDTH),
    .NEGATE             (NEGATE_I),
    .CONSTANT           (ROUNDING)
  ) u_real (
    .multiplicand ({a_q, a_i}),
    .multiplier   ({b_q, b_i}),
    .addend       ('0),
    .sum          (sum_i_next),
    .carry        (carry_i_next)
  );

  // imaginary part: a_q*b_i +- a_i*b_q
  product_compressor #(
    .TERMS              (2),
    .MULTIPLICAND_WIDTH (A_WIDTH),
    .MULTIPLIER_WIDTH   (B_WIDTH),
    .WIDTH              (WIDTH),
    .NEGATE             (NEGATE_Q),
    .CONSTANT           (ROUNDING)
  ) u_imaginary (
    .multiplicand ({a_q, a_i}),
    .multiplier   ({b_i, b_q}),
    .addend       ('0),
    .sum          (sum_q_next),
    .carry        (carry_q_next)
  );

  always_ff @(posedge clk) begin
    sum_i <= sum_i_next;
    carry_i <= carry_i_next;
    sum_q <= sum_q_next;
    carry_q <= carry_q_next;
  end

  // final adders
  assign total_i = sum_i + carry_i;
  assign total_q = sum_q + carry_q;

  always_ff @(posedge clk) begin
    product_i <= total_i[WIDTH-1:SHIFT];
    product_q <= total_q[WIDTH-1:SHIFT];
  end

endmodule
