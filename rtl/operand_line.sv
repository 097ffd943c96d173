// Operand delay line of one subband, shifted once per frame on a gated clock
module operand_line #(
  parameter int WIDTH = 16,
  parameter int FIRST_TAP = 5,
  parameter int DEPTH = FIRST_TAP + 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             shift,
  input  logic [WIDTH-1:0] data,
  input  logic [4:0]       tap_select,
  output logic [WIDTH-1:0] tap
);

  logic                        line_clock;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [31:0][WIDTH-1:0]      choices;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (shift),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (line_clock)
  );

  // Entries are not reset. The weight engine masks every tap that could hold
  // an operand from before the reset, which is far smaller than a reset here.
  always_ff @(posedge line_clock) begin
    entries <= {entries[DEPTH-2:0], data};
  end

  // read tap chosen by the loop delay
  always_comb begin
    choices = entries[FIRST_TAP+31:FIRST_TAP];
    for (int level = 0; level < 5; level++) begin
      for (int choice = 0; choice < (16 >> level); choice++) begin
        choices[choice] = tap_select[level] ? choices[2*choice+1] : choices[2*choice];
      end
    end
    tap = choices[0];
  end

endmodule
