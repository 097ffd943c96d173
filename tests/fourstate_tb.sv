`timescale 1ns / 1ps

// Four-state check of the synthesized netlist after the minimum resets
module fourstate_tb;

  localparam real CORE_HALF = 0.5;
  localparam real REF_HALF = 2.0;
  localparam real CFG_HALF = 4.0;

  localparam real CORE_RESET_NS = 40.0;
  localparam real REF_RESET_NS = 20.0;
  localparam real CFG_RESET_NS = 40.0;

  // Outputs are checked from this many cfg_clk cycles after the last reset
  // pin rises. Resets of minimum length must leave nothing unknown, so it is
  // zero.
  localparam int SETTLE_CFG_CYCLES = 0;

  localparam real STREAM_START_NS = 120.0;
  localparam int MIN_VALID_FRAMES = 20;

  logic scan_en = 1'b0;

  // In a netlist with stitched chains, scan_out is the QN of the last flop
  // of each chain, a data flop that no reset clears, so it is not judged.
  // The synthesized netlist ties scan_out low.
  bit stitched = $test$plusargs("stitched");

  `include "sra_aligner_harness.svh"

  // clocks
  // The three clocks start at unrelated phases, and no input changes near
  // a rising edge of its own clock, because zero-delay cells would race.
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(REF_HALF) ref_clk = ~ref_clk;
  end

  initial begin
    #1.7;
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  // options
  bit no_core_reset;
  real run_ns;
  real check_from;

  initial begin
    no_core_reset = $test$plusargs("no_core_reset");
    if (!$value$plusargs("run_ns=%f", run_ns)) begin
      run_ns = 3000.0;
    end
    check_from = CORE_RESET_NS;
    if (REF_RESET_NS > check_from) check_from = REF_RESET_NS;
    if (CFG_RESET_NS > check_from) check_from = CFG_RESET_NS;
    check_from += SETTLE_CFG_CYCLES * 2.0 * CFG_HALF;
    if (no_core_reset) begin
      $display("fourstate: core_rst_n is never asserted");
    end
  end

  // resets
  initial begin
    if (no_core_reset) begin
      core_rst_n = 1'b1;
    end
    fork
      #(CORE_RESET_NS) core_rst_n = 1'b1;
      #(REF_RESET_NS) ref_rst_n = 1'b1;
      #(CFG_RESET_NS) cfg_rst_n = 1'b1;
    join
  end

  // failure record
  int failures = 0;
  int unknown_samples = 0;
  string first_failure = "";

  function automatic void fail(input string message);
    failures++;
    if (first_failure == "") begin
      first_failure = $sformatf("%s at %0.3f ns", message, $realtime);
    end
    if (failures <= 8) begin
      $display("fourstate: FAIL %s at %0.3f ns", message, $realtime);
    end
  endfunction

  function automatic string bits(input logic [31:0] value, input int width);
    string text;
    text = "";
    for (int i = width - 1; i >= 0; i--) begin
      text = {text, value[i] === 1'b0 ? "0" : value[i] === 1'b1 ? "1" : value[i] === 1'bz ? "z" : "x"};
    end
    return text;
  endfunction

  function automatic void unknown(input string name, input logic [31:0] value, input int width);
    unknown_samples++;
    fail($sformatf("%s = %0d'b%s unknown", name, width, bits(value, width)));
  endfunction

  // output monitors
  // Outputs are sampled at the falling edge of their clock, half a cycle
  // after they change.
  int valid_cycles = 0;
  int nonzero_samples = 0;
  real first_valid_ns = -1.0;

  always @(negedge core_clk) begin
    if ($realtime >= check_from) begin
      if ($isunknown(canc_valid)) begin
        unknown("canc_valid", {31'd0, canc_valid}, 1);
      end
      if ($isunknown(canc_data)) begin
        unknown("canc_data", {8'd0, canc_data}, 24);
      end
      if (!stitched && $isunknown(scan_out)) begin
        unknown("scan_out", {24'd0, scan_out}, 8);
      end
      if (canc_valid === 1'b1) begin
        if (first_valid_ns < 0.0) begin
          first_valid_ns = $realtime;
        end
        valid_cycles++;
        if (!$isunknown(canc_data) && canc_data != 24'd0) begin
          nonzero_samples++;
        end
      end
      if (canc_valid === 1'b0 && canc_data !== 24'd0) begin
        fail($sformatf("canc_data %06h while canc_valid is low", canc_data));
      end
    end
  end

  always @(negedge cfg_clk) begin
    if ($realtime >= check_from) begin
      if ($isunknown(cfg_ack)) begin
        unknown("cfg_ack", {31'd0, cfg_ack}, 1);
      end
      if ($isunknown(cfg_rdata)) begin
        unknown("cfg_rdata", cfg_rdata, 32);
      end
    end
  end

  // first known value of each control output
  real known_ns [0:3] = '{-1.0, -1.0, -1.0, -1.0};

  always @(negedge core_clk) begin
    if (known_ns[0] < 0.0 && !$isunknown(canc_valid)) known_ns[0] = $realtime;
    if (known_ns[1] < 0.0 && !$isunknown(canc_data)) known_ns[1] = $realtime;
    if (known_ns[2] < 0.0 && !$isunknown(cfg_ack)) known_ns[2] = $realtime;
    if (known_ns[3] < 0.0 && !$isunknown(cfg_rdata)) known_ns[3] = $realtime;
  end

  // reference stream
  // Samples stay within +-1023, so the banks do not saturate.
  function automatic logic [23:0] random_sample();
    logic [11:0] in_phase;
    logic [11:0] quadrature;
    in_phase = 12'($signed($urandom_range(2046)) - 1023);
    quadrature = 12'($signed($urandom_range(2046)) - 1023);
    return {quadrature, in_phase};
  endfunction

  initial begin
    #(STREAM_START_NS);
    forever begin
      @(negedge ref_clk);
      ref_valid = 1'b1;
      ref_data = {random_sample(), random_sample()};
    end
  end

  // residuals, one per subband in every eight core cycles
  initial begin
    #(STREAM_START_NS);
    forever begin
      @(negedge core_clk);
      res_valid = 1'b1;
      res_index = res_index + 3'd1;
      res_data = {12'($signed($urandom_range(200)) - 100), 12'($signed($urandom_range(200)) - 100)};
    end
  end

  // register port host
  task automatic wait_ack(input logic level, output bit ok);
    int count;
    count = 0;
    ok = 1'b1;
    while (cfg_ack !== level) begin
      @(negedge cfg_clk);
      count++;
      if (count > 64) begin
        fail($sformatf("cfg_ack never became %b (address %02h)", level, cfg_addr));
        ok = 1'b0;
        return;
      end
    end
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    bit ok;
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    @(negedge cfg_clk);
    wait_ack(1'b1, ok);
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    if (ok) begin
      if ($isunknown(read_data)) begin
        unknown($sformatf("cfg_rdata of register %02h", address), read_data, 32);
      end
      else if (write && read_data !== '0) begin
        fail($sformatf("cfg_rdata %08h after a write to %02h", read_data, address));
      end
      wait_ack(1'b0, ok);
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    access(1'b1, address, data, read_data);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] read_data);
    access(1'b0, address, 32'd0, read_data);
    $display("fourstate: read %02h = %08h at %0.3f ns", address, read_data, $realtime);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] read_data;
    read_register(address, read_data);
    if ((read_data & mask) !== (expected & mask)) begin
      fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, read_data, expected, mask));
    end
  endtask

  // subband settings
  // The coarse delays reach back before the core reset for the whole run
  // (511) or for part of it, so unwritten ring words are read.
  localparam int SUBBANDS = 4;
  int subband [SUBBANDS] = '{7, 5, 2, 1};
  int coarse [SUBBANDS] = '{511, 300, 37, 3};
  int loop_word [SUBBANDS] = '{32'h071f, 32'h0000, 32'h0305, 32'h0102};
  int step_word [SUBBANDS] = '{32'h1818, 32'h1_1412, 32'h1216, 32'h1014};

  function automatic logic [7:0] subband_address(input int index, input int offset);
    return 8'(32'h20 + 8 * index + offset);
  endfunction

  logic [31:0] status;
  logic [31:0] identity;

  initial begin
    #(check_from);

    for (int i = 0; i < SUBBANDS; i++) begin
      write_register(subband_address(subband[i], 0), coarse[i]);
      write_register(subband_address(subband[i], 1), loop_word[i]);
      write_register(subband_address(subband[i], 2), step_word[i]);
      write_register(subband_address(subband[i], 3), 32'h0000_4000);
    end
    write_register(8'h01, 32'd1);

    for (int i = 0; i < SUBBANDS; i++) begin
      expect_register(subband_address(subband[i], 0), coarse[i], 32'h0000_01ff);
      expect_register(subband_address(subband[i], 1), loop_word[i], 32'h0000_071f);
      expect_register(subband_address(subband[i], 2), step_word[i], 32'h0001_1f1f);
    end
    expect_register(8'h01, 32'd1, 32'h0000_0001);
    read_register(8'h00, identity);
    if (identity[31:8] !== 24'h535241) begin
      fail($sformatf("ID reads %08h", identity));
    end
    read_register(8'h02, status);

    if ($realtime < run_ns - 200.0) begin
      #(run_ns - 200.0 - $realtime);
    end
    read_register(8'h02, status);
    if (status[8] !== 1'b1) begin
      fail($sformatf("STATUS %08h has primed clear at the end of the run", status));
    end
  end

  // summary
  function automatic string moment(input real time_ns);
    if (time_ns < 0.0) begin
      return "never";
    end
    return $sformatf("%0.3f ns", time_ns);
  endfunction

  initial begin
    #(run_ns);
    $display("fourstate: first known canc_valid %s, canc_data %s, cfg_ack %s, cfg_rdata %s",
             moment(known_ns[0]), moment(known_ns[1]), moment(known_ns[2]), moment(known_ns[3]));
    $display("fourstate: checks from %s, canc_valid first high %s, %0d valid cycles, %0d nonzero samples",
             moment(check_from), moment(first_valid_ns), valid_cycles, nonzero_samples);
    if (valid_cycles < 4 * MIN_VALID_FRAMES) begin
      fail($sformatf("canc_valid high in only %0d cycles", valid_cycles));
    end
    else if (nonzero_samples == 0) begin
      fail("canc_data is zero in every valid cycle");
    end
    $display("fourstate: %0d unknown samples, %0d failures", unknown_samples, failures);
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end
    else begin
      $display("FOURSTATE FAIL: %s", first_failure);
    end
    $finish;
  end

endmodule
