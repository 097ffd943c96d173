// Round half up by SHIFT bits, then saturate to OUT_WIDTH bits
module round_saturate #(
  parameter int IN_WIDTH = 32,
  parameter int SHIFT = 0,
  parameter int OUT_WIDTH = 16
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  output logic signed [OUT_WIDTH-1:0] result,
  output logic                        clipped
);

  localparam int WIDE = IN_WIDTH + 1;
  localparam logic signed [WIDE-1:0] HALF = (SHIFT > 0) ? (WIDE'(1) <<< (SHIFT > 0 ? SHIFT - 1 : 0)) : '0;
  localparam logic signed [WIDE-1:0] MAXIMUM = (WIDE'(1) <<< (OUT_WIDTH - 1)) - 1;
  localparam logic signed [WIDE-1:0] MINIMUM = -(WIDE'(1) <<< (OUT_WIDTH - 1));

  logic signed [WIDE-1:0] rounded;

  assign rounded = (WIDE'(value) + HALF) >>> SHIFT;

  always_comb begin
    clipped = 1'b0;
    if (rounded > MAXIMUM) begin
      result = MAXIMUM[OUT_WIDTH-1:0];
      clipped = 1'b1;
    end else if (rounded < MINIMUM) begin
      result = MINIMUM[OUT_WIDTH-1:0];
      clipped = 1'b1;
    end else begin
      result = rounded[OUT_WIDTH-1:0];
    end
  end

endmodule
