// Carry-save reduction of ROWS addends to OUTPUTS rows, modulo 2**WIDTH
module carry_save_reduction #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16,
  parameter int OUTPUTS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  function automatic int rows_after(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int index = 0; index < level; index++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > OUTPUTS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL = rows_at(LEVELS);

  // one level of 3:2 compressors per step
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_input
      assign row = rows;
    end else begin : g_compress
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;

        assign first = g_level[level-1].row[3*group];
        assign second = g_level[level-1].row[3*group+1];
        assign third = g_level[level-1].row[3*group+2];
        assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
                        | (first[WIDTH-2:0] & third[WIDTH-2:0])
                        | (second[WIDTH-2:0] & third[WIDTH-2:0]);
        assign row[2*group] = first ^ second ^ third;
        assign row[2*group+1] = {majority, 1'b0};
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_pass
        assign row[2*GROUPS+rest] = g_level[level-1].row[3*GROUPS+rest];
      end
    end
  end

  // outputs beyond the last level are zero
  for (genvar index = 0; index < OUTPUTS; index++) begin : g_output
    if (index < FINAL) begin : g_row
      assign reduced[index] = g_level[LEVELS].row[index];
    end else begin : g_zero
      assign reduced[index] = '0;
    end
  end

endmodule
