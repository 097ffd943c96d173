// Twiddle factors between the second and third stage of the inverse FFT.
// Sample m of a block leaves three cycles after it enters, multiplied by
// W8**-(m-4) for m of 4 or more and unchanged below. The W8**-1 and W8**-3
// products use rnd(v * 23170, 15) and take two stages, compression and final
// adder. Every other sample rides through the same stages as v * 2**15.
module ifft_twiddle (
  input  logic        clk,
  input  logic [2:0]  index,
  input  logic [35:0] in_data,
  output logic [37:0] out_data
);

  localparam int PRODUCT_WIDTH = 34;
  localparam int TERMS = 6;
  // C = 23170 = 2**14 + 2**12 + 2**11 + 2**9 + 2**7 + 2**1
  localparam int SQRT_HALF_SHIFTS [TERMS] = '{1, 7, 9, 11, 12, 14};
  localparam logic [PRODUCT_WIDTH-1:0] ROUNDING = PRODUCT_WIDTH'(1) << 14;

  logic signed [17:0] in_real;
  logic signed [17:0] in_imag;
  logic signed [18:0] sum;
  logic signed [18:0] difference;
  logic signed [18:0] negated_imag;

  assign in_real = in_data[17:0];
  assign in_imag = in_data[35:18];
  assign sum = 19'(in_real) + 19'(in_imag);
  assign difference = 19'(in_real) - 19'(in_imag);
  assign negated_imag = -19'(in_imag);

  // product operands
  logic signed [18:0] first_next;
  logic signed [18:0] second_next;
  logic signed [18:0] first;
  logic signed [18:0] second;
  logic               multiply;
  logic               negate;

  always_comb begin
    case (index)
      3'd5: begin
        first_next = difference;
        second_next = sum;
      end
      3'd6: begin
        first_next = negated_imag;
        second_next = 19'(in_real);
      end
      3'd7: begin
        first_next = sum;
        second_next = difference;
      end
      default: begin
        first_next = 19'(in_real);
        second_next = 19'(in_imag);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    first <= first_next;
    second <= second_next;
    multiply <= (index == 3'd5) || (index == 3'd7);
    negate <= index == 3'd7;
  end

  // The real part of W8**-3 is -(a + b) * C, so its rows are inverted and a
  // one per row comes back in the constant row.
  logic [TERMS:0][PRODUCT_WIDTH-1:0] first_rows;
  logic [TERMS:0][PRODUCT_WIDTH-1:0] second_rows;
  logic [PRODUCT_WIDTH-1:0]          first_wide;
  logic [PRODUCT_WIDTH-1:0]          second_wide;

  assign first_wide = PRODUCT_WIDTH'(first);
  assign second_wide = PRODUCT_WIDTH'(second);

  always_comb begin
    for (int term = 0; term < TERMS; term++) begin
      if (multiply) begin
        first_rows[term] = (first_wide << SQRT_HALF_SHIFTS[term]) ^ {PRODUCT_WIDTH{negate}};
        second_rows[term] = second_wide << SQRT_HALF_SHIFTS[term];
      end else if (term == 0) begin
        first_rows[term] = first_wide << 15;
        second_rows[term] = second_wide << 15;
      end else begin
        first_rows[term] = '0;
        second_rows[term] = '0;
      end
    end
    first_rows[TERMS] = negate ? ROUNDING + PRODUCT_WIDTH'(TERMS) : ROUNDING;
    second_rows[TERMS] = ROUNDING;
  end

  logic [1:0][PRODUCT_WIDTH-1:0] first_reduced;
  logic [1:0][PRODUCT_WIDTH-1:0] second_reduced;
  logic [1:0][PRODUCT_WIDTH-1:0] first_partial;
  logic [1:0][PRODUCT_WIDTH-1:0] second_partial;

  carry_save_reduction #(
    .ROWS  (TERMS + 1),
    .WIDTH (PRODUCT_WIDTH)
  ) u_first_tree (
    .rows    (first_rows),
    .reduced (first_reduced)
  );

  carry_save_reduction #(
    .ROWS  (TERMS + 1),
    .WIDTH (PRODUCT_WIDTH)
  ) u_second_tree (
    .rows    (second_rows),
    .reduced (second_reduced)
  );

  always_ff @(posedge clk) begin
    first_partial <= first_reduced;
    second_partial <= second_reduced;
  end

  // final adders and the shift of rnd(., 15)
  logic [PRODUCT_WIDTH-1:0] first_total;
  logic [PRODUCT_WIDTH-1:0] second_total;

  assign first_total = first_partial[0] + first_partial[1];
  assign second_total = second_partial[0] + second_partial[1];

  always_ff @(posedge clk) begin
    out_data <= {second_total[33:15], first_total[33:15]};
  end

endmodule
