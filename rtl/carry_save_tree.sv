// Word-level tree of 3:2 carry-save adders, modulo 2**WIDTH
module carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  if (ROWS == 1) begin : g_single
    assign sum = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_pair
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT_ROWS = ROWS - GROUPS;

    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // full adders on groups of three
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] majority;

      assign first = rows[3*group];
      assign second = rows[3*group+1];
      assign third = rows[3*group+2];
      assign majority = (first & second) | (first & third) | (second & third);
      assign next_rows[2*group] = first ^ second ^ third;
      assign next_rows[2*group+1] = {majority[WIDTH-2:0], 1'b0};
    end

    // leftover rows to the next level
    for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
      assign next_rows[row-GROUPS] = rows[row];
    end

    carry_save_tree #(
      .ROWS  (NEXT_ROWS),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
