// One radix-2 stage of the streaming inverse FFT. The first SPAN samples of a
// block wait in the delay line. Each of the next SPAN samples meets its partner
// at the head of the line, where the sum leaves at once and the difference
// takes the place of the partner, so the outputs keep the input order, SPAN + 1
// cycles later. The position is the index of the incoming sample in its block
// of eight.
module ifft_butterfly #(
  parameter int SPAN = 1,
  parameter int IN_WIDTH = 16,
  parameter int OUT_WIDTH = 17
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [2:0]             position,
  input  logic [2*IN_WIDTH-1:0]  in_data,
  output logic [2*OUT_WIDTH-1:0] out_data
);

  logic signed [IN_WIDTH-1:0]     in_real;
  logic signed [IN_WIDTH-1:0]     in_imag;
  logic signed [OUT_WIDTH-1:0]    new_real;
  logic signed [OUT_WIDTH-1:0]    new_imag;
  logic signed [OUT_WIDTH-1:0]    head_real;
  logic signed [OUT_WIDTH-1:0]    head_imag;
  logic signed [OUT_WIDTH-1:0]    sum_real;
  logic signed [OUT_WIDTH-1:0]    sum_imag;
  logic signed [OUT_WIDTH-1:0]    difference_real;
  logic signed [OUT_WIDTH-1:0]    difference_imag;
  logic [SPAN-1:0][2*OUT_WIDTH-1:0] line;
  logic                           second_half;

  assign second_half = (position & 3'(SPAN)) != 3'd0;

  assign in_real = in_data[IN_WIDTH-1:0];
  assign in_imag = in_data[2*IN_WIDTH-1:IN_WIDTH];
  assign new_real = OUT_WIDTH'(in_real);
  assign new_imag = OUT_WIDTH'(in_imag);
  assign head_real = line[SPAN-1][OUT_WIDTH-1:0];
  assign head_imag = line[SPAN-1][2*OUT_WIDTH-1:OUT_WIDTH];

  // butterfly
  assign sum_real = head_real + new_real;
  assign sum_imag = head_imag + new_imag;
  assign difference_real = head_real - new_real;
  assign difference_imag = head_imag - new_imag;

  // delay line
  // The line and the output are reset although every sample is overwritten
  // within a block. The gate netlist closes the sign bits of the line into a
  // loop, so in a four-state simulation an unknown start value never clears.
  always_ff @(posedge clk) begin
    if (rst) begin
      line <= '0;
    end else begin
      if (second_half) begin
        line[0] <= {difference_imag, difference_real};
      end else begin
        line[0] <= {new_imag, new_real};
      end
      for (int index = 1; index < SPAN; index++) begin
        line[index] <= line[index-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= '0;
    end else if (second_half) begin
      out_data <= {sum_imag, sum_real};
    end else begin
      out_data <= line[SPAN-1];
    end
  end

endmodule
