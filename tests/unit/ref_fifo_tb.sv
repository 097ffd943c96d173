// ref_fifo with both clocks, the reset synchronizers of the top and the
// register file for STATUS. Every delivered word is checked against the words
// the write side must have stored, in order.
module ref_fifo_tb;

  localparam int STREAM = 40000;

  // clocks and reset pins
  logic    core_clk = 1'b0;
  logic    ref_clk = 1'b0;
  logic    core_rst_n = 1'b0;
  logic    ref_rst_n = 1'b0;
  realtime ref_half = 2.0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    int phase_ps;
    if (!$value$plusargs("phase_ps=%d", phase_ps)) begin
      phase_ps = 370;
    end
    #(phase_ps * 1ps);
    forever begin
      #(ref_half) ref_clk = ~ref_clk;
    end
  end

  logic core_rst;
  logic ref_rst_core;
  logic ref_rst;
  logic core_rst_ref;

  reset_sync u_core_reset (.clk (core_clk), .rst_n (core_rst_n), .rst (core_rst));
  reset_sync u_ref_reset_core (.clk (core_clk), .rst_n (ref_rst_n), .rst (ref_rst_core));
  reset_sync u_ref_reset (.clk (ref_clk), .rst_n (ref_rst_n), .rst (ref_rst));
  reset_sync u_core_reset_ref (.clk (ref_clk), .rst_n (core_rst_n), .rst (core_rst_ref));

  logic read_rst;
  logic write_rst;

  assign read_rst = core_rst | ref_rst_core;
  assign write_rst = ref_rst | core_rst_ref;

  // units
  logic [2:0]  slot;
  logic        frame_odd;
  logic        block_valid;
  logic [47:0] ref_data = '0;
  logic        ref_valid = 1'b0;
  logic [47:0] word;
  logic        word_valid;
  logic        primed;
  logic        underflow_event;
  logic        overflow_event;
  logic        gap_event;

  frame_timer u_timer (
    .clk         (core_clk),
    .rst         (core_rst),
    .word_valid  (word_valid),
    .slot        (slot),
    .frame_odd   (frame_odd),
    .block_valid (block_valid)
  );

  ref_fifo dut (
    .ref_clk         (ref_clk),
    .write_rst       (write_rst),
    .ref_data        (ref_data),
    .ref_valid       (ref_valid),
    .core_clk        (core_clk),
    .read_rst        (read_rst),
    .scan_en         (1'b0),
    .slot            (slot),
    .frame_odd       (frame_odd),
    .word            (word),
    .word_valid      (word_valid),
    .primed          (primed),
    .underflow_event (underflow_event),
    .overflow_event  (overflow_event),
    .gap_event       (gap_event)
  );

  logic            request_level = 1'b0;
  logic            request_we = 1'b0;
  logic [7:0]      request_addr = '0;
  logic [31:0]     request_wdata = '0;
  logic            ack_level;
  logic [31:0]     ack_rdata;
  logic            enable;
  logic [7:0][8:0] coarse_delay;
  logic [7:0][8:0] coarse_delay_next;
  logic [7:0][4:0] loop_delay;
  logic [7:0][2:0] loop_phase;
  logic [7:0][4:0] step_shift;
  logic [7:0][4:0] rate_shift;
  logic [7:0]      freeze;
  logic [7:0]      delay_changed;
  logic            preset_valid;
  logic [2:0]      preset_subband;
  logic [31:0]     preset_value;
  logic [2:0]      readback_subband;

  cfg_regs u_regs (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (1'b0),
    .slot              (slot),
    .request_level     (request_level),
    .request_we        (request_we),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .ack_level         (ack_level),
    .ack_rdata         (ack_rdata),
    .enable            (enable),
    .coarse_delay      (coarse_delay),
    .coarse_delay_next (coarse_delay_next),
    .loop_delay        (loop_delay),
    .loop_phase        (loop_phase),
    .step_shift        (step_shift),
    .rate_shift        (rate_shift),
    .freeze            (freeze),
    .delay_changed     (delay_changed),
    .preset_valid      (preset_valid),
    .preset_subband    (preset_subband),
    .preset_value      (preset_value),
    .readback_subband  (readback_subband),
    .readback_weight   (32'd0),
    .readback_rate     (24'd0),
    .fifo_primed       (primed),
    .underflow_event   (underflow_event),
    .overflow_event    (overflow_event),
    .gap_event         (gap_event),
    .overrun_event     (1'b0),
    .saturated_event   (1'b0)
  );

  // reference stream, driven at the falling edge of ref_clk
  logic [47:0] stream_data [STREAM];
  logic        stream_valid [STREAM];
  int          stream_index = 0;
  int          idle_cycles = 30;
  logic        gaps_allowed = 1'b1;

  always @(negedge ref_clk) begin
    if (idle_cycles > 0) begin
      idle_cycles--;
      ref_valid = 1'b0;
    end else begin
      ref_valid = gaps_allowed ? stream_valid[stream_index % STREAM] : 1'b1;
    end
    ref_data = stream_data[stream_index % STREAM];
    stream_index++;
  end

  // words the write side must store: after its reset it waits for the first
  // ref_valid, then stores one word in every cycle
  logic [48:0] written [$];
  logic        started = 1'b0;

  always @(posedge ref_clk) begin
    if (write_rst) begin
      started = 1'b0;
      written.delete();
    end else if (started || ref_valid) begin
      started = 1'b1;
      written.push_back({ref_valid, ref_valid ? ref_data : 48'd0});
    end
  end

  // read side checks, at the falling edge of core_clk
  int   errors = 0;
  int   delivered = 0;
  int   gaps = 0;
  int   overflows = 0;
  int   underflows = 0;
  int   reset_underflows = 0;
  int   primings = 0;
  int   priming_overflows = 0;
  logic last_primed = 1'b0;
  logic last_read_rst = 1'b1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ref_fifo: %0t ps: %s", $time, message);
    end
  endtask

  always @(negedge core_clk) begin
    if (word_valid) begin
      logic [48:0] seen;
      int          skipped;
      int          level;

      skipped = 0;
      seen = {!gap_event, word};
      level = written.size();
      if (slot != 3'd1 && slot != 3'd5) begin
        fail($sformatf("word in slot %0d", slot));
      end
      if (!last_primed) begin
        primings++;
        $display("ref_fifo: %0t ps: priming with %0d words written", $time, level);
        if (slot != 3'd1 || frame_odd) begin
          fail("priming read not in slot 0 of an even frame");
        end
        if (level < 4) begin
          fail($sformatf("priming with %0d words written", level));
        end
        if (overflow_event) begin
          priming_overflows++;
          fail("overflow reported at priming");
        end
        if (level < 4 || level > 8) begin
          fail($sformatf("priming with %0d words written", level));
        end
      end
      if (!primed) begin
        fail("word delivered while not primed");
      end
      if (overflow_event) begin
        while (written.size() > 1 && written[0] != seen && skipped < 16) begin
          void'(written.pop_front());
          skipped++;
        end
      end
      if (written.size() == 0) begin
        fail("word delivered that was never written");
      end else if (written[0] != seen) begin
        fail($sformatf("delivered %013x, expected %013x", seen, written[0]));
        void'(written.pop_front());
      end else begin
        void'(written.pop_front());
      end
      if (overflow_event) begin
        overflows++;
        $display("ref_fifo: %0t ps: overflow with %0d words written, %0d dropped", $time, level, skipped);
        if (level < 12 || skipped < 7 || written.size() < 3 || written.size() > 6) begin
          fail($sformatf("overflow with %0d written, %0d dropped, %0d left", level, skipped, written.size()));
        end
      end
      if (written.size() > 16) begin
        fail($sformatf("%0d words waiting", written.size()));
      end
      delivered++;
      if (gap_event) begin
        gaps++;
      end
    end else if (word != '0 || gap_event || overflow_event) begin
      fail("word, gap or overflow without word_valid");
    end

    if (last_primed && !last_read_rst && !read_rst && (slot == 3'd1 || slot == 3'd5) && !word_valid) begin
      if (!underflow_event || primed) begin
        fail("missing word without underflow");
      end
    end
    if (underflow_event) begin
      if (last_read_rst) begin
        reset_underflows++;
        if (core_rst && !ref_rst_core) begin
          // inside a core reset the register file must drop it
        end else if (!ref_rst_core) begin
          fail("reset underflow outside any reset");
        end
      end else if (!(last_primed && !primed && !word_valid && (slot == 3'd1 || slot == 3'd5))) begin
        fail("underflow event at the wrong time");
      end else begin
        underflows++;
      end
    end
    last_primed = primed;
    last_read_rst = read_rst;
  end

  // register access in core_clk, as cfg_port would make it
  task automatic access(input logic we, input logic [7:0] address, input logic [31:0] data, output logic [31:0] result);
    @(negedge core_clk);
    request_we = we;
    request_addr = address;
    request_wdata = data;
    request_level = 1'b1;
    while (!ack_level) begin
      @(negedge core_clk);
    end
    result = ack_rdata;
    request_level = 1'b0;
    while (ack_level) begin
      @(negedge core_clk);
    end
  endtask

  task automatic expect_status(input logic [31:0] value, input string when);
    logic [31:0] result;
    access(1'b0, 8'h02, '0, result);
    if (result !== value) begin
      fail($sformatf("STATUS %08x %s, expected %08x", result, when, value));
    end
  endtask

  task automatic clear_status();
    logic [31:0] result;
    access(1'b1, 8'h02, 32'h1f, result);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_for(input string what, ref int counter, input int target, input int cycles);
    for (int cycle = 0; cycle < cycles && counter < target; cycle++) begin
      @(negedge core_clk);
    end
    if (counter < target) begin
      fail($sformatf("no %s within %0d cycles", what, cycles));
    end
  endtask

  task automatic wait_primed(input int cycles);
    for (int cycle = 0; cycle < cycles && !primed; cycle++) begin
      @(negedge core_clk);
    end
    if (!primed) begin
      fail("FIFO did not prime");
    end
  endtask

  string vectors;

  initial begin
    int file;
    int valid;
    int count;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "ref_fifo: +vectors=DIR missing");
    end
    file = $fopen({vectors, "/fifo_stream.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "ref_fifo: no stream file");
    end
    for (int index = 0; index < STREAM; index++) begin
      if ($fscanf(file, "%d %h", valid, stream_data[index]) != 2) begin
        $fatal(1, "ref_fifo: short stream file");
      end
      stream_valid[index] = valid != 0;
    end
    $fclose(file);

    // both resets, then a steady stream at exactly four core cycles a word
    #50;
    core_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    wait_primed(200);
    wait_cycles(8000);
    if (underflows != 0 || overflows != priming_overflows || primings != 1) begin
      fail($sformatf("steady stream: %0d underflows, %0d overflows, %0d primings", underflows, overflows, primings));
    end
    if (gaps == 0) begin
      fail("no gap word read");
    end

    expect_status(32'h104, "after the steady stream");

    // ref_clk fast, the read side must drop words
    ref_half = 1.985;
    wait_for("overflow", overflows, 1, 40000);
    ref_half = 2.0;
    wait_cycles(2000);

    // ref_clk slow, the read side must run dry and prime again
    ref_half = 2.02;
    wait_for("underflow", underflows, 1, 40000);
    count = primings;
    wait_for("second priming", primings, count + 1, 200);
    ref_half = 2.0;
    wait_primed(200);
    wait_cycles(500);
    expect_status(32'h107, "after overflow and underflow");

    // ref reset alone hits a delivering FIFO
    gaps_allowed = 1'b0;
    clear_status();
    expect_status(32'h100, "after clearing");
    count = reset_underflows;
    ref_rst_n = 1'b0;
    #25;
    ref_rst_n = 1'b1;
    idle_cycles = 7;
    wait_cycles(10);
    if (reset_underflows != count + 1) begin
      fail("no underflow event from the ref reset");
    end
    expect_status(32'h001, "during priming after a ref reset");
    wait_primed(200);
    wait_cycles(500);
    expect_status(32'h101, "after a ref reset");

    // core reset alone must leave fifo_underflow clear
    count = reset_underflows;
    core_rst_n = 1'b0;
    #45;
    core_rst_n = 1'b1;
    idle_cycles = 3;
    wait_cycles(10);
    if (reset_underflows != count + 1) begin
      fail("no underflow pulse inside the core reset");
    end
    wait_primed(200);
    wait_cycles(500);
    expect_status(32'h100, "after a core reset");

    $display("ref_fifo: %0d words delivered, %0d gap words, %0d overflows, %0d underflows, %0d primings, %0d reset underflows",
             delivered, gaps, overflows, underflows, primings, reset_underflows);
    if (errors == 0) begin
      $display("ref_fifo: PASS");
    end else begin
      $fatal(1, "ref_fifo: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
