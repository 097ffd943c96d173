// Testbench of weight_engine with residual_buffer, driven by vectors from
// weight_vectors.py and checked against the reference model cycle by cycle.
module weight_engine_tb;

  localparam int MAX_CYCLES = 8192;
  localparam int REPORT_LIMIT = 10;

  logic             clk;
  logic             rst;
  logic [2:0]       slot;
  logic [7:0][31:0] ring_sample;
  logic [23:0]      res_data;
  logic [2:0]       res_index;
  logic             res_valid;
  logic             enable;
  logic [7:0]       freeze;
  logic [7:0][4:0]  step_shift;
  logic [7:0][4:0]  rate_shift;
  logic [7:0][4:0]  loop_delay;
  logic [7:0][2:0]  loop_phase;
  logic [7:0]       delay_changed;
  logic             preset_valid;
  logic [2:0]       preset_subband;
  logic [31:0]      preset_value;
  logic [2:0]       readback_subband;
  logic [31:0]      readback_weight;
  logic [23:0]      readback_rate;
  logic             saturated_event;
  logic [31:0]      weighted_data;
  logic [23:0]      residual_data;
  logic             residual_present;
  logic             overrun_event;

  logic [511:0] stimulus [MAX_CYCLES];
  logic [127:0] expected [MAX_CYCLES];
  int           cycles;
  int           cycle;
  int           errors;
  int           checks;
  string        name;
  string        stimulus_file;
  string        expected_file;

  residual_buffer u_residual_buffer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .slot             (slot),
    .res_data         (res_data),
    .res_index        (res_index),
    .res_valid        (res_valid),
    .residual_data    (residual_data),
    .residual_present (residual_present),
    .overrun_event    (overrun_event)
  );

  weight_engine u_weight_engine (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .slot             (slot),
    .ring_sample      (ring_sample),
    .residual_data    (residual_data),
    .residual_present (residual_present),
    .enable           (enable),
    .freeze           (freeze),
    .step_shift       (step_shift),
    .rate_shift       (rate_shift),
    .loop_delay       (loop_delay),
    .loop_phase       (loop_phase),
    .delay_changed    (delay_changed),
    .preset_valid     (preset_valid),
    .preset_subband   (preset_subband),
    .preset_value     (preset_value),
    .readback_subband (readback_subband),
    .readback_weight  (readback_weight),
    .readback_rate    (readback_rate),
    .saturated_event  (saturated_event),
    .weighted_data    (weighted_data)
  );

  // slot counter as in frame_timer
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 3'd0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  task automatic apply(input logic [511:0] word);
    rst = word[0];
    ring_sample = word[256:1];
    res_valid = word[257];
    res_index = word[260:258];
    res_data = word[284:261];
    enable = word[285];
    freeze = word[293:286];
    step_shift = word[333:294];
    rate_shift = word[373:334];
    loop_delay = word[413:374];
    loop_phase = word[437:414];
    delay_changed = word[445:438];
    preset_valid = word[446];
    preset_subband = word[449:447];
    preset_value = word[481:450];
    readback_subband = word[484:482];
  endtask

  task automatic mismatch(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%s: cycle %0d slot %0d %s is %h, expected %h", name, cycle, slot, what, seen, wanted);
    end
  endtask

  task automatic check(input logic [127:0] word);
    if (word[32]) begin
      checks++;
      if (weighted_data !== word[31:0]) mismatch("weighted_data", 64'(weighted_data), 64'(word[31:0]));
    end
    if (word[89]) begin
      checks++;
      if (readback_weight !== word[64:33]) mismatch("readback_weight", 64'(readback_weight), 64'(word[64:33]));
      if (readback_rate !== word[88:65]) mismatch("readback_rate", 64'(readback_rate), 64'(word[88:65]));
    end
    if (word[91]) begin
      checks++;
      if (saturated_event !== word[90]) mismatch("saturated_event", 64'(saturated_event), 64'(word[90]));
    end
    if (word[93]) begin
      checks++;
      if (overrun_event !== word[92]) mismatch("overrun_event", 64'(overrun_event), 64'(word[92]));
    end
    if (word[119]) begin
      checks++;
      if (residual_present !== word[118]) mismatch("residual_present", 64'(residual_present), 64'(word[118]));
      if (residual_data !== word[117:94]) mismatch("residual_data", 64'(residual_data), 64'(word[117:94]));
    end
  endtask

  initial begin
    if (!$value$plusargs("name=%s", name)) name = "weight_engine";
    if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "no +stimulus file");
    if (!$value$plusargs("expected=%s", expected_file)) $fatal(1, "no +expected file");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles count");
    if (cycles > MAX_CYCLES) $fatal(1, "%0d cycles, at most %0d", cycles, MAX_CYCLES);
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    $readmemh(expected_file, expected, 0, cycles - 1);
    errors = 0;
    checks = 0;
    cycle = 0;
    clk = 1'b0;
    slot = 3'd0;
    apply(stimulus[0]);
  end

  always #5 clk = ~clk;

  // Outputs of cycle n are checked and its inputs applied at the falling edge
  // inside it.
  always @(negedge clk) begin
    cycle++;
    if (cycle < cycles) begin
      check(expected[cycle]);
      apply(stimulus[cycle]);
    end else begin
      if (errors == 0 && checks > 0) begin
        $display("%s: PASS, %0d cycles, %0d checks", name, cycles, checks);
        $finish;
      end else begin
        $fatal(1, "%s: FAIL, %0d mismatches in %0d checks", name, errors, checks);
      end
    end
  end

endmodule
