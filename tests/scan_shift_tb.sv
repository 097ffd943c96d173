`timescale 1ns / 1ps

// Scan shift through the eight chains of the gate-level netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;
  localparam int SIGNATURE_BITS = 64;

  // Each clock leaves out one pulse in every SKIP cycles, a different number
  // for each clock, so a chain that runs on another clock than the order file
  // says loses step with its pattern. The phases keep every input change at least
  // 1 ns away from a rising edge of any clock.
  localparam real CORE_RISE = 5.0;
  localparam real REF_RISE = 8.0;
  localparam real CFG_RISE = 2.0;
  localparam int CORE_SKIP = 61;
  localparam int REF_SKIP = 53;
  localparam int CFG_SKIP = 47;

  // The resets stay asserted and the functional inputs at zero.
  logic scan_en = 1'b1;

  `include "sra_aligner_harness.svh"

  // clocks
  initial begin
    #(CORE_RISE);
    for (int cycle = 1; ; cycle++) begin
      if (cycle % CORE_SKIP != 0) core_clk = 1'b1;
      #(PERIOD / 2) core_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  initial begin
    #(REF_RISE);
    for (int cycle = 1; ; cycle++) begin
      if (cycle % REF_SKIP != 0) ref_clk = 1'b1;
      #(PERIOD / 2) ref_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  initial begin
    #(CFG_RISE);
    for (int cycle = 1; ; cycle++) begin
      if (cycle % CFG_SKIP != 0) cfg_clk = 1'b1;
      #(PERIOD / 2) cfg_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  task automatic wait_fall(input int clock);
    case (clock)
      0: @(negedge core_clk);
      1: @(negedge ref_clk);
      default: @(negedge cfg_clk);
    endcase
  endtask

  function automatic string clock_name(input int clock);
    case (clock)
      0: return "core_clk";
      1: return "ref_clk";
      2: return "cfg_clk";
      default: return "no clock";
    endcase
  endfunction

  // options
  // Each chain gets one pattern per run, in +pattern<c>. A random pattern
  // fills the chain and then runs on for length + 64 compared bits, which
  // finds the length and the inversion. Zeros and ones fill the chain and
  // then push the whole fill out, so every flop is seen holding that value.
  int seed = 1;
  bit configured = 1'b1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
  end

  // chains
  bit passed [CHAINS];
  int finished = 0;
  int longest = 0;

  for (genvar c = 0; c < CHAINS; c++) begin : chain
    int length = -1;
    int clock = -1;
    string pattern = "";
    bit random;
    int cycles;
    int compared = 0;
    int mismatches = 0;
    int unknown = 0;
    int found = -1;
    bit found_inverted;
    bit invert;
    string first_error = "none";
    bit sent [];
    logic [SIGNATURE_BITS-1:0] signature = '0;
    logic [SIGNATURE_BITS-1:0] window = 'x;
    logic [31:0] state;
    logic expected;
    logic next;

    function automatic logic random_bit();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state[31];
    endfunction

    initial begin
      void'($value$plusargs($sformatf("length%0d=%%d", c), length));
      void'($value$plusargs($sformatf("clock%0d=%%d", c), clock));
      void'($value$plusargs($sformatf("pattern%0d=%%s", c), pattern));
      if (length < 1 || clock < 0 || clock > 2) begin
        $display("scan_shift: FAIL chain %0d has no length or clock", c);
        configured = 1'b0;
      end
      if (pattern != "random" && pattern != "zeros" && pattern != "ones") begin
        $display("scan_shift: FAIL chain %0d has no pattern", c);
        configured = 1'b0;
      end
      #0;
      if (configured) begin
        random = pattern == "random";
        invert = length[0];
        cycles = random ? 2 * length + SIGNATURE_BITS : 2 * length;
        if (cycles > longest) longest = cycles;
        sent = new[cycles];
        state = 32'h9e37_79b9 * (c + 1) ^ seed;
        if (state == 0) state = 32'h1;

        for (int cycle = 0; cycle < cycles; cycle++) begin
          wait_fall(clock);

          // output first, then the next input
          window = {window[SIGNATURE_BITS-2:0], scan_out[c]};
          if (random && found < 0 && cycle >= SIGNATURE_BITS) begin
            if (window === signature) begin
              found = cycle - SIGNATURE_BITS + 1;
              found_inverted = 1'b0;
            end
            else if (window === ~signature) begin
              found = cycle - SIGNATURE_BITS + 1;
              found_inverted = 1'b1;
            end
          end

          if (cycle >= length) begin
            compared++;
            expected = sent[cycle - length] ^ invert;
            if ($isunknown(scan_out[c])) begin
              unknown++;
              if (first_error == "none") first_error = $sformatf("%b@%0d", scan_out[c], cycle);
            end
            else if (scan_out[c] !== expected) begin
              mismatches++;
              if (first_error == "none") first_error = $sformatf("%b/%b@%0d", scan_out[c], expected, cycle);
            end
          end

          if (random) next = random_bit();
          else next = pattern == "ones";
          sent[cycle] = next;
          scan_in[c] = next;
          if (cycle < SIGNATURE_BITS) signature = {signature[SIGNATURE_BITS-2:0], next};
        end

        passed[c] = mismatches == 0 && unknown == 0 && compared == cycles - length
                    && (!random || (found == length && found_inverted == invert));
        $display("scan_shift: chain=%0d clock=%s pattern=%s length=%0d found=%0d inverted=%0d compared=%0d mismatches=%0d unknown=%0d first=%s result=%s",
                 c, clock_name(clock), pattern, length, found, found_inverted, compared, mismatches, unknown,
                 first_error, passed[c] ? "PASS" : "FAIL");
        finished++;
      end
    end
  end

  // end of run
  // A run still going after twice the longest chain's cycles is stopped and
  // fails.
  initial begin
    int failed;
    real limit;
    #1;
    if (!configured) begin
      $display("SCAN_SHIFT FAIL");
      $finish;
    end
    limit = 2.0 * longest * PERIOD * CFG_SKIP / (CFG_SKIP - 1) + 100.0;
    fork
      wait (finished == CHAINS);
      #(limit) $display("scan_shift: FAIL time limit of %0.0f ns reached", limit);
    join_any
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!passed[c]) failed++;
    end
    $display("scan_shift: %0d chains passed, %0d failed at %0.0f ns", CHAINS - failed, failed, $realtime);
    if (failed == 0) $display("SCAN_SHIFT PASS");
    else $display("SCAN_SHIFT FAIL");
    $finish;
  end

endmodule
