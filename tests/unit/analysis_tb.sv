// analysis_filter and fft8 together against the analysis bank formulas
module analysis_tb #(
  parameter int TAPS = 4
);

  localparam int FRAMES = 80;
  localparam int CYCLES = 8 * (FRAMES + 4);
  localparam int INTERRUPT = 8 * 30 + 3;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [2:0]  slot;
  logic        frame_odd;
  logic        block_valid;
  logic [47:0] word = '0;
  logic        word_valid = 1'b0;
  logic [31:0] branch_data;
  logic [31:0] subband_data;
  logic [47:0] words [2*FRAMES];
  logic        valids [2*FRAMES];
  logic [31:0] expected [CYCLES];
  string       vectors;
  int          errors = 0;
  int          checked = 0;

  always #0.5 clk = ~clk;

  frame_timer u_timer (
    .clk         (clk),
    .rst         (rst),
    .word_valid  (word_valid),
    .slot        (slot),
    .frame_odd   (frame_odd),
    .block_valid (block_valid)
  );

  analysis_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .slot        (slot),
    .frame_odd   (frame_odd),
    .word        (word),
    .word_valid  (word_valid),
    .branch_data (branch_data)
  );

  fft8 u_fft (
    .clk          (clk),
    .rst          (rst),
    .slot         (slot),
    .branch_data  (branch_data),
    .subband_data (subband_data)
  );

  task automatic load();
    int file;
    int valid;
    file = $fopen($sformatf("%s/analysis_words_%0d.txt", vectors, TAPS), "r");
    if (file == 0) begin
      $fatal(1, "analysis: no word file");
    end
    for (int index = 0; index < 2 * FRAMES; index++) begin
      if ($fscanf(file, "%d %h", valid, words[index]) != 2) begin
        $fatal(1, "analysis: short word file");
      end
      valids[index] = valid != 0;
    end
    $fclose(file);
    $readmemh($sformatf("%s/analysis_expected_%0d.hex", vectors, TAPS), expected);
  endtask

  // words go out in slots 1 and 5, zero with word_valid low elsewhere
  task automatic run(input int cycles, input int reset_cycles);
    rst = 1'b1;
    word = '0;
    word_valid = 1'b0;
    repeat (reset_cycles) @(negedge clk);
    rst = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      int index;
      if (subband_data !== expected[cycle]) begin
        errors++;
        if (errors <= 10) begin
          $display("analysis: TAPS %0d cycle %0d slot %0d: got %08x, expected %08x", TAPS, cycle, slot, subband_data, expected[cycle]);
        end
      end
      checked++;
      index = 2 * (cycle / 8) + (slot == 3'd5 ? 1 : 0);
      if ((slot == 3'd1 || slot == 3'd5) && index < 2 * FRAMES && valids[index]) begin
        word = words[index];
        word_valid = 1'b1;
      end else begin
        word = '0;
        word_valid = 1'b0;
      end
      @(negedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "analysis: +vectors=DIR missing");
    end
    load();
    @(negedge clk);
    run(INTERRUPT, 40);
    run(CYCLES, 41);

    if (errors == 0) begin
      $display("analysis: TAPS %0d PASS, %0d outputs checked", TAPS, checked);
    end else begin
      $fatal(1, "analysis: TAPS %0d FAIL, %0d of %0d outputs wrong", TAPS, errors, checked);
    end
    $finish;
  end

endmodule
