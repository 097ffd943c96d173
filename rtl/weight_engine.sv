// Weighting, LMS update with phase-rate tracking, and the operand delay lines
// of the eight subbands. Subband bitrev(s) is weighted and visited by the
// update loop in slot s. The loop has eight register stages from the bank of
// a subband back into the same bank, so every visit sees the result of the one
// before. We compute the correlation g one frame ahead in a separate pipeline
// from the residual buffer and the delay lines, because it does not depend on
// the weight, and hand g16 to the loop at the visit.
module weight_engine (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [2:0]       slot,
  input  logic [7:0][31:0] ring_sample,
  input  logic [23:0]      residual_data,
  input  logic             residual_present,
  input  logic             enable,
  input  logic [7:0]       freeze,
  input  logic [7:0][4:0]  step_shift,
  input  logic [7:0][4:0]  rate_shift,
  input  logic [7:0][4:0]  loop_delay,
  input  logic [7:0][2:0]  loop_phase,
  input  logic [7:0]       delay_changed,
  input  logic             preset_valid,
  input  logic [2:0]       preset_subband,
  input  logic [31:0]      preset_value,
  input  logic [2:0]       readback_subband,
  output logic [31:0]      readback_weight,
  output logic [23:0]      readback_rate,
  output logic             saturated_event,
  output logic [31:0]      weighted_data
);

  function automatic logic [2:0] bit_reverse(input logic [2:0] value);
    return {value[0], value[1], value[2]};
  endfunction

  function automatic logic [7:0] subband_select(input logic [2:0] position);
    return 8'b1 << bit_reverse(position);
  endfunction

  // frame count since reset, saturating, and frame parity
  logic [5:0] frame_count;
  logic       frame_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
      frame_odd <= 1'b0;
    end else if (slot == 3'd7) begin
      frame_odd <= ~frame_odd;
      if (frame_count != '1) begin
        frame_count <= frame_count + 6'd1;
      end
    end
  end

  // One-hot selects of the subband at the select stage (bitrev(slot)), the
  // phase-rate update (bitrev(slot - 3)), the add (bitrev(slot - 6)) and the
  // bank write (bitrev(slot - 7)). They are registered so that no slot decode
  // sits in front of the wide bank multiplexers.
  logic [7:0] visit_select;
  logic [7:0] rate_select;
  logic [7:0] add_select;
  logic [7:0] write_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      visit_select <= subband_select(3'd0);
      rate_select <= subband_select(3'd5);
      add_select <= subband_select(3'd2);
      write_select <= subband_select(3'd1);
    end else begin
      visit_select <= subband_select(slot + 3'd1);
      rate_select <= subband_select(slot - 3'd2);
      add_select <= subband_select(slot - 3'd5);
      write_select <= subband_select(slot - 3'd6);
    end
  end

  // ring select stage
  logic [31:0] sample_next;
  logic [31:0] sample;

  always_comb begin
    sample_next = '0;
    for (int subband = 0; subband < 8; subband++) begin
      sample_next = sample_next | (ring_sample[subband] & {32{visit_select[subband]}});
    end
  end

  always_ff @(posedge clk) begin
    sample <= sample_next;
  end

  // weight and phase-rate banks
  logic [7:0]       bank_write;
  logic [27:0]      write_weight_i;
  logic [27:0]      write_weight_q;
  logic [23:0]      write_rate;
  logic [27:0]      bank_weight_i [8];
  logic [27:0]      bank_weight_q [8];
  logic [23:0]      bank_rate [8];

  for (genvar subband = 0; subband < 8; subband++) begin : g_bank
    logic        bank_clock;
    logic [27:0] weight_i;
    logic [27:0] weight_q;
    logic [23:0] rate;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_write[subband]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      if (rst) begin
        weight_i <= '0;
        weight_q <= '0;
        rate <= '0;
      end else begin
        weight_i <= write_weight_i;
        weight_q <= write_weight_q;
        rate <= write_rate;
      end
    end

    assign bank_weight_i[subband] = weight_i;
    assign bank_weight_q[subband] = weight_q;
    assign bank_rate[subband] = rate;
  end

  // We keep local copies of the settings that the loop and the correlation
  // pipeline read, because the register file sits at the west edge and its
  // flops should drive no select here. The settings change only at the edge
  // that ends slot 7, so a copy read in slot s + 1 holds the value in force in
  // slot s. Every use reads them one cycle after its visit, with the
  // registered visit select.
  logic [7:0][4:0] local_loop_delay;
  logic [7:0][2:0] local_loop_phase;
  logic [7:0][4:0] local_step_shift;
  logic [7:0][4:0] local_rate_shift;
  logic [7:0]      local_delay_changed;

  always_ff @(posedge clk) begin
    local_loop_delay <= loop_delay;
    local_loop_phase <= loop_phase;
    local_step_shift <= step_shift;
    local_rate_shift <= rate_shift;
    local_delay_changed <= delay_changed;
  end

  // Delay hold of 7 + max(L_old, L_new) frames. The local copy holds L_old in
  // slot 0 and L_new in slot 1, so the hold is taken to 7 + L_old and then to
  // 7 + L_new.
  logic            hold_clock;
  logic [7:0][5:0] hold_length;
  logic [7:0][5:0] hold_count;
  logic [7:0]      hold_start;
  logic [7:0]      hold;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (slot == 3'd0 || slot == 3'd1 || slot == 3'd7),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (hold_clock)
  );

  always_comb begin
    for (int subband = 0; subband < 8; subband++) begin
      hold_length[subband] = 6'd7 + 6'(local_loop_delay[subband]);
      hold_start[subband] = delay_changed[subband] | local_delay_changed[subband];
      hold[subband] = (hold_count[subband] != '0) | delay_changed[subband];
    end
  end

  // a new hold does not shorten a running one
  always_ff @(posedge hold_clock) begin
    if (rst) begin
      hold_count <= '0;
    end else if (slot == 3'd0 || slot == 3'd1) begin
      for (int subband = 0; subband < 8; subband++) begin
        if (hold_start[subband] && hold_length[subband] > hold_count[subband]) begin
          hold_count[subband] <= hold_length[subband];
        end
      end
    end else if (slot == 3'd7) begin
      for (int subband = 0; subband < 8; subband++) begin
        if (hold_count[subband] != '0) begin
          hold_count[subband] <= hold_count[subband] - 6'd1;
        end
      end
    end
  end

  // preset holding, one per frame parity
  logic [1:0]      preset_pending;
  logic [2:0]      preset_hold_subband [2];
  logic [31:0]     preset_hold_value [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      preset_pending <= '0;
    end else if (slot == 3'd1) begin
      preset_pending[frame_odd] <= preset_valid;
    end
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_preset
    logic        preset_clock;
    logic [2:0]  held_subband;
    logic [31:0] held_value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (preset_valid && frame_odd == parity[0]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (preset_clock)
    );

    always_ff @(posedge preset_clock) begin
      held_subband <= preset_subband;
      held_value <= preset_value;
    end

    assign preset_hold_subband[parity] = held_subband;
    assign preset_hold_value[parity] = held_value;
  end

  // correlation pipeline, settings of frame P+1
  logic [7:0] operand_select;
  logic [5:0] visit_frame_count;
  logic [2:0] correlation_phase;
  logic [4:0] correlation_step;
  logic [4:0] delay_selected;
  logic       correlation_ready;

  always_ff @(posedge clk) begin
    operand_select <= visit_select;
    visit_frame_count <= frame_count;
  end

  always_comb begin
    correlation_phase = '0;
    correlation_step = '0;
    delay_selected = '0;
    for (int subband = 0; subband < 8; subband++) begin
      correlation_phase = correlation_phase | (local_loop_phase[subband] & {3{operand_select[subband]}});
      correlation_step = correlation_step | (local_step_shift[subband] & {5{operand_select[subband]}});
      delay_selected = delay_selected | (local_loop_delay[subband] & {5{operand_select[subband]}});
    end
  end

  // Operands made before the reset, or from ring samples of analysis frames
  // before it, sit at taps that a frame count below L + 11 would read.
  assign correlation_ready = visit_frame_count >= 6'(delay_selected) + 6'd11;

  // operand delay lines, written with a_f and read at tap 5 + L
  logic [7:0]       operand_new_i;
  logic [7:0]       operand_new_q;
  logic [7:0][15:0] operand_tap;
  logic [15:0]      operand_selected;
  logic [7:0]       operand_i;
  logic [7:0]       operand_q;
  logic [8:0]       effective_i;
  logic [8:0]       effective_q;
  logic [8:0]       correlation_operand_i;
  logic [8:0]       correlation_operand_q;

  round_saturate #(
    .IN_WIDTH  (16),
    .SHIFT     (5),
    .OUT_WIDTH (8)
  ) u_operand_i (
    .value   (sample[15:0]),
    .result  (operand_new_i),
    .clipped ()
  );

  round_saturate #(
    .IN_WIDTH  (16),
    .SHIFT     (5),
    .OUT_WIDTH (8)
  ) u_operand_q (
    .value   (sample[31:16]),
    .result  (operand_new_q),
    .clipped ()
  );

  for (genvar subband = 0; subband < 8; subband++) begin : g_line
    operand_line #(
      .WIDTH     (16),
      .FIRST_TAP (5)
    ) u_line (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .shift      (operand_select[subband]),
      .data       ({operand_new_q, operand_new_i}),
      .tap_select (local_loop_delay[subband]),
      .tap        (operand_tap[subband])
    );
  end

  always_comb begin
    operand_selected = '0;
    for (int subband = 0; subband < 8; subband++) begin
      operand_selected = operand_selected | (operand_tap[subband] & {16{operand_select[subband]}});
    end
    operand_i = correlation_ready ? operand_selected[7:0] : '0;
    operand_q = correlation_ready ? operand_selected[15:8] : '0;
  end

  // For odd loop phases the operand is turned by +45 degrees unscaled, so the
  // product below is c * (1 - j), and the 1/sqrt(2) follows as one product.
  always_comb begin
    if (correlation_phase[0]) begin
      effective_i = 9'(signed'(operand_i)) - 9'(signed'(operand_q));
      effective_q = 9'(signed'(operand_i)) + 9'(signed'(operand_q));
    end else begin
      effective_i = 9'(signed'(operand_i));
      effective_q = 9'(signed'(operand_q));
    end
  end

  // phase, turn and step pipelines
  logic [2:0]      odd_pipe;
  logic [4:0][1:0] turn_pipe;
  logic [5:0][4:0] step_pipe;
  logic [5:0]      present_pipe;

  always_ff @(posedge clk) begin
    correlation_operand_i <= effective_i;
    correlation_operand_q <= effective_q;
    odd_pipe <= {odd_pipe[1:0], correlation_phase[0]};
    turn_pipe <= {turn_pipe[3:0], correlation_phase[2:1]};
    step_pipe <= {step_pipe[4:0], correlation_step};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      present_pipe <= '0;
    end else begin
      present_pipe <= {present_pipe[4:0], residual_present};
    end
  end

  // c = e * conj(a)
  logic [21:0] correlation_product_i;
  logic [21:0] correlation_product_q;

  complex_multiplier #(
    .A_WIDTH   (12),
    .B_WIDTH   (9),
    .WIDTH     (22),
    .CONJUGATE (1'b1)
  ) u_correlation (
    .clk       (clk),
    .a         (residual_data),
    .b         ({correlation_operand_q, correlation_operand_i}),
    .product_i (correlation_product_i),
    .product_q (correlation_product_q)
  );

  // rnd(c * C, 15) for odd loop phases and c * 2**15 + 2**14 otherwise, with
  // C = 23170 = 2**14 + 2**12 + 2**11 + 2**9 + 2**7 + 2**1
  function automatic logic [6:0][36:0] scale_rows(input logic [21:0] value, input logic odd);
    logic [36:0] wide;
    logic [6:0][36:0] rows;
    wide = 37'(signed'(value));
    rows[0] = odd ? wide << 14 : wide << 15;
    rows[1] = odd ? wide << 12 : '0;
    rows[2] = odd ? wide << 11 : '0;
    rows[3] = odd ? wide << 9 : '0;
    rows[4] = odd ? wide << 7 : '0;
    rows[5] = odd ? wide << 1 : '0;
    rows[6] = 37'd16384;
    return rows;
  endfunction

  logic [36:0] scale_sum_i_next;
  logic [36:0] scale_carry_i_next;
  logic [36:0] scale_sum_q_next;
  logic [36:0] scale_carry_q_next;
  logic [36:0] scale_sum_i;
  logic [36:0] scale_carry_i;
  logic [36:0] scale_sum_q;
  logic [36:0] scale_carry_q;
  logic [36:0] scale_total_i;
  logic [36:0] scale_total_q;
  logic [21:0] scaled_i;
  logic [21:0] scaled_q;

  carry_save_tree #(
    .ROWS  (7),
    .WIDTH (37)
  ) u_scale_i (
    .rows  (scale_rows(correlation_product_i, odd_pipe[2])),
    .sum   (scale_sum_i_next),
    .carry (scale_carry_i_next)
  );

  carry_save_tree #(
    .ROWS  (7),
    .WIDTH (37)
  ) u_scale_q (
    .rows  (scale_rows(correlation_product_q, odd_pipe[2])),
    .sum   (scale_sum_q_next),
    .carry (scale_carry_q_next)
  );

  always_ff @(posedge clk) begin
    scale_sum_i <= scale_sum_i_next;
    scale_carry_i <= scale_carry_i_next;
    scale_sum_q <= scale_sum_q_next;
    scale_carry_q <= scale_carry_q_next;
  end

  assign scale_total_i = scale_sum_i + scale_carry_i;
  assign scale_total_q = scale_sum_q + scale_carry_q;

  always_ff @(posedge clk) begin
    scaled_i <= scale_total_i[36:15];
    scaled_q <= scale_total_q[36:15];
  end

  // Quarter turns by -90 degrees. A negation is folded into the adder that
  // also adds the rounding constant of step shifts above 16.
  logic [21:0] turn_first;
  logic [21:0] turn_second;
  logic        negate_first;
  logic        negate_second;
  logic [22:0] step_rounding;
  logic [22:0] turned_i;
  logic [22:0] turned_q;

  always_comb begin
    case (turn_pipe[4])
      2'd0: begin
        turn_first = scaled_i;
        turn_second = scaled_q;
        negate_first = 1'b0;
        negate_second = 1'b0;
      end
      2'd1: begin
        turn_first = scaled_q;
        turn_second = scaled_i;
        negate_first = 1'b0;
        negate_second = 1'b1;
      end
      2'd2: begin
        turn_first = scaled_i;
        turn_second = scaled_q;
        negate_first = 1'b1;
        negate_second = 1'b1;
      end
      default: begin
        turn_first = scaled_q;
        turn_second = scaled_i;
        negate_first = 1'b1;
        negate_second = 1'b0;
      end
    endcase
    if (step_pipe[4] > 5'd16) begin
      step_rounding = 23'd1 << (step_pipe[4] - 5'd17);
    end else begin
      step_rounding = '0;
    end
  end

  always_ff @(posedge clk) begin
    turned_i <= 23'(signed'(turn_first ^ {22{negate_first}})) + step_rounding + 23'(negate_first);
    turned_q <= 23'(signed'(turn_second ^ {22{negate_second}})) + step_rounding + 23'(negate_second);
  end

  // g = sat28(rnd(c' * 2**16, step_shift))
  logic signed [38:0] stepped_i;
  logic signed [38:0] stepped_q;
  logic [27:0]        correlation_next_i;
  logic [27:0]        correlation_next_q;
  logic [27:0]        correlation_i;
  logic [27:0]        correlation_q;

  assign stepped_i = (39'(signed'(turned_i)) <<< 16) >>> step_pipe[5];
  assign stepped_q = (39'(signed'(turned_q)) <<< 16) >>> step_pipe[5];

  round_saturate #(
    .IN_WIDTH  (39),
    .SHIFT     (0),
    .OUT_WIDTH (28)
  ) u_correlation_limit_i (
    .value   (stepped_i),
    .result  (correlation_next_i),
    .clipped ()
  );

  round_saturate #(
    .IN_WIDTH  (39),
    .SHIFT     (0),
    .OUT_WIDTH (28)
  ) u_correlation_limit_q (
    .value   (stepped_q),
    .result  (correlation_next_q),
    .clipped ()
  );

  always_ff @(posedge clk) begin
    correlation_i <= correlation_next_i;
    correlation_q <= correlation_next_q;
  end

  // select stage of the loop
  logic [27:0] selected_weight_i;
  logic [27:0] selected_weight_q;
  logic [15:0] weight16_i;
  logic [15:0] weight16_q;
  logic [15:0] correlation16_i;
  logic [15:0] correlation16_q;
  logic [15:0] phase_operand_weight_i;
  logic [15:0] phase_operand_weight_q;
  logic [15:0] phase_operand_correlation_i;
  logic [15:0] phase_operand_correlation_q;
  logic        visit_update;
  logic [4:0]  visit_rate_shift;

  always_comb begin
    selected_weight_i = '0;
    selected_weight_q = '0;
    for (int subband = 0; subband < 8; subband++) begin
      selected_weight_i = selected_weight_i | (bank_weight_i[subband] & {28{visit_select[subband]}});
      selected_weight_q = selected_weight_q | (bank_weight_q[subband] & {28{visit_select[subband]}});
    end
  end

  // rate shift of the visit
  always_comb begin
    visit_rate_shift = '0;
    for (int subband = 0; subband < 8; subband++) begin
      visit_rate_shift = visit_rate_shift | (local_rate_shift[subband] & {5{operand_select[subband]}});
    end
  end

  round_saturate #(
    .IN_WIDTH  (28),
    .SHIFT     (12),
    .OUT_WIDTH (16)
  ) u_weight16_i (
    .value   (selected_weight_i),
    .result  (weight16_i),
    .clipped ()
  );

  round_saturate #(
    .IN_WIDTH  (28),
    .SHIFT     (12),
    .OUT_WIDTH (16)
  ) u_weight16_q (
    .value   (selected_weight_q),
    .result  (weight16_q),
    .clipped ()
  );

  round_saturate #(
    .IN_WIDTH  (28),
    .SHIFT     (8),
    .OUT_WIDTH (16)
  ) u_correlation16_i (
    .value   (correlation_i),
    .result  (correlation16_i),
    .clipped ()
  );

  round_saturate #(
    .IN_WIDTH  (28),
    .SHIFT     (8),
    .OUT_WIDTH (16)
  ) u_correlation16_q (
    .value   (correlation_q),
    .result  (correlation16_q),
    .clipped ()
  );

  always_ff @(posedge clk) begin
    phase_operand_weight_i <= weight16_i;
    phase_operand_weight_q <= weight16_q;
    phase_operand_correlation_i <= correlation16_i;
    phase_operand_correlation_q <= correlation16_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      visit_update <= 1'b0;
    end else begin
      visit_update <= enable & (|(visit_select & ~freeze & ~hold)) & present_pipe[5];
    end
  end

  // g travels beside the loop until the rotation product adds it
  logic [2:0][27:0] correlation_delay_i;
  logic [2:0][27:0] correlation_delay_q;

  always_ff @(posedge clk) begin
    correlation_delay_i <= {correlation_delay_i[1:0], correlation_i};
    correlation_delay_q <= {correlation_delay_q[1:0], correlation_q};
  end

  // phase error, two stages: pe = w16I * g16Q - w16Q * g16I
  logic [32:0]      phase_error_sum_next;
  logic [32:0]      phase_error_carry_next;
  logic [32:0]      phase_error_sum;
  logic [32:0]      phase_error_carry;
  logic [32:0]      phase_error;
  logic [1:0][15:0] weight16_delay_i;
  logic [1:0][15:0] weight16_delay_q;
  logic [1:0][4:0]  rate_shift_delay;

  product_compressor #(
    .TERMS              (2),
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .WIDTH              (33),
    .NEGATE             (2'b10)
  ) u_phase_error (
    .multiplicand ({phase_operand_weight_q, phase_operand_weight_i}),
    .multiplier   ({phase_operand_correlation_i, phase_operand_correlation_q}),
    .addend       ('0),
    .sum          (phase_error_sum_next),
    .carry        (phase_error_carry_next)
  );

  always_ff @(posedge clk) begin
    phase_error_sum <= phase_error_sum_next;
    phase_error_carry <= phase_error_carry_next;
    phase_error <= phase_error_sum + phase_error_carry;
    weight16_delay_i <= {weight16_delay_i[0], phase_operand_weight_i};
    weight16_delay_q <= {weight16_delay_q[0], phase_operand_weight_q};
    rate_shift_delay <= {rate_shift_delay[0], visit_rate_shift};
  end

  // phase-rate update: phi_Q+1 = sat24(phi_Q + rnd(pe, 8 + rate_shift))
  logic [23:0]        rate_now;
  logic [5:0]         rate_amount;
  logic signed [40:0] phase_error_wide;
  logic signed [40:0] rate_step;
  logic               rate_round;
  logic signed [26:0] rate_sum;
  logic [23:0]        rate_next;
  logic               rate_clip;
  logic [23:0]        rotation_operand_rate;
  logic [15:0]        rotation_operand_weight_i;
  logic [15:0]        rotation_operand_weight_q;
  logic [27:0]        rotation_operand_correlation_i;
  logic [27:0]        rotation_operand_correlation_q;

  always_comb begin
    rate_now = '0;
    for (int subband = 0; subband < 8; subband++) begin
      rate_now = rate_now | (bank_rate[subband] & {24{rate_select[subband]}});
    end
  end

  assign rate_amount = 6'd8 + 6'(rate_shift_delay[1]);
  assign phase_error_wide = 41'(signed'(phase_error));
  assign rate_step = phase_error_wide >>> rate_amount;
  assign rate_round = phase_error_wide[rate_amount-6'd1];
  assign rate_sum = 27'(signed'(rate_now)) + rate_step[26:0] + 27'(rate_round);

  round_saturate #(
    .IN_WIDTH  (27),
    .SHIFT     (0),
    .OUT_WIDTH (24)
  ) u_rate_limit (
    .value   (rate_sum),
    .result  (rate_next),
    .clipped (rate_clip)
  );

  always_ff @(posedge clk) begin
    rotation_operand_rate <= rate_next;
    rotation_operand_weight_i <= weight16_delay_i[1];
    rotation_operand_weight_q <= weight16_delay_q[1];
    rotation_operand_correlation_i <= correlation_delay_i[2];
    rotation_operand_correlation_q <= correlation_delay_q[2];
  end

  // rotation product with g added: rnd(-phi * w16Q, 12) + gI, rnd(phi * w16I, 12) + gQ
  logic [40:0] rotation_sum_i_next;
  logic [40:0] rotation_carry_i_next;
  logic [40:0] rotation_sum_q_next;
  logic [40:0] rotation_carry_q_next;
  logic [40:0] rotation_sum_i;
  logic [40:0] rotation_carry_i;
  logic [40:0] rotation_sum_q;
  logic [40:0] rotation_carry_q;
  logic [40:0] rotation_total_i;
  logic [40:0] rotation_total_q;
  logic [28:0] rotation_i;
  logic [28:0] rotation_q;

  product_compressor #(
    .TERMS              (1),
    .MULTIPLICAND_WIDTH (24),
    .MULTIPLIER_WIDTH   (16),
    .WIDTH              (41),
    .NEGATE             (1'b1),
    .CONSTANT           (41'd2048)
  ) u_rotation_i (
    .multiplicand (rotation_operand_rate),
    .multiplier   (rotation_operand_weight_q),
    .addend       ({29'(signed'(rotation_operand_correlation_i)), 12'd0}),
    .sum          (rotation_sum_i_next),
    .carry        (rotation_carry_i_next)
  );

  product_compressor #(
    .TERMS              (1),
    .MULTIPLICAND_WIDTH (24),
    .MULTIPLIER_WIDTH   (16),
    .WIDTH              (41),
    .NEGATE             (1'b0),
    .CONSTANT           (41'd2048)
  ) u_rotation_q (
    .multiplicand (rotation_operand_rate),
    .multiplier   (rotation_operand_weight_i),
    .addend       ({29'(signed'(rotation_operand_correlation_q)), 12'd0}),
    .sum          (rotation_sum_q_next),
    .carry        (rotation_carry_q_next)
  );

  assign rotation_total_i = rotation_sum_i + rotation_carry_i;
  assign rotation_total_q = rotation_sum_q + rotation_carry_q;

  always_ff @(posedge clk) begin
    rotation_sum_i <= rotation_sum_i_next;
    rotation_carry_i <= rotation_carry_i_next;
    rotation_sum_q <= rotation_sum_q_next;
    rotation_carry_q <= rotation_carry_q_next;
    rotation_i <= rotation_total_i[40:12];
    rotation_q <= rotation_total_q[40:12];
  end

  // add stage: w_Q + rot + g
  logic [27:0] weight_now_i;
  logic [27:0] weight_now_q;
  logic [29:0] weight_sum_i;
  logic [29:0] weight_sum_q;

  always_comb begin
    weight_now_i = '0;
    weight_now_q = '0;
    for (int subband = 0; subband < 8; subband++) begin
      weight_now_i = weight_now_i | (bank_weight_i[subband] & {28{add_select[subband]}});
      weight_now_q = weight_now_q | (bank_weight_q[subband] & {28{add_select[subband]}});
    end
  end

  always_ff @(posedge clk) begin
    weight_sum_i <= 30'(signed'(weight_now_i)) + 30'(signed'(rotation_i));
    weight_sum_q <= 30'(signed'(weight_now_q)) + 30'(signed'(rotation_q));
  end

  // phi_Q+1 and the loop flags follow the data
  logic [2:0][23:0] rate_delay;
  logic [5:0]       update_pipe;
  logic [3:0]       rate_clip_pipe;

  always_ff @(posedge clk) begin
    rate_delay <= {rate_delay[1:0], rotation_operand_rate};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_pipe <= '0;
      rate_clip_pipe <= '0;
    end else begin
      update_pipe <= {update_pipe[4:0], visit_update};
      rate_clip_pipe <= {rate_clip_pipe[2:0], rate_clip};
    end
  end

  // saturate into the bank, unless a preset of this frame replaces the update
  logic        write_parity_next;
  logic        write_parity;
  logic        preset_hit;
  logic [27:0] limited_i;
  logic [27:0] limited_q;
  logic        limit_clip_i;
  logic        limit_clip_q;
  logic        write_enable;

  // The preset match is registered one cycle ahead of the write. The write of
  // a visit in frame Q falls into slot 7 of Q or slots 0 to 6 of Q+1.
  assign write_parity_next = (slot == 3'd6 || slot == 3'd7) ? frame_odd : ~frame_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      preset_hit <= 1'b0;
      write_parity <= 1'b0;
    end else begin
      preset_hit <= preset_pending[write_parity_next] & add_select[preset_hold_subband[write_parity_next]];
      write_parity <= write_parity_next;
    end
  end

  round_saturate #(
    .IN_WIDTH  (30),
    .SHIFT     (0),
    .OUT_WIDTH (28)
  ) u_limit_i (
    .value   (weight_sum_i),
    .result  (limited_i),
    .clipped (limit_clip_i)
  );

  round_saturate #(
    .IN_WIDTH  (30),
    .SHIFT     (0),
    .OUT_WIDTH (28)
  ) u_limit_q (
    .value   (weight_sum_q),
    .result  (limited_q),
    .clipped (limit_clip_q)
  );

  always_comb begin
    if (preset_hit) begin
      write_weight_i = {preset_hold_value[write_parity][15:0], 12'd0};
      write_weight_q = {preset_hold_value[write_parity][31:16], 12'd0};
      write_rate = '0;
    end else begin
      write_weight_i = limited_i;
      write_weight_q = limited_q;
      write_rate = rate_delay[2];
    end
    write_enable = update_pipe[5] | preset_hit;
    bank_write = write_select & {8{write_enable}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      saturated_event <= 1'b0;
    end else begin
      saturated_event <= update_pipe[5] & ~preset_hit & (limit_clip_i | limit_clip_q | rate_clip_pipe[3]);
    end
  end

  // Readback is registered at the end of slot 6. The subband visited in slot 7
  // is written at that same edge, so its new value is taken from the write.
  logic        readback_clock;
  logic [27:0] readback_source_i;
  logic [27:0] readback_source_q;
  logic [23:0] readback_source_rate;
  logic [15:0] readback16_i;
  logic [15:0] readback16_q;

  always_comb begin
    if (bank_write[readback_subband]) begin
      readback_source_i = write_weight_i;
      readback_source_q = write_weight_q;
      readback_source_rate = write_rate;
    end else begin
      readback_source_i = bank_weight_i[readback_subband];
      readback_source_q = bank_weight_q[readback_subband];
      readback_source_rate = bank_rate[readback_subband];
    end
  end

  round_saturate #(
    .IN_WIDTH  (28),
    .SHIFT     (12),
    .OUT_WIDTH (16)
  ) u_readback_i (
    .value   (readback_source_i),
    .result  (readback16_i),
    .clipped ()
  );

  round_saturate #(
    .IN_WIDTH  (28),
    .SHIFT     (12),
    .OUT_WIDTH (16)
  ) u_readback_q (
    .value   (readback_source_q),
    .result  (readback16_q),
    .clipped ()
  );

  clock_gate u_readback_gate (
    .clk       (clk),
    .enable    (slot == 3'd6),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (readback_clock)
  );

  always_ff @(posedge readback_clock) begin
    if (rst) begin
      readback_weight <= '0;
      readback_rate <= '0;
    end else begin
      readback_weight <= {readback16_q, readback16_i};
      readback_rate <= readback_source_rate;
    end
  end

  // weighting: y = sat16(rnd(w16 * X, 14)) with w16 of the weight in force
  logic [18:0]      weighted_product_i;
  logic [18:0]      weighted_product_q;
  logic [15:0]      weighted_i;
  logic [15:0]      weighted_q;
  logic [3:0][31:0] weighted_delay;
  logic             startup;

  complex_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .WIDTH     (33),
    .SHIFT     (14),
    .CONJUGATE (1'b0),
    .ROUNDING  (33'd8192)
  ) u_weighting (
    .clk       (clk),
    .a         (sample),
    .b         ({phase_operand_weight_q, phase_operand_weight_i}),
    .product_i (weighted_product_i),
    .product_q (weighted_product_q)
  );

  round_saturate #(
    .IN_WIDTH  (19),
    .SHIFT     (0),
    .OUT_WIDTH (16)
  ) u_weighted_i (
    .value   (weighted_product_i),
    .result  (weighted_i),
    .clipped ()
  );

  round_saturate #(
    .IN_WIDTH  (19),
    .SHIFT     (0),
    .OUT_WIDTH (16)
  ) u_weighted_q (
    .value   (weighted_product_q),
    .result  (weighted_q),
    .clipped ()
  );

  // Samples of analysis frames before the reset leave as zero, whatever the
  // ring and the pipeline held.
  assign startup = (slot == 3'd7) ? (frame_count < 6'd5) : (frame_count < 6'd6);

  always_ff @(posedge clk) begin
    weighted_delay <= {weighted_delay[2:0], weighted_q, weighted_i};
  end

  always_ff @(posedge clk) begin
    if (rst || startup) begin
      weighted_data <= '0;
    end else begin
      weighted_data <= weighted_delay[3];
    end
  end

endmodule
