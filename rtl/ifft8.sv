// Streaming 8-point inverse FFT, decimation in time. The subbands arrive in
// bit-reversed order, which is the natural input order of the graph, so three
// single-path butterfly stages of span 1, 2 and 4 deliver Z in natural order.
// Sample m enters in slot m and leaves in slot m two frames later. The j turn
// of the second stage and the W8 twiddles of the third sit between stages.
module ifft8 (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  slot,
  input  logic [31:0] weighted_data,
  output logic [37:0] ifft_data
);

  // padding to the fixed schedule
  logic [31:0] padded;
  logic [31:0] aligned;

  always_ff @(posedge clk) begin
    padded <= weighted_data;
    aligned <= padded;
  end

  // first stage, sample m in slot m + 2
  logic [33:0] first_stage;

  ifft_butterfly #(
    .SPAN      (1),
    .IN_WIDTH  (16),
    .OUT_WIDTH (17)
  ) u_first_stage (
    .clk         (clk),
    .rst         (rst),
    .position    (slot - 3'd2),
    .in_data     (aligned),
    .out_data    (first_stage)
  );

  // W4**-1 = +j on samples 3 and 7, which pass in slots 7 and 3
  logic signed [16:0] first_real;
  logic signed [16:0] first_imag;
  logic [33:0]        turned;

  assign first_real = first_stage[16:0];
  assign first_imag = first_stage[33:17];

  always_ff @(posedge clk) begin
    if (slot[1:0] == 2'd3) begin
      turned <= {first_real, -first_imag};
    end else begin
      turned <= first_stage;
    end
  end

  // second stage, sample m in slot m + 5
  logic [35:0] second_stage;

  ifft_butterfly #(
    .SPAN      (2),
    .IN_WIDTH  (17),
    .OUT_WIDTH (18)
  ) u_second_stage (
    .clk         (clk),
    .rst         (rst),
    .position    (slot - 3'd5),
    .in_data     (turned),
    .out_data    (second_stage)
  );

  // twiddles, sample m in slot m
  logic [37:0] twiddled;

  ifft_twiddle u_twiddle (
    .clk      (clk),
    .index    (slot),
    .in_data  (second_stage),
    .out_data (twiddled)
  );

  // third stage, sample m in slot m + 3
  logic [39:0] third_stage;

  ifft_butterfly #(
    .SPAN      (4),
    .IN_WIDTH  (19),
    .OUT_WIDTH (20)
  ) u_third_stage (
    .clk         (clk),
    .rst         (rst),
    .position    (slot - 3'd3),
    .in_data     (twiddled),
    .out_data    (third_stage)
  );

  // Z saturates to 19 bits. Only full-scale data in most subbands at once can
  // reach the limit.
  round_saturate #(
    .IN_WIDTH  (20),
    .SHIFT     (0),
    .OUT_WIDTH (19)
  ) u_limit_real (
    .value   (third_stage[19:0]),
    .result  (ifft_data[18:0]),
    .clipped ()
  );

  round_saturate #(
    .IN_WIDTH  (20),
    .SHIFT     (0),
    .OUT_WIDTH (19)
  ) u_limit_imag (
    .value   (third_stage[39:20]),
    .result  (ifft_data[37:19]),
    .clipped ()
  );

endmodule
