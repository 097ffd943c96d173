// fft8 against the DIF graph of the specification, with a reset in mid-run

module fft8_tb;

  localparam int FRAMES = 60;
  localparam int CYCLES = 8 * (FRAMES + 4);
  localparam int INTERRUPT = 301;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [2:0]  slot;
  logic        frame_odd;
  logic        block_valid;
  logic [31:0] branch_data = '0;
  logic [31:0] subband_data;
  logic [31:0] inputs [CYCLES];
  logic [31:0] expected [CYCLES];
  string       vectors;
  int          errors = 0;
  int          checked = 0;

  always #0.5 clk = ~clk;

  frame_timer u_timer (
    .clk         (clk),
    .rst         (rst),
    .word_valid  (1'b0),
    .slot        (slot),
    .frame_odd   (frame_odd),
    .block_valid (block_valid)
  );

  fft8 dut (
    .clk          (clk),
    .rst          (rst),
    .slot         (slot),
    .branch_data  (branch_data),
    .subband_data (subband_data)
  );

  // The testbench drives and checks at the falling edge, so the value for a
  // cycle is set in the middle of that cycle.
  task automatic run(input int cycles, input int reset_cycles);
    rst = 1'b1;
    for (int cycle = 0; cycle < reset_cycles; cycle++) begin
      branch_data = (cycle < 5) ? $urandom : '0;
      @(negedge clk);
    end
    rst = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (subband_data !== expected[cycle]) begin
        errors++;
        if (errors <= 10) begin
          $display("fft8: cycle %0d slot %0d: got %08x, expected %08x", cycle, slot, subband_data, expected[cycle]);
        end
      end
      checked++;
      branch_data = inputs[cycle];
      @(negedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "fft8: +vectors=DIR missing");
    end
    $readmemh({vectors, "/fft8_input.hex"}, inputs);
    $readmemh({vectors, "/fft8_expected.hex"}, expected);

    @(negedge clk);
    run(INTERRUPT, 40);
    run(CYCLES, 37);

    if (errors == 0) begin
      $display("fft8: PASS, %0d outputs checked", checked);
    end else begin
      $fatal(1, "fft8: FAIL, %0d of %0d outputs wrong", errors, checked);
    end
    $finish;
  end

endmodule
