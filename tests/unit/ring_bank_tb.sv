// Unit testbench of ring_bank against vectors from back_reference.py
module ring_bank_tb;

  logic             clk;
  logic             rst;
  logic [2:0]       slot;
  logic [31:0]      subband_data;
  logic [7:0][8:0]  coarse_delay;
  logic [7:0][8:0]  coarse_delay_next;
  logic [7:0][31:0] ring_sample;

  ring_bank dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .slot              (slot),
    .subband_data      (subband_data),
    .coarse_delay      (coarse_delay),
    .coarse_delay_next (coarse_delay_next),
    .ring_sample       (ring_sample)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  function automatic logic [2:0] bitrev(input logic [2:0] value);
    return {value[0], value[1], value[2]};
  endfunction

  string       path;
  int          file;
  int          count;
  int          checks;
  int          errors;
  logic        rst_value;
  logic [2:0]  slot_value;
  logic [31:0] data_value;
  logic [71:0] delay_value;
  logic [71:0] next_value;
  logic        check_value;
  logic [31:0] expected;
  logic [31:0] actual;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "ring_bank_tb: no +vectors= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "ring_bank_tb: cannot open %s", path);
    end

    checks = 0;
    errors = 0;
    rst = 1'b1;
    slot = '0;
    subband_data = '0;
    coarse_delay = '0;
    coarse_delay_next = '0;

    count = $fscanf(file, "%h %h %h %h %h %h %h\n", rst_value, slot_value, data_value,
                    delay_value, next_value, check_value, expected);
    while (count == 7) begin
      // inputs change just after the edge, like register outputs
      @(posedge clk);
      #1;
      rst = rst_value;
      slot = slot_value;
      subband_data = data_value;
      coarse_delay = delay_value;
      coarse_delay_next = next_value;

      // the weight engine samples at the end of the cycle
      #8;
      if (check_value) begin
        actual = ring_sample[bitrev(slot_value)];
        checks++;
        if (actual !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("ring_bank_tb: line %0d ring %0d: got %08x, expected %08x",
                     checks, bitrev(slot_value), actual, expected);
          end
        end
      end

      count = $fscanf(file, "%h %h %h %h %h %h %h\n", rst_value, slot_value, data_value,
                      delay_value, next_value, check_value, expected);
    end
    $fclose(file);

    if (checks == 0) begin
      $fatal(1, "ring_bank_tb: FAIL, no checks");
    end else if (errors != 0) begin
      $fatal(1, "ring_bank_tb: FAIL, %0d of %0d checks wrong", errors, checks);
    end
    $display("ring_bank_tb: PASS, %0d checks", checks);
    $finish;
  end

endmodule
