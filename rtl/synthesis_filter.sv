// Polyphase synthesis with overlap-add. Sample Z_f[i] meets the same slot of
// frames f-2, f-4, ... in a shift register, and one pass of TAPS products per
// cycle gives the partial sum of its branch. A partial sum from the upper four
// branches waits one frame in a hold line and joins the partial sum of the
// lower branch in the same slot, which completes an output sample. The four
// samples of a block wait in a result buffer for slots 1, 3, 5 and 7.
module synthesis_filter #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [2:0]  slot,
  input  logic        frame_odd,
  input  logic [37:0] ifft_data,
  input  logic        block_valid,
  output logic [23:0] canc_data,
  output logic        canc_valid
);

  import sra_coeffs_pkg::synthesis_coeff;

  // Every sum of products lies below 2**35, because the coefficients that
  // meet in one output sum to less than 2**17 in magnitude for each TAPS.
  localparam int SUM_WIDTH = 36;
  localparam int DIGITS = 8;
  localparam int HISTORY = 16 * (TAPS - 1);
  localparam int ROWS = TAPS * (DIGITS + 1) + 2;
  localparam int FIRST_FRAME = 8;
  localparam int LAST_MASKED_FRAME = FIRST_FRAME + 2 * (TAPS - 1);

  // radix-4 Booth digits of g[branch + 8 * tap], three bits each: negative, two, one
  function automatic logic [3*DIGITS-1:0] booth_digits(input logic signed [15:0] coeff);
    logic [3*DIGITS-1:0] digits;
    logic [16:0]         extended;
    int                  value;
    extended = {coeff, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = int'(extended[2*digit]) + int'(extended[2*digit+1]) - 2 * int'(extended[2*digit+2]);
      digits[3*digit+2] = value < 0;
      digits[3*digit+1] = (value == 2) || (value == -2);
      digits[3*digit] = (value == 1) || (value == -1);
    end
    return digits;
  endfunction

  function automatic logic [7:0][TAPS-1:0][3*DIGITS-1:0] coefficient_table();
    logic [7:0][TAPS-1:0][3*DIGITS-1:0] table_value;
    for (int branch = 0; branch < 8; branch++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        table_value[branch][tap] = booth_digits(synthesis_coeff(TAPS, branch + 8 * tap));
      end
    end
    return table_value;
  endfunction

  localparam logic [7:0][TAPS-1:0][3*DIGITS-1:0] COEFFICIENTS = coefficient_table();

  // Each row of a product is offset by 2**19 to avoid sign extension, and
  // the offsets of every row and product come back as one constant row.
  // 21845 is the sum of 4**digit over the eight digits.
  localparam logic [SUM_WIDTH-1:0] ROW_OFFSETS = SUM_WIDTH'(TAPS) * (SUM_WIDTH'(1) << 19) * SUM_WIDTH'(21845);
  localparam logic [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) << 15;

  // frame count since reset, so that earlier frames count as zero
  logic [4:0] frame_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
    end else if ((slot == 3'd7) && (frame_count != 5'(LAST_MASKED_FRAME))) begin
      frame_count <= frame_count + 5'd1;
    end
  end

  // same slot of the frames before, two frames apart
  logic [HISTORY-1:0][37:0] history;
  logic [TAPS-1:0][37:0]    taps;

  always_ff @(posedge clk) begin
    history[0] <= ifft_data;
    for (int index = 1; index < HISTORY; index++) begin
      history[index] <= history[index-1];
    end
  end

  always_comb begin
    taps[0] = ifft_data;
    for (int tap = 1; tap < TAPS; tap++) begin
      taps[tap] = history[16*tap-1];
    end
  end

  // coefficients for the sample of the next cycle
  logic [2:0]                     next_slot;
  logic                           next_odd;
  logic [4:0]                     next_frame;
  logic [2:0]                     next_branch;
  logic [TAPS-1:0][3*DIGITS-1:0]  coefficient;

  assign next_slot = slot + 3'd1;
  assign next_odd = frame_odd ^ (slot == 3'd7);
  assign next_frame = frame_count + 5'(slot == 3'd7);
  assign next_branch = {next_slot[2] ^ next_odd, next_slot[1:0]};

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (32'(next_frame) >= FIRST_FRAME + 2 * tap) begin
        coefficient[tap] <= COEFFICIENTS[next_branch][tap];
      end else begin
        coefficient[tap] <= '0;
      end
    end
  end

  // A sample of a lower branch completes output r = slot[1:0]. The flag is
  // registered a cycle ahead because it fans out to every row of the sum.
  logic       completes;
  logic [1:0] position;

  always_ff @(posedge clk) begin
    completes <= !next_branch[2];
  end

  assign position = slot[1:0];

  // sum of the sample eight cycles before, from the hold line
  localparam int HOLD_DEPTH = 5;

  logic [HOLD_DEPTH-1:0][2*SUM_WIDTH-1:0] hold_line;
  logic [2*SUM_WIDTH-1:0]                 held;

  assign held = completes ? hold_line[HOLD_DEPTH-1] : '0;

  // Booth partial products
  logic [1:0][ROWS-1:0][SUM_WIDTH-1:0] rows;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        logic signed [18:0] sample;
        logic [19:0]        multiple;
        logic [DIGITS-1:0]  negative;
        sample = taps[tap][19*part+:19];
        for (int digit = 0; digit < DIGITS; digit++) begin
          logic [2:0] code;
          code = coefficient[tap][3*digit+:3];
          if (code[1]) begin
            multiple = {sample, 1'b0};
          end else if (code[0]) begin
            multiple = 20'(sample);
          end else begin
            multiple = '0;
          end
          if (code[2]) begin
            multiple = ~multiple;
          end
          negative[digit] = code[2];
          rows[part][(DIGITS+1)*tap+digit] = SUM_WIDTH'({~multiple[19], multiple[18:0]}) << (2 * digit);
          if (digit > 0) begin
            rows[part][(DIGITS+1)*tap+digit][2*digit-2] = negative[digit-1];
          end
        end
        rows[part][(DIGITS+1)*tap+DIGITS] = SUM_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);
      end
      rows[part][ROWS-2] = SUM_WIDTH'(held[SUM_WIDTH*part+:SUM_WIDTH]);
      rows[part][ROWS-1] = completes ? ROUNDING - ROW_OFFSETS : -ROW_OFFSETS;
    end
  end

  // Three stages: rows down to eight, eight down to two, final adders. The
  // stage boundaries keep each tree within five levels of full adders.
  localparam int MIDDLE_ROWS = 8;

  logic [1:0][MIDDLE_ROWS-1:0][SUM_WIDTH-1:0] first_reduced;
  logic [1:0][MIDDLE_ROWS-1:0][SUM_WIDTH-1:0] first_partial;
  logic                                       first_completes;
  logic [1:0]                                 first_position;
  logic                                       first_odd;

  for (genvar part = 0; part < 2; part++) begin : g_first
    carry_save_reduction #(
      .ROWS    (ROWS),
      .WIDTH   (SUM_WIDTH),
      .OUTPUTS (MIDDLE_ROWS)
    ) u_tree (
      .rows    (rows[part]),
      .reduced (first_reduced[part])
    );
  end

  always_ff @(posedge clk) begin
    first_partial <= first_reduced;
    first_completes <= completes;
    first_position <= position;
    first_odd <= frame_odd;
  end

  logic [1:0][1:0][SUM_WIDTH-1:0] second_reduced;
  logic [1:0][1:0][SUM_WIDTH-1:0] second_partial;
  logic                           second_completes;
  logic [1:0]                     second_position;
  logic                           second_odd;

  for (genvar part = 0; part < 2; part++) begin : g_second
    carry_save_reduction #(
      .ROWS    (MIDDLE_ROWS),
      .WIDTH   (SUM_WIDTH),
      .OUTPUTS (2)
    ) u_tree (
      .rows    (first_partial[part]),
      .reduced (second_reduced[part])
    );
  end

  always_ff @(posedge clk) begin
    second_partial <= second_reduced;
    second_completes <= first_completes;
    second_position <= first_position;
    second_odd <= first_odd;
  end

  logic [2*SUM_WIDTH-1:0] total;
  logic                   total_completes;
  logic [1:0]             total_position;
  logic                   total_odd;

  always_ff @(posedge clk) begin
    total[SUM_WIDTH-1:0] <= second_partial[0][0] + second_partial[0][1];
    total[2*SUM_WIDTH-1:SUM_WIDTH] <= second_partial[1][0] + second_partial[1][1];
    total_completes <= second_completes;
    total_position <= second_position;
    total_odd <= second_odd;
  end

  // Upper-branch sums wait for the lower branch of the same slot in the next
  // frame. They are written in eight consecutive cycles, so a shift line can
  // replace per-slot registers. Four cycles of the wait are spent in the
  // pipeline.
  always_ff @(posedge clk) begin
    hold_line[0] <= total;
    for (int index = 1; index < HOLD_DEPTH; index++) begin
      hold_line[index] <= hold_line[index-1];
    end
  end

  // rounding was added with the last row, so rnd(., 16) is a shift
  logic [23:0] result;

  round_saturate #(
    .IN_WIDTH  (SUM_WIDTH - 16),
    .SHIFT     (0),
    .OUT_WIDTH (12)
  ) u_saturate_real (
    .value   (total[SUM_WIDTH-1:16]),
    .result  (result[11:0]),
    .clipped ()
  );

  round_saturate #(
    .IN_WIDTH  (SUM_WIDTH - 16),
    .SHIFT     (0),
    .OUT_WIDTH (12)
  ) u_saturate_imag (
    .value   (total[2*SUM_WIDTH-1:SUM_WIDTH+16]),
    .result  (result[23:12]),
    .clipped ()
  );

  // Result buffer, one entry per frame parity and position. Entries alternate
  // by parity because block f + 1 is finished before block f has left.
  logic [1:0][3:0][23:0] buffer;

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    for (genvar index = 0; index < 4; index++) begin : g_entry
      logic entry_clk;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (total_completes && (total_odd == 1'(parity)) && (total_position == 2'(index))),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      logic [23:0] value;

      always_ff @(posedge entry_clk) begin
        value <= result;
      end

      assign buffer[parity][index] = value;
    end
  end

  // output flops
  always_ff @(posedge clk) begin
    if (rst) begin
      canc_data <= '0;
      canc_valid <= 1'b0;
    end else if (block_valid && !slot[0]) begin
      canc_data <= buffer[frame_odd][slot[2:1]];
      canc_valid <= 1'b1;
    end else begin
      canc_data <= '0;
      canc_valid <= 1'b0;
    end
  end

endmodule
