// Polyphase analysis filter, one branch per cycle. The sample window shifts by
// four samples once per frame, and it holds one frame more than the prototype
// needs, so we read frame f from the older part of the window during the whole
// of the following frame. Each branch is a sum of TAPS real-by-complex products,
// compressed in one carry-save tree per part and finished by one adder.
module analysis_filter #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [2:0]  slot,
  input  logic        frame_odd,
  input  logic [47:0] word,
  input  logic        word_valid,
  // branch_data carries z_f[c] = v_f[(c + 4 * (f mod 2)) mod 8] as {Q, I},
  // 16 bits each. It leaves in slot (c + 2) mod 8 of core frame f + 2 for c up
  // to 5, and of frame f + 3 for c = 6 and 7.
  output logic [31:0] branch_data
);

  localparam int LENGTH = 8 * TAPS;
  localparam int WINDOW = LENGTH + 4;
  localparam int SUM_WIDTH = 31;
  localparam int TREE_ROWS = 12 * TAPS + 1;
  localparam logic [SUM_WIDTH-1:0] SUM_HALF = 31'd1024;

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

  function automatic int levels_to(input int rows, input int limit);
    int depth;
    depth = 0;
    while (rows_after(rows, depth) > limit) begin
      depth++;
    end
    return depth;
  endfunction

  localparam int TREE_DEPTH = tree_depth(TREE_ROWS);
  localparam int SPLIT_LEVEL = levels_to(TREE_ROWS, 4);

  // first word of the frame waits for the second
  logic        hold_clk;
  logic [47:0] hold_word;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (slot == 3'd1),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      hold_word <= '0;
    end else begin
      hold_word <= word_valid ? word : '0;
    end
  end

  // sample window, oldest sample first
  logic        window_clk;
  logic [23:0] window [WINDOW];

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (slot == 3'd5),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      window <= '{default: '0};
    end else begin
      for (int position = 0; position < LENGTH; position++) begin
        window[position] <= window[position+4];
      end
      window[LENGTH] <= hold_word[23:0];
      window[LENGTH+1] <= hold_word[47:24];
      window[LENGTH+2] <= word_valid ? word[23:0] : '0;
      window[LENGTH+3] <= word_valid ? word[47:24] : '0;
    end
  end

  // Branch select. Frame f is read in slots 6 and 7 of frame f + 1 and in
  // slots 0 to 5 of frame f + 2. We work out the branch one cycle ahead, so
  // the wide window multiplexers are driven from flops.
  logic [2:0]                next_slot;
  logic                      next_odd;
  logic [2:0]                next_column;
  logic                      next_rotate;
  logic [2:0]                next_branch;
  logic [2:0]                branch;
  logic [7:0]                branch_select;
  logic [23:0]               sample [TAPS];
  logic signed [15:0]        coeff [TAPS];
  logic signed [15:0]        coeff_negated [TAPS];

  assign next_slot = slot + 3'd1;
  assign next_odd = frame_odd ^ (slot == 3'd7);
  assign next_column = next_slot + 3'd2;
  assign next_rotate = next_odd ^ (next_slot[2] & next_slot[1]);
  assign next_branch = {next_column[2] ^ next_rotate, next_column[1:0]};

  // Slot 0 of frame 0 follows the reset, column 2 without rotation. The
  // one-hot copy steers the sample multiplexers and the code the coefficients.
  always_ff @(posedge clk) begin
    if (rst) begin
      branch <= 3'd2;
      branch_select <= 8'b0000_0100;
    end else begin
      branch <= next_branch;
      branch_select <= 8'd1 << next_branch;
    end
  end

  logic [23:0] selected [TAPS];

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      selected[tap] = '0;
      for (int column_index = 0; column_index < 8; column_index++) begin
        selected[tap] = selected[tap] | ({24{branch_select[column_index]}} & window[8*tap + column_index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      sample[tap] <= selected[tap];
      coeff[tap] <= sra_coeffs_pkg::analysis_coeff(TAPS, 8 * tap + int'(branch));
      coeff_negated[tap] <= -sra_coeffs_pkg::analysis_coeff(TAPS, 8 * tap + int'(branch));
    end
  end

  // Partial products take the sample bits as multiplier. The sign bit of a
  // sample has weight -2**11, so its row adds the negated coefficient.
  logic [SUM_WIDTH-1:0] tree_input [2][TREE_ROWS];

  for (genvar part = 0; part < 2; part++) begin : g_rows
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      logic signed [SUM_WIDTH-1:0] multiplicand;
      logic signed [SUM_WIDTH-1:0] multiplicand_negated;
      logic [11:0]                 multiplier;

      assign multiplicand = SUM_WIDTH'(coeff[tap]);
      assign multiplicand_negated = SUM_WIDTH'(coeff_negated[tap]);
      assign multiplier = sample[tap][12*part +: 12];

      for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_bit
        assign tree_input[part][12*tap + bit_index] = {SUM_WIDTH{multiplier[bit_index]}} & (multiplicand <<< bit_index);
      end

      assign tree_input[part][12*tap + 11] = {SUM_WIDTH{multiplier[11]}} & (multiplicand_negated <<< 11);
    end

    // rounding half as the last row
    assign tree_input[part][TREE_ROWS-1] = SUM_HALF;
  end

  // Carry-save compression, one 3:2 layer per level. The tree is registered
  // once four rows or fewer are left, and the last levels go with the final
  // adder in the next stage, which has time to spare.
  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar level = 0; level <= TREE_DEPTH; level++) begin : g_level
      localparam int COUNT = rows_after(TREE_ROWS, level);

      logic [SUM_WIDTH-1:0] rows [COUNT];

      if (level == 0) begin : g_first
        assign rows = tree_input[part];
      end else begin : g_reduce
        localparam int PREVIOUS = rows_after(TREE_ROWS, level - 1);
        localparam int GROUPS = PREVIOUS / 3;

        logic [SUM_WIDTH-1:0] source [PREVIOUS];

        if (level == SPLIT_LEVEL + 1) begin : g_saved
          always_ff @(posedge clk) begin
            source <= g_level[level-1].rows;
          end
        end else begin : g_direct
          assign source = g_level[level-1].rows;
        end

        for (genvar group = 0; group < GROUPS; group++) begin : g_adder
          logic [SUM_WIDTH-1:0] x;
          logic [SUM_WIDTH-1:0] y;
          logic [SUM_WIDTH-1:0] z;

          assign x = source[3*group];
          assign y = source[3*group+1];
          assign z = source[3*group+2];
          assign rows[2*group] = x ^ y ^ z;
          assign rows[2*group+1] = {(x[SUM_WIDTH-2:0] & y[SUM_WIDTH-2:0]) | (x[SUM_WIDTH-2:0] & z[SUM_WIDTH-2:0]) | (y[SUM_WIDTH-2:0] & z[SUM_WIDTH-2:0]), 1'b0};
        end

        for (genvar rest = 3 * GROUPS; rest < PREVIOUS; rest++) begin : g_rest
          assign rows[rest-GROUPS] = source[rest];
        end
      end
    end
  end

  // final adder
  logic [SUM_WIDTH-1:0] sum_i [2];
  logic [SUM_WIDTH-1:0] sum_q [2];
  logic signed [19:0]   total_i;
  logic signed [19:0]   total_q;

  assign sum_i = g_part[0].g_level[TREE_DEPTH].rows;
  assign sum_q = g_part[1].g_level[TREE_DEPTH].rows;

  always_ff @(posedge clk) begin
    total_i <= 20'((sum_i[0] + sum_i[1]) >> 11);
    total_q <= 20'((sum_q[0] + sum_q[1]) >> 11);
  end

  // saturation to 16 bits
  logic signed [15:0] branch_i;
  logic signed [15:0] branch_q;

  round_saturate #(
    .IN_WIDTH  (20),
    .SHIFT     (0),
    .OUT_WIDTH (16)
  ) u_saturate_i (
    .value   (total_i),
    .result  (branch_i),
    .clipped ()
  );

  round_saturate #(
    .IN_WIDTH  (20),
    .SHIFT     (0),
    .OUT_WIDTH (16)
  ) u_saturate_q (
    .value   (total_q),
    .result  (branch_q),
    .clipped ()
  );

  always_ff @(posedge clk) begin
    branch_data <= {branch_q, branch_i};
  end

endmodule
