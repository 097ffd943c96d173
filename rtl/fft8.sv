// Streaming 8-point FFT of the analysis bank. Three single-path delay-feedback
// stages of span 4, 2 and 1 take z[0..7] in natural order and give r[0..7] in
// natural order, which is X[bitrev(m)], so subband bitrev(s) leaves in slot s.
// The W8 products take two cycles, a carry-save stage and the final adder.
module fft8 (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  slot,
  // branch_data timing as at the analysis_filter output
  input  logic [31:0] branch_data,
  output logic [31:0] subband_data
);

  // rnd(v * 23170, 15) as a sum of shifted operands
  localparam int PRODUCT_WIDTH = 36;
  localparam int TERMS = 6;
  localparam int TERM_SHIFT [TERMS] = '{1, 7, 9, 11, 12, 14};
  localparam logic signed [PRODUCT_WIDTH-1:0] SQRT_HALF = 36'sd23170;
  localparam logic signed [PRODUCT_WIDTH-1:0] PRODUCT_HALF = 36'sd16384;
  localparam int TREE_ROWS = 2 * TERMS + 1;

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_depth(input int rows);
    int depth;
    depth = 0;
    while (rows_after(rows, depth) > 2) begin
      depth++;
    end
    return depth;
  endfunction

  localparam int TREE_DEPTH = tree_depth(TREE_ROWS);

  // input register
  logic signed [15:0] input_i;
  logic signed [15:0] input_q;

  always_ff @(posedge clk) begin
    input_i <= branch_data[15:0];
    input_q <= branch_data[31:16];
  end

  // Control phases are decoded one cycle ahead into flops, because each one
  // steers a few dozen multiplexers. After a reset they hold the phases of
  // slot 0.
  logic [2:0] next_slot;
  logic       store_1_phase;
  logic       swap_phase;
  logic       third_power;
  logic       product_phase;
  logic       store_2_phase;
  logic       turn_phase;
  logic       store_3_phase;

  assign next_slot = slot + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_1_phase <= 1'b0;
      swap_phase <= 1'b0;
      third_power <= 1'b0;
      product_phase <= 1'b0;
      store_2_phase <= 1'b0;
      turn_phase <= 1'b0;
      store_3_phase <= 1'b0;
    end else begin
      store_1_phase <= next_slot >= 3'd3 && next_slot <= 3'd6;
      swap_phase <= next_slot == 3'd6;
      third_power <= next_slot[1];
      product_phase <= next_slot[0] & next_slot[2];
      store_2_phase <= next_slot[1];
      turn_phase <= next_slot[0];
      store_3_phase <= next_slot[0];
    end
  end

  // Every butterfly stage stores while in reset, because the slot counter
  // stands at 0 during the reset and the feedback path would otherwise
  // circulate stale differences instead of flushing zeros.

  // stage 1, span 4: z[c] in slot c + 3, p[m] out in slot m
  logic                      store_1;
  logic signed [16:0]        delay_1_i [4];
  logic signed [16:0]        delay_1_q [4];
  logic signed [16:0]        wide_input_i;
  logic signed [16:0]        wide_input_q;
  logic signed [16:0]        feed_1_i;
  logic signed [16:0]        feed_1_q;
  logic signed [16:0]        result_1_i;
  logic signed [16:0]        result_1_q;
  logic signed [16:0]        stage_1_i;
  logic signed [16:0]        stage_1_q;

  assign store_1 = rst | store_1_phase;
  assign wide_input_i = 17'(input_i);
  assign wide_input_q = 17'(input_q);

  always_comb begin
    if (store_1) begin
      feed_1_i = wide_input_i;
      feed_1_q = wide_input_q;
      result_1_i = delay_1_i[3];
      result_1_q = delay_1_q[3];
    end else begin
      feed_1_i = delay_1_i[3] - wide_input_i;
      feed_1_q = delay_1_q[3] - wide_input_q;
      result_1_i = delay_1_i[3] + wide_input_i;
      result_1_q = delay_1_q[3] + wide_input_q;
    end
  end

  always_ff @(posedge clk) begin
    delay_1_i <= '{feed_1_i, delay_1_i[0], delay_1_i[1], delay_1_i[2]};
    delay_1_q <= '{feed_1_q, delay_1_q[0], delay_1_q[1], delay_1_q[2]};
    stage_1_i <= result_1_i;
    stage_1_q <= result_1_q;
  end

  // twiddles: W8**1 for p[5], -j for p[6], W8**3 for p[7]
  logic signed [PRODUCT_WIDTH-1:0]  operand_a;
  logic signed [PRODUCT_WIDTH-1:0]  operand_b;
  logic signed [PRODUCT_WIDTH-1:0]  tree_i_u;
  logic signed [PRODUCT_WIDTH-1:0]  tree_i_v;
  logic signed [PRODUCT_WIDTH-1:0]  tree_i_constant;
  logic signed [PRODUCT_WIDTH-1:0]  tree_q_u;
  logic signed [PRODUCT_WIDTH-1:0]  tree_q_v;
  logic signed [PRODUCT_WIDTH-1:0]  tree_q_constant;
  logic [PRODUCT_WIDTH-1:0]         tree_input [2][TREE_ROWS];
  logic signed [17:0]               pass_i;
  logic signed [17:0]               pass_q;

  // An inverted operand stands for -x - 1, so every inversion adds one
  // SQRT_HALF to the constant row.
  assign operand_a = PRODUCT_WIDTH'(stage_1_i);
  assign operand_b = PRODUCT_WIDTH'(stage_1_q);
  assign tree_i_u = third_power ? ~operand_a : operand_a;
  assign tree_i_v = operand_b;
  assign tree_i_constant = third_power ? PRODUCT_HALF + SQRT_HALF : PRODUCT_HALF;
  assign tree_q_u = ~operand_a;
  assign tree_q_v = third_power ? ~operand_b : operand_b;
  assign tree_q_constant = third_power ? PRODUCT_HALF + 2 * SQRT_HALF : PRODUCT_HALF + SQRT_HALF;

  for (genvar term = 0; term < TERMS; term++) begin : g_terms
    assign tree_input[0][2*term] = tree_i_u <<< TERM_SHIFT[term];
    assign tree_input[0][2*term+1] = tree_i_v <<< TERM_SHIFT[term];
    assign tree_input[1][2*term] = tree_q_u <<< TERM_SHIFT[term];
    assign tree_input[1][2*term+1] = tree_q_v <<< TERM_SHIFT[term];
  end

  assign tree_input[0][TREE_ROWS-1] = tree_i_constant;
  assign tree_input[1][TREE_ROWS-1] = tree_q_constant;

  // carry-save compression, one 3:2 layer per level
  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar level = 0; level <= TREE_DEPTH; level++) begin : g_level
      localparam int COUNT = rows_after(TREE_ROWS, level);

      logic [PRODUCT_WIDTH-1:0] rows [COUNT];

      if (level == 0) begin : g_first
        assign rows = tree_input[part];
      end else begin : g_reduce
        localparam int PREVIOUS = rows_after(TREE_ROWS, level - 1);
        localparam int GROUPS = PREVIOUS / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_adder
          logic [PRODUCT_WIDTH-1:0] x;
          logic [PRODUCT_WIDTH-1:0] y;
          logic [PRODUCT_WIDTH-1:0] z;

          assign x = g_level[level-1].rows[3*group];
          assign y = g_level[level-1].rows[3*group+1];
          assign z = g_level[level-1].rows[3*group+2];
          assign rows[2*group] = x ^ y ^ z;
          assign rows[2*group+1] = {(x[PRODUCT_WIDTH-2:0] & y[PRODUCT_WIDTH-2:0]) | (x[PRODUCT_WIDTH-2:0] & z[PRODUCT_WIDTH-2:0]) | (y[PRODUCT_WIDTH-2:0] & z[PRODUCT_WIDTH-2:0]), 1'b0};
        end

        for (genvar rest = 3 * GROUPS; rest < PREVIOUS; rest++) begin : g_rest
          assign rows[rest-GROUPS] = g_level[level-1].rows[rest];
        end
      end
    end
  end

  // bypass path, -j for p[6]
  always_comb begin
    if (swap_phase) begin
      pass_i = 18'(stage_1_q);
      pass_q = -18'(stage_1_i);
    end else begin
      pass_i = 18'(stage_1_i);
      pass_q = 18'(stage_1_q);
    end
  end

  logic [PRODUCT_WIDTH-1:0] saved_i [2];
  logic [PRODUCT_WIDTH-1:0] saved_q [2];
  logic                     product_selected;
  logic signed [17:0]       delayed_i;
  logic signed [17:0]       delayed_q;

  always_ff @(posedge clk) begin
    saved_i <= g_part[0].g_level[TREE_DEPTH].rows;
    saved_q <= g_part[1].g_level[TREE_DEPTH].rows;
    product_selected <= product_phase;
    delayed_i <= pass_i;
    delayed_q <= pass_q;
  end

  // final adder and product select
  logic signed [17:0]       product_i;
  logic signed [17:0]       product_q;
  logic signed [17:0]       turned_i;
  logic signed [17:0]       turned_q;

  assign product_i = 18'((saved_i[0] + saved_i[1]) >> 15);
  assign product_q = 18'((saved_q[0] + saved_q[1]) >> 15);

  always_ff @(posedge clk) begin
    if (product_selected) begin
      turned_i <= product_i;
      turned_q <= product_q;
    end else begin
      turned_i <= delayed_i;
      turned_q <= delayed_q;
    end
  end

  // stage 2, span 2: p[m] in slot m + 2, q[n] out in slot n + 5
  logic                store_2;
  logic signed [18:0]  delay_2_i [2];
  logic signed [18:0]  delay_2_q [2];
  logic signed [18:0]  wide_turned_i;
  logic signed [18:0]  wide_turned_q;
  logic signed [18:0]  feed_2_i;
  logic signed [18:0]  feed_2_q;
  logic signed [18:0]  result_2_i;
  logic signed [18:0]  result_2_q;
  logic signed [18:0]  stage_2_i;
  logic signed [18:0]  stage_2_q;

  assign store_2 = rst | store_2_phase;
  assign wide_turned_i = 19'(turned_i);
  assign wide_turned_q = 19'(turned_q);

  always_comb begin
    if (store_2) begin
      feed_2_i = wide_turned_i;
      feed_2_q = wide_turned_q;
      if (turn_phase) begin
        result_2_i = delay_2_q[1];
        result_2_q = -delay_2_i[1];
      end else begin
        result_2_i = delay_2_i[1];
        result_2_q = delay_2_q[1];
      end
    end else begin
      feed_2_i = delay_2_i[1] - wide_turned_i;
      feed_2_q = delay_2_q[1] - wide_turned_q;
      result_2_i = delay_2_i[1] + wide_turned_i;
      result_2_q = delay_2_q[1] + wide_turned_q;
    end
  end

  always_ff @(posedge clk) begin
    delay_2_i <= '{feed_2_i, delay_2_i[0]};
    delay_2_q <= '{feed_2_q, delay_2_q[0]};
    stage_2_i <= result_2_i;
    stage_2_q <= result_2_q;
  end

  // stage 3, span 1: q[n] in slot n + 5, r[k] out in slot k + 7
  logic                store_3;
  logic signed [19:0]  delay_3_i;
  logic signed [19:0]  delay_3_q;
  logic signed [19:0]  wide_stage_2_i;
  logic signed [19:0]  wide_stage_2_q;
  logic signed [19:0]  feed_3_i;
  logic signed [19:0]  feed_3_q;
  logic signed [19:0]  result_3_i;
  logic signed [19:0]  result_3_q;
  logic signed [19:0]  stage_3_i;
  logic signed [19:0]  stage_3_q;

  assign store_3 = rst | store_3_phase;
  assign wide_stage_2_i = 20'(stage_2_i);
  assign wide_stage_2_q = 20'(stage_2_q);

  always_comb begin
    if (store_3) begin
      feed_3_i = wide_stage_2_i;
      feed_3_q = wide_stage_2_q;
      result_3_i = delay_3_i;
      result_3_q = delay_3_q;
    end else begin
      feed_3_i = delay_3_i - wide_stage_2_i;
      feed_3_q = delay_3_q - wide_stage_2_q;
      result_3_i = delay_3_i + wide_stage_2_i;
      result_3_q = delay_3_q + wide_stage_2_q;
    end
  end

  always_ff @(posedge clk) begin
    delay_3_i <= feed_3_i;
    delay_3_q <= feed_3_q;
    stage_3_i <= result_3_i;
    stage_3_q <= result_3_q;
  end

  // X = sat16(rnd(r, 3)), X[bitrev(s)] in slot s
  logic signed [15:0] subband_i;
  logic signed [15:0] subband_q;

  round_saturate #(
    .IN_WIDTH  (20),
    .SHIFT     (3),
    .OUT_WIDTH (16)
  ) u_round_i (
    .value   (stage_3_i),
    .result  (subband_i),
    .clipped ()
  );

  round_saturate #(
    .IN_WIDTH  (20),
    .SHIFT     (3),
    .OUT_WIDTH (16)
  ) u_round_q (
    .value   (stage_3_q),
    .result  (subband_q),
    .clipped ()
  );

  always_ff @(posedge clk) begin
    subband_data <= {subband_q, subband_i};
  end

endmodule
