// Unit testbench of ifft8 and synthesis_filter against vectors from back_reference.py
module synthesis_tb #(
  parameter int TAPS = 4
);

  logic        clk;
  logic        rst;
  logic [2:0]  slot;
  logic        frame_odd;
  logic        block_valid;
  logic [31:0] weighted_data;
  logic [37:0] ifft_data;
  logic [23:0] canc_data;
  logic        canc_valid;

  ifft8 u_ifft8 (
    .clk           (clk),
    .rst           (rst),
    .slot          (slot),
    .weighted_data (weighted_data),
    .ifft_data     (ifft_data)
  );

  synthesis_filter #(
    .TAPS (TAPS)
  ) u_synthesis_filter (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .slot        (slot),
    .frame_odd   (frame_odd),
    .ifft_data   (ifft_data),
    .block_valid (block_valid),
    .canc_data   (canc_data),
    .canc_valid  (canc_valid)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  string       path;
  int          file;
  int          count;
  int          line;
  int          ifft_checks;
  int          ifft_errors;
  int          canc_checks;
  int          canc_errors;
  logic        rst_value;
  logic [2:0]  slot_value;
  logic        odd_value;
  logic        block_value;
  logic [31:0] weighted_value;
  logic        check_ifft;
  logic [37:0] expected_ifft;
  logic        check_canc;
  logic        expected_valid;
  logic [23:0] expected_canc;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "synthesis_tb: no +vectors= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "synthesis_tb: cannot open %s", path);
    end

    line = 0;
    ifft_checks = 0;
    ifft_errors = 0;
    canc_checks = 0;
    canc_errors = 0;
    rst = 1'b1;
    slot = '0;
    frame_odd = 1'b0;
    block_valid = 1'b0;
    weighted_data = '0;

    count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n", rst_value, slot_value, odd_value,
                    block_value, weighted_value, check_ifft, expected_ifft, check_canc,
                    expected_valid, expected_canc);
    while (count == 10) begin
      line++;

      // inputs change just after the edge, like register outputs
      @(posedge clk);
      #1;
      rst = rst_value;
      slot = slot_value;
      frame_odd = odd_value;
      block_valid = block_value;
      weighted_data = weighted_value;

      // outputs are register outputs during this cycle
      #8;
      if (check_ifft) begin
        ifft_checks++;
        if (ifft_data !== expected_ifft) begin
          ifft_errors++;
          if (ifft_errors <= 10) begin
            $display("synthesis_tb: line %0d slot %0d: ifft_data %010x, expected %010x",
                     line, slot_value, ifft_data, expected_ifft);
          end
        end
      end
      if (check_canc) begin
        canc_checks++;
        if ((canc_valid !== expected_valid) || (canc_data !== expected_canc)) begin
          canc_errors++;
          if (canc_errors <= 10) begin
            $display("synthesis_tb: line %0d slot %0d: canc %b %06x, expected %b %06x",
                     line, slot_value, canc_valid, canc_data, expected_valid, expected_canc);
          end
        end
      end

      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n", rst_value, slot_value, odd_value,
                      block_value, weighted_value, check_ifft, expected_ifft, check_canc,
                      expected_valid, expected_canc);
    end
    $fclose(file);

    if ((ifft_checks == 0) || (canc_checks == 0)) begin
      $fatal(1, "synthesis_tb: FAIL, no checks");
    end else if ((ifft_errors != 0) || (canc_errors != 0)) begin
      $fatal(1, "synthesis_tb: FAIL, ifft_data %0d of %0d wrong, canc %0d of %0d wrong",
             ifft_errors, ifft_checks, canc_errors, canc_checks);
    end
    $display("synthesis_tb: PASS, TAPS %0d, %0d ifft_data checks, %0d canc checks",
             TAPS, ifft_checks, canc_checks);
    $finish;
  end

endmodule
