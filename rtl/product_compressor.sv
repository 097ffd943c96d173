// Compression half of a multiplier. It reduces the sum of TERMS signed
// products, each optionally negated, plus a constant and one addend to a
// carry-save pair that is exact modulo 2**WIDTH. Multipliers are recoded
// radix-4 Booth. The sign bit of every partial product is inverted and the
// correction is folded into the constant row, so no row needs sign extension.
module product_compressor #(
  parameter int                TERMS = 1,
  parameter int                MULTIPLICAND_WIDTH = 16,
  parameter int                MULTIPLIER_WIDTH = 16,
  parameter int                WIDTH = 32,
  parameter logic [TERMS-1:0]  NEGATE = '0,
  parameter logic [WIDTH-1:0]  CONSTANT = '0
) (
  input  logic [TERMS-1:0][MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [TERMS-1:0][MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [WIDTH-1:0]                         addend,
  output logic [WIDTH-1:0]                         sum,
  output logic [WIDTH-1:0]                         carry
);

  localparam int DIGITS = (MULTIPLIER_WIDTH + 1) / 2;
  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 1;
  localparam int ROWS = TERMS * DIGITS + TERMS + 2;

  function automatic logic [WIDTH-1:0] offset_row();
    logic [WIDTH-1:0] total;
    total = CONSTANT;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        if (ROW_WIDTH - 1 + 2 * digit < WIDTH) begin
          total = total - (WIDTH'(1) << (ROW_WIDTH - 1 + 2 * digit));
        end
      end
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] OFFSET = offset_row();

  logic [ROWS-1:0][WIDTH-1:0] rows;

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    logic [2*DIGITS:0]     recoded;
    logic [ROW_WIDTH-1:0]  single;
    logic [ROW_WIDTH-1:0]  double;
    logic [DIGITS-1:0]     negative;
    logic [WIDTH-1:0]      correction;

    assign recoded = {(2 * DIGITS)'(signed'(multiplier[term])), 1'b0};
    assign single = ROW_WIDTH'(signed'(multiplicand[term]));
    assign double = {multiplicand[term], 1'b0};

    // Booth digits
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic                 high;
      logic                 middle;
      logic                 low;
      logic                 one;
      logic                 two;
      logic [ROW_WIDTH-1:0] selected;
      logic [ROW_WIDTH-1:0] flipped;

      assign high = recoded[2*digit+2];
      assign middle = recoded[2*digit+1];
      assign low = recoded[2*digit];
      assign one = middle ^ low;
      assign two = (high & ~middle & ~low) | (~high & middle & low);
      assign negative[digit] = high ^ NEGATE[term];
      assign selected = ({ROW_WIDTH{one}} & single) | ({ROW_WIDTH{two}} & double);
      assign flipped = selected ^ {ROW_WIDTH{negative[digit]}};
      assign rows[term*DIGITS+digit] = WIDTH'({~flipped[ROW_WIDTH-1], flipped[ROW_WIDTH-2:0]}) << (2 * digit);
    end

    // the +1 of every negated digit
    always_comb begin
      correction = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        correction[2*digit] = negative[digit];
      end
    end

    assign rows[TERMS*DIGITS+term] = correction;
  end

  assign rows[ROWS-2] = OFFSET;
  assign rows[ROWS-1] = addend;

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
