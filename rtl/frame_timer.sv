// Slot counter, frame parity and block valid flags
module frame_timer (
  input  logic       clk,
  input  logic       rst,
  input  logic       word_valid,
  output logic [2:0] slot,
  output logic       frame_odd,
  output logic       block_valid
);

  // The block of analysis frame f leaves in core frame f + 10, so the flags run
  // through a ten-frame history.
  localparam int OUTPUT_FRAMES = 10;

  logic                     first_word;
  logic                     second_word;
  logic [OUTPUT_FRAMES-1:0] history;

  // slot and parity
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 3'd0;
      frame_odd <= 1'b0;
    end else begin
      slot <= slot + 3'd1;
      if (slot == 3'd7) begin
        frame_odd <= ~frame_odd;
      end
    end
  end

  // words arrive in slots 1 and 5
  always_ff @(posedge clk) begin
    if (rst) begin
      first_word <= 1'b0;
    end else if (slot == 3'd1) begin
      first_word <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_word <= 1'b0;
    end else if (slot == 3'd5) begin
      second_word <= word_valid;
    end
  end

  // A frame has data when both of its FIFO reads delivered a word.
  always_ff @(posedge clk) begin
    if (rst) begin
      history <= '0;
    end else if (slot == 3'd7) begin
      history <= {history[OUTPUT_FRAMES-2:0], first_word & second_word};
    end
  end

  assign block_valid = history[OUTPUT_FRAMES-1];

endmodule
