// Self-checking top-level testbench of sra_aligner against the frame model.
// Delays computed at run time are never zero here.
/* verilator lint_off ZERODLY */

module sra_tb;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_BLOCKS = 8192;
  localparam int MAX_RESIDUALS = 65536;
  localparam int MAX_COMMANDS = 1024;
  localparam int FAIL_LIMIT = 20;

  localparam logic [15:0] UNTIMED = 16'hFFFF;
  localparam logic [7:0] OP_READ = 8'd0;
  localparam logic [7:0] OP_WRITE = 8'd1;
  localparam logic [7:0] OP_CFG_RESET = 8'd2;
  localparam logic [7:0] OP_REF_RESET = 8'd3;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_OVERRUNS = 8'h03;

  // ports

  logic        core_clk;
  logic        core_rst_n;
  logic        ref_clk;
  logic        ref_rst_n;
  logic [47:0] ref_data;
  logic        ref_valid;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [23:0] res_data;
  logic [2:0]  res_index;
  logic        res_valid;
  logic [23:0] canc_data;
  logic        canc_valid;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  sra_aligner dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ref_clk    (ref_clk),
    .ref_rst_n  (ref_rst_n),
    .ref_data   (ref_data),
    .ref_valid  (ref_valid),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .res_data   (res_data),
    .res_index  (res_index),
    .res_valid  (res_valid),
    .canc_data  (canc_data),
    .canc_valid (canc_valid),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run bookkeeping

  string test_name;
  int    failures = 0;
  real   watchdog_limit = 100000.0;
  bit    checks_on = 1'b0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= FAIL_LIMIT) begin
      $display("BENCH FAIL at %0.1f ns: %s", $realtime / 1.0ns, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s", $realtime / 1.0ns, message);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
    end
    $finish;
  endtask

  initial begin
    forever begin
      #(1000 * tick);
      if (now() > watchdog_limit) begin
        fail($sformatf("watchdog: run still busy after %0.0f core cycles", watchdog_limit));
        finish_run();
      end
      if (failures > 4 * FAIL_LIMIT) begin
        finish_run();
      end
    end
  end

  // Times are counted in core periods of +period_ns (1 ns by default), so
  // the bench keeps its phases whatever time unit the simulator uses.
  function automatic real core_period();
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    return period_ns * 1.0ns;
  endfunction

  real tick = core_period();

  function automatic real now();
    return $realtime / tick;
  endfunction

  function automatic longint cycle_now();
    return longint'($floor(now()));
  endfunction

  task automatic wait_until(input real moment);
    if (moment > now()) begin
      #((moment - now()) * tick);
    end
  endtask

  // clocks with fixed phases: core edges on whole ns, ref 0.25 ns and cfg 0.5 ns later

  real ref_period = 4.0;

  initial begin
    core_clk = 1'b0;
    #(1 * tick);
    forever begin
      core_clk = 1'b1;
      #(0.5 * tick);
      core_clk = 1'b0;
      #(0.5 * tick);
    end
  end

  initial begin
    ref_clk = 1'b0;
    #(0.25 * tick);
    forever begin
      ref_clk = 1'b1;
      #((ref_period / 2.0) * tick);
      ref_clk = 1'b0;
      #((ref_period / 2.0) * tick);
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #(0.5 * tick);
    forever begin
      cfg_clk = 1'b1;
      #(4 * tick);
      cfg_clk = 1'b0;
      #(4 * tick);
    end
  end

  // case data of the running segment

  logic [31:0]  info [16];
  logic [48:0]  ref_words [MAX_WORDS];
  logic [97:0]  canc_blocks [MAX_BLOCKS];
  logic [47:0]  residuals [MAX_RESIDUALS];
  logic [127:0] commands [MAX_COMMANDS];
  int seg_taps;
  int seg_frames;
  int seg_words;
  int seg_residuals;
  int seg_commands;
  int seg_untimed;
  int seg_skip;
  int seg_blocks;
  string seg_prefix;

  task automatic load_segment(input string prefix);
    seg_prefix = prefix;
    foreach (info[index]) begin
      info[index] = '0;
    end
    $readmemh({prefix, "_info.hex"}, info);
    if (info[1] == '0) begin
      fail($sformatf("no case files at %s", prefix));
      finish_run();
    end
    seg_taps = int'(info[0]);
    seg_frames = int'(info[1]);
    seg_words = int'(info[2]);
    seg_residuals = int'(info[3]);
    seg_commands = int'(info[4]);
    if (seg_words > MAX_WORDS || seg_frames > MAX_BLOCKS || seg_residuals > MAX_RESIDUALS || seg_commands > MAX_COMMANDS) begin
      fail($sformatf("%s does not fit the bench arrays", prefix));
      finish_run();
    end
    $readmemh({prefix, "_ref.hex"}, ref_words, 0, seg_words - 1);
    $readmemh({prefix, "_canc.hex"}, canc_blocks, 0, seg_frames - 1);
    if (seg_residuals > 0) begin
      $readmemh({prefix, "_res.hex"}, residuals, 0, seg_residuals - 1);
    end
    if (seg_commands > 0) begin
      $readmemh({prefix, "_cfg.hex"}, commands, 0, seg_commands - 1);
    end
    seg_untimed = 0;
    while (seg_untimed < seg_commands && commands[seg_untimed][127:112] == UNTIMED) begin
      seg_untimed++;
    end
  endtask

  // frame grid: seg_base is the first cycle of model frame 0, even_start the
  // first cycle of some even core frame, predicted from the core reset or known

  longint seg_base = 0;
  longint even_start = 0;
  bit     grid_known = 1'b0;
  bit     watch_first = 1'b0;
  bit     seg_checking = 1'b0;
  bit     quiet = 1'b0;
  real    reset_grace = 0.0;
  int     blocks_done = 0;
  longint valid_samples = 0;
  longint ref_samples = 0;

  function automatic int slot_of(input longint cycle);
    return int'(((cycle - seg_base) % 8 + 8) % 8);
  endfunction

  function automatic longint frame_of(input longint cycle);
    longint offset;
    offset = cycle - seg_base;
    return offset >= 0 ? offset / 8 : -((7 - offset) / 8);
  endfunction

  // reset pins

  task automatic core_reset(input real length);
    core_rst_n = 1'b0;
    ref_run = 1'b0;
    ref_start_pending = 1'b0;
    seg_checking = 1'b0;
    grid_known = 1'b0;
    watch_first = 1'b0;
    reset_grace = now() + 6.0;
    #((length) * tick);
    core_rst_n = 1'b1;
    even_start = longint'($ceil(now())) + 1;
  endtask

  // release times of 6.7 ns modulo 8 put slot 0 on the cfg_clk edge phase
  function automatic real aligned_release(input real not_before);
    real moment;
    moment = 8.0 * $floor((not_before - 6.7) / 8.0) + 6.7;
    if (moment < not_before) begin
      moment += 8.0;
    end
    return moment;
  endfunction

  task automatic aligned_core_reset(input real length);
    real release_time;
    release_time = aligned_release(now() + length);
    wait_until(release_time - length);
    core_reset(length);
  endtask

  task automatic power_up_resets(input real core_length, input real ref_length, input real cfg_length);
    real release_time;
    release_time = aligned_release(core_length + 2.0);
    core_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_until(release_time - core_length);
    fork
      core_reset(core_length);
      begin
        ref_rst_n = 1'b0;
        #((ref_length) * tick);
        ref_rst_n = 1'b1;
      end
      begin
        cfg_rst_n = 1'b0;
        #((cfg_length) * tick);
        cfg_rst_n = 1'b1;
      end
    join
    #(20 * tick);
    checks_on = 1'b1;
  endtask

  // reference stream: one word per ref_clk edge, from ref_first on

  bit  ref_run = 1'b0;
  bit  ref_start_pending = 1'b0;
  real ref_start_time = 0.0;
  int  ref_first = 0;
  int  ref_index = 0;

  initial begin
    logic [48:0] word;
    ref_valid = 1'b0;
    ref_data = '0;
    forever begin
      @(negedge ref_clk);
      if (ref_start_pending && now() + ref_period / 2.0 >= ref_start_time) begin
        ref_start_pending = 1'b0;
        ref_run = 1'b1;
        ref_index = ref_first;
      end
      if (ref_run) begin
        word = ref_index < seg_words ? ref_words[ref_index] : {1'b1, 48'd0};
        ref_valid = word[48];
        ref_data = word[47:0];
        ref_index++;
      end else begin
        ref_valid = 1'b0;
        ref_data = {16'($urandom), $urandom};
      end
    end
  end

  always @(posedge ref_clk) begin
    if (ref_valid) begin
      ref_samples += 2;
    end
  end

  // the first even frame whose stream start still lies ahead. Word 0 goes
  // out about 20 cycles before that frame, so that the read side sees a
  // level of 1 at the even frame before it and 4 or 5 at its start.
  function automatic longint next_start(input longint lead);
    longint start;
    start = even_start;
    while (real'(start) - 22.0 < now() + real'(lead)) begin
      start += 16;
    end
    return start;
  endfunction

  task automatic start_stream(input longint start, input int first_word);
    ref_first = first_word;
    ref_start_time = real'(start) - 21.5;
    ref_start_pending = 1'b1;
  endtask

  // output checks

  bit frame_valid = 1'b0;

  always @(negedge core_clk) begin
    longint cycle;
    longint frame;
    longint block;
    int slot;
    logic [97:0] entry;
    logic [23:0] expected;
    cycle = cycle_now();
    if (checks_on && !canc_valid && canc_data != '0) begin
      fail($sformatf("canc_data %06h while canc_valid is low", canc_data));
    end
    if (canc_valid) begin
      valid_samples++;
    end
    if (watch_first && canc_valid) begin
      seg_base = cycle - 81;
      even_start = seg_base;
      grid_known = 1'b1;
      watch_first = 1'b0;
      quiet = 1'b0;
    end
    if (checks_on && canc_valid && (quiet || (!grid_known && !watch_first && now() > reset_grace))) begin
      fail("canc_valid high while no block can be valid");
    end
    if (checks_on && grid_known) begin
      slot = slot_of(cycle);
      if (slot % 2 == 0) begin
        if (canc_valid) begin
          fail($sformatf("canc_valid in slot %0d", slot));
        end
      end else if (slot == 1) begin
        frame_valid = canc_valid;
      end else if (canc_valid != frame_valid) begin
        fail($sformatf("canc_valid %0b in slot %0d of a block that started with %0b", canc_valid, slot, frame_valid));
      end
      if (seg_checking && slot % 2 == 1) begin
        frame = frame_of(cycle);
        block = frame - 10;
        if (block >= 0 && block < longint'(seg_blocks)) begin
          entry = canc_blocks[int'(block)];
          expected = entry[24 * (slot / 2) +: 24];
          if (entry[97] && block >= longint'(seg_skip)) begin
            if (canc_valid != entry[96]) begin
              fail($sformatf("%s block %0d (frame %0d slot %0d): canc_valid expected %0b, got %0b",
                             seg_prefix, block, frame, slot, entry[96], canc_valid));
            end else if (canc_valid && canc_data != expected) begin
              fail($sformatf("%s block %0d (frame %0d slot %0d): canc_data expected %06h, got %06h",
                             seg_prefix, block, frame, slot, expected, canc_data));
            end
          end
          if (slot == 7) begin
            blocks_done = int'(block) + 1;
          end
        end
      end
    end
  end

  // register port protocol

  int cfg_reset_edges = 0;
  int core_reset_edges = 0;
  int since_reset = 100;
  logic last_ack = 1'b0;
  logic last_req = 1'b0;
  logic [31:0] last_rdata = '0;

  // Samples taken at an edge show the registers before it. The synchronized
  // reset acts at the second edge after the pin falls, so a register shows
  // its cleared value from the fourth sample on.
  always @(posedge cfg_clk) begin
    cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    since_reset = (cfg_rst_n && core_rst_n) ? since_reset + 1 : 0;
    if (checks_on) begin
      if (cfg_ack && !last_ack) begin
        if (!last_req) begin
          fail("cfg_ack rose while cfg_req was low");
        end
        if (cfg_reset_edges > 3) begin
          fail("cfg_ack rose during the cfg reset");
        end
        if (core_reset_edges > 4) begin
          fail("cfg_ack rose during the core reset");
        end
      end
      if (!cfg_ack && last_ack && last_req && since_reset > 16) begin
        fail("cfg_ack fell while cfg_req was high");
      end
      if (cfg_ack && last_ack && cfg_rdata != last_rdata && since_reset > 16) begin
        fail("cfg_rdata changed while cfg_ack was high");
      end
      if (cfg_reset_edges > 3 && (cfg_ack || cfg_rdata != '0)) begin
        fail($sformatf("cfg_ack %0b, cfg_rdata %08h at cfg_clk edge %0d of the cfg reset",
                       cfg_ack, cfg_rdata, cfg_reset_edges));
      end
    end
    last_ack = cfg_ack;
    last_req = cfg_req;
    last_rdata = cfg_rdata;
  end

  // host side of the register port

  task automatic wait_ack(input logic level, output bit ok);
    int count;
    count = 0;
    ok = 1'b1;
    while (cfg_ack !== level) begin
      @(negedge cfg_clk);
      count++;
      if (count > 400) begin
        fail($sformatf("cfg_ack stays %0b (address %02h)", !level, cfg_addr));
        ok = 1'b0;
        return;
      end
    end
  endtask

  // The host may raise the next request in the first cycle after it sees
  // cfg_ack low, so an access that follows another at once starts at the
  // falling edge where the previous acknowledge was seen low. Any other
  // access starts at the next cfg_clk falling edge.
  real cfg_free_at = -1.0;

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    bit ok;
    if (now() != cfg_free_at) begin
      @(negedge cfg_clk);
    end
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    @(negedge cfg_clk);
    wait_ack(1'b1, ok);
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    if (ok) begin
      if (write && rdata != '0) begin
        fail($sformatf("cfg_rdata %08h after a write to %02h", rdata, address));
      end
      wait_ack(1'b0, ok);
      cfg_free_at = now();
    end
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] rdata);
    cfg_access(1'b0, address, 32'd0, rdata);
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    cfg_access(1'b1, address, data, rdata);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] rdata;
    cfg_read(address, rdata);
    if ((rdata & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %02h expected %08h (mask %08h), got %08h", what, address, expected, mask, rdata));
    end
  endtask

  // cfg_port sees the request at the cfg_clk edge E and the core serves it in
  // slot 0 of the first frame that starts 3 or more cycles after E
  task automatic wait_to_serve(input longint frame, input string what);
    real start;
    real edge_time;
    start = real'(seg_base + 8 * frame);
    edge_time = 8.0 * $floor((start - 3.0 - 0.5) / 8.0) + 0.5;
    if (edge_time - 4.5 < now()) begin
      fail($sformatf("%s for frame %0d comes too late", what, frame));
    end
    wait_until(edge_time - 4.5);
  endtask

  task automatic check_id();
    logic [31:0] rdata;
    cfg_read(ADDR_ID, rdata);
    if (rdata[31:8] != 24'h535241) begin
      fail($sformatf("ID reads %08h", rdata));
    end
    if (int'(rdata[7:0]) != seg_taps) begin
      fail($sformatf("ID gives TAPS %0d, the case files are made for TAPS %0d", rdata[7:0], seg_taps));
    end
  endtask

  // commands of the case files

  task automatic run_command(input int index);
    logic [127:0] command;
    logic [15:0] frame;
    logic [7:0] op;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] rdata;
    string what;
    command = commands[index];
    frame = command[127:112];
    op = command[111:104];
    address = command[103:96];
    data = command[95:64];
    expected = command[63:32];
    mask = command[31:0];
    what = frame == UNTIMED ? $sformatf("%s setup command %0d", seg_prefix, index)
                            : $sformatf("%s frame %0d", seg_prefix, frame);
    case (op)
      OP_READ, OP_WRITE: begin
        if (frame != UNTIMED) begin
          wait_to_serve(longint'(frame), what);
        end
        cfg_access(op == OP_WRITE, address, data, rdata);
        if (op == OP_READ && (rdata & mask) != (expected & mask)) begin
          fail($sformatf("%s: register %02h expected %08h, got %08h", what, address, expected & mask, rdata & mask));
        end
      end
      OP_CFG_RESET: cfg_reset_command(longint'(frame), address, data, expected, mask, what);
      OP_REF_RESET: ref_reset_command(longint'(frame), data, expected, mask, what);
      default: fail($sformatf("%s: unknown command %0d", what, op));
    endcase
  endtask

  // a read of first_address is in flight when the host and the port are reset
  task automatic cfg_reset_command(input longint frame, input logic [7:0] first_address, input logic [31:0] data,
                                   input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] rdata;
    wait_to_serve(frame, what);
    @(negedge cfg_clk);
    cfg_we = 1'b0;
    cfg_addr = first_address;
    cfg_req = 1'b1;
    repeat (int'(data[15:8])) @(negedge cfg_clk);
    #(1.3 * tick);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    #((real'(data[31:16])) * tick);
    cfg_rst_n = 1'b1;
    expect_read(data[7:0], expected, mask, {what, ", first access after the cfg reset"});
  endtask

  // the read side must stop between the reads of slot 4 and slot 0, so the
  // pin falls in slot 5 two frames ahead and is held for 24 ns
  task automatic ref_reset_command(input longint frame, input logic [31:0] restart, input logic [31:0] expected,
                                   input logic [31:0] mask, input string what);
    wait_until(real'(seg_base + 8 * (frame - 2)) + 5.2);
    ref_rst_n = 1'b0;
    ref_run = 1'b0;
    #(24 * tick);
    ref_rst_n = 1'b1;
    start_stream(seg_base + 8 * longint'(restart), 2 * int'(restart));
    expect_read(ADDR_STATUS, expected, mask, {what, ", first access after the ref reset"});
  endtask

  // one segment of the case files

  task automatic run_segment(input string prefix, input bit setup, input int skip, input int blocks);
    longint start;
    load_segment(prefix);
    seg_skip = skip;
    seg_blocks = blocks > 0 ? blocks : seg_frames;
    if (setup) begin
      for (int index = 0; index < seg_untimed; index++) begin
        run_command(index);
      end
    end
    start = next_start(16);
    start_stream(start, 0);
    wait_until(real'(start) + 57.5);
    quiet = 1'b0;
    watch_first = 1'b1;
    while (watch_first) begin
      @(negedge core_clk);
      if (real'(cycle_now()) > real'(start) + 400.0) begin
        fail($sformatf("%s: no valid block after the stream start", prefix));
        finish_run();
      end
    end
    if (seg_base != start) begin
      note($sformatf("%s: first block in cycle %0d, predicted %0d", prefix, seg_base + 81, start + 81));
    end
    blocks_done = 0;
    seg_checking = 1'b1;
    fork
      drive_residuals();
      for (int index = seg_untimed; index < seg_commands; index++) begin
        run_command(index);
      end
    join
    while (blocks_done < seg_blocks) begin
      @(negedge core_clk);
    end
    seg_checking = 1'b0;
  endtask

  task automatic drive_residuals();
    longint cycle;
    longint next;
    for (int index = 0; index < seg_residuals; index++) begin
      cycle = seg_base + 8 * longint'(residuals[index][47:32]) + longint'(residuals[index][31:28]);
      if (real'(cycle) + 0.25 < now()) begin
        fail($sformatf("%s: residual %0d comes too late", seg_prefix, index));
      end
      wait_until(real'(cycle) + 0.25);
      res_valid = 1'b1;
      res_index = residuals[index][26:24];
      res_data = residuals[index][23:0];
      next = index + 1 < seg_residuals
             ? seg_base + 8 * longint'(residuals[index + 1][47:32]) + longint'(residuals[index + 1][31:28])
             : -1;
      if (next != cycle + 1) begin
        wait_until(real'(cycle) + 1.25);
        res_valid = 1'b0;
        res_index = 3'($urandom);
        res_data = 24'($urandom);
      end
    end
  endtask

  // figures of the sustained workload

  task automatic measure_figures(input int first_block, input int last_block);
    longint start_cycle;
    longint end_cycle;
    longint samples_in;
    longint samples_out;
    wait (grid_known);
    start_cycle = seg_base + 8 * (longint'(first_block) + 10);
    end_cycle = seg_base + 8 * (longint'(last_block) + 10);
    wait_until(real'(start_cycle));
    samples_in = ref_samples;
    samples_out = valid_samples;
    wait_until(real'(end_cycle));
    samples_in = ref_samples - samples_in;
    samples_out = valid_samples - samples_out;
    if (samples_in == 0 || samples_out == 0) begin
      fail("no samples in the figure window");
      return;
    end
    $display("FIGURE cycles_per_input %0.3f", real'(end_cycle - start_cycle) / real'(samples_in));
    $display("FIGURE cycles_per_output %0.3f", real'(end_cycle - start_cycle) / real'(samples_out));
  endtask

  // runs

  task automatic standard_start(input string prefix);
    power_up_resets(100.0, 60.0, 100.0);
    load_segment(prefix);
    check_id();
  endtask

  task automatic run_single(input string name);
    standard_start({"tests/cases/", name, "/s0"});
    run_segment({"tests/cases/", name, "/s0"}, 1'b1, 0, 0);
  endtask

  task automatic run_workload();
    standard_start("tests/cases/workload/s0");
    fork
      run_segment("tests/cases/workload/s0", 1'b1, 0, 0);
      measure_figures(100, seg_frames - 1);
    join
    expect_read(ADDR_STATUS, 32'h100, 32'h11F, "workload, FIFO status after the figures");
  endtask

  task automatic run_drift();
    standard_start("tests/cases/drift/s0");
    run_segment("tests/cases/drift/s0", 1'b1, 0, 0);
    aligned_core_reset(60.0);
    run_segment("tests/cases/drift/s1", 1'b1, 0, 0);
  endtask

  task automatic run_loop_phase();
    standard_start("tests/cases/loop_phase/s0");
    run_segment("tests/cases/loop_phase/s0", 1'b1, 0, 0);
    aligned_core_reset(60.0);
    run_segment("tests/cases/loop_phase/s1", 1'b1, 0, 0);
  endtask

  // core reset alone in mid-traffic, with residuals and a request during it
  task automatic run_resets_alone();
    real release_time;
    real ack_time;
    logic [31:0] rdata;
    standard_start("tests/cases/resets_alone/s0");
    run_segment("tests/cases/resets_alone/s0", 1'b1, 0, 0);
    #(50 * tick);
    release_time = aligned_release(now() + 100.0);
    fork
      begin
        wait_until(release_time - 100.0);
        core_reset(100.0);
      end
      begin
        wait_until(release_time - 80.0);
        cfg_read(8'h20 + 8'd8 * 8'd3, rdata);
        ack_time = now();
        if (ack_time < release_time) begin
          fail("request during the core reset acknowledged before the reset ended");
        end
        if (rdata != '0) begin
          fail($sformatf("COARSE 3 after the core reset reads %08h", rdata));
        end
      end
      residuals_during_reset(release_time - 90.0, release_time - 10.0);
    join
    run_segment("tests/cases/resets_alone/s1", 1'b1, 0, 0);
  endtask

  task automatic residuals_during_reset(input real start_time, input real end_time);
    wait_until(start_time);
    while (now() < end_time) begin
      @(posedge core_clk);
      #(0.25 * tick);
      res_valid = 1'b1;
      res_index = 3'($urandom_range(0, 1));
      res_data = 24'($urandom);
    end
    @(posedge core_clk);
    #(0.25 * tick);
    res_valid = 1'b0;
  endtask

  task automatic run_read_reset();
    logic [31:0] rdata;
    logic [31:0] coarse_value;
    bit ok;
    real release_time;
    standard_start("tests/cases/read_reset/s0");
    run_segment("tests/cases/read_reset/s0", 1'b1, 0, 0);
    coarse_value = info[5];

    // the core reset hits as soon as the host sees the acknowledge
    @(negedge cfg_clk);
    cfg_we = 1'b0;
    cfg_addr = 8'h20 + 8'd8 * 8'd2;
    cfg_req = 1'b1;
    @(negedge cfg_clk);
    wait_ack(1'b1, ok);
    rdata = cfg_rdata;
    release_time = aligned_release(now() + 80.0);
    fork
      core_reset(release_time - now());
      residuals_during_reset(now() + 10.0, release_time - 10.0);
      begin
        if (rdata != coarse_value) begin
          fail($sformatf("read completed before the core reset returns %08h, not %08h", rdata, coarse_value));
        end
        cfg_req = 1'b0;
        wait_ack(1'b0, ok);
        if (now() + 16.0 > release_time) begin
          fail("acknowledge of the read before the core reset falls too late");
        end
        cfg_read(8'h20 + 8'd8 * 8'd2, rdata);
        if (now() < release_time) begin
          fail("request during the core reset acknowledged before the reset ended");
        end
        if (rdata != '0) begin
          fail($sformatf("request during the core reset returns %08h, not the reset value", rdata));
        end
      end
    join
    run_segment("tests/cases/read_reset/s1", 1'b1, 0, 0);
  endtask

  // registers: the case files, then OVERRUNS up to its saturation. With
  // enable clear a residual in every cycle counts 7 overruns per frame.

  task automatic overrun_flood(input int frames);
    longint start;
    start = seg_base + 8 * (frame_of(cycle_now()) + 2);
    for (longint cycle = start; cycle < start + 8 * longint'(frames); cycle++) begin
      wait_until(real'(cycle) + 0.25);
      res_valid = 1'b1;
      res_index = 3'd0;
      res_data = 24'($urandom);
    end
    wait_until(real'(start + 8 * longint'(frames)) + 0.25);
    res_valid = 1'b0;
  endtask

  task automatic run_registers();
    standard_start("tests/cases/registers/s0");
    run_segment("tests/cases/registers/s0", 1'b1, 0, 0);
    expect_read(ADDR_CONTROL, 32'h0, 32'hFFFFFFFF, "enable before the overrun count");
    cfg_write(ADDR_OVERRUNS, 32'h0);
    cfg_write(ADDR_STATUS, 32'h1F);
    overrun_flood(1000);
    expect_read(ADDR_OVERRUNS, 32'd7000, 32'hFFFFFFFF, "after 1000 frames of overruns");
    expect_read(ADDR_STATUS, 32'h108, 32'h11F, "after 1000 frames of overruns");
    overrun_flood(8400);
    expect_read(ADDR_OVERRUNS, 32'd65535, 32'hFFFFFFFF, "after 9400 frames of overruns");
    cfg_write(ADDR_OVERRUNS, 32'h0);
    expect_read(ADDR_OVERRUNS, 32'd0, 32'hFFFFFFFF, "after clearing OVERRUNS");
  endtask

  // fifo: underflow by a slow ref_clk, overflow by a fast one

  int  invalid_frames = 0;
  int  resumed_odd = 0;
  bit  last_frame_valid = 1'b1;

  always @(negedge core_clk) begin
    if (grid_known && slot_of(cycle_now()) == 1) begin
      if (!canc_valid) begin
        invalid_frames++;
      end else if (!last_frame_valid && (frame_of(cycle_now()) - 10) % 2 != 0) begin
        resumed_odd++;
      end
      last_frame_valid = canc_valid;
    end
  end

  task automatic shift_ref_clock(input real period, input int cycles);
    ref_period = period;
    repeat (cycles) @(posedge ref_clk);
    ref_period = 4.0;
  endtask

  task automatic run_fifo();
    int invalid_before;
    standard_start("tests/cases/fifo/s0");
    run_segment("tests/cases/fifo/s0", 1'b1, 0, 0);
    invalid_before = invalid_frames;
    shift_ref_clock(4.2, 160);
    #(400 * tick);
    if (invalid_frames == invalid_before) begin
      fail("a slow ref_clk never emptied the FIFO");
    end
    if (resumed_odd != 0) begin
      fail("the stream resumed with an odd block after priming again");
    end
    if (!last_frame_valid) begin
      fail("the FIFO did not prime again after the underflow");
    end
    note($sformatf("slow ref_clk: %0d frames without a valid block", invalid_frames - invalid_before));
    expect_read(ADDR_STATUS, 32'h101, 32'h11F, "after the underflow");
    cfg_write(ADDR_STATUS, 32'h1);
    expect_read(ADDR_STATUS, 32'h100, 32'h11F, "after clearing fifo_underflow");
    invalid_before = invalid_frames;
    shift_ref_clock(3.8, 240);
    #(400 * tick);
    if (invalid_frames != invalid_before) begin
      fail("a fast ref_clk interrupted the output");
    end
    expect_read(ADDR_STATUS, 32'h102, 32'h11F, "after the overflow");
    cfg_write(ADDR_STATUS, 32'h2);
    expect_read(ADDR_STATUS, 32'h100, 32'h11F, "after clearing fifo_overflow");
  endtask

  // minimum reset lengths, stepped through a register access and the stream

  task automatic read_in_flight(input logic [7:0] address, input real offset, output real hit_time);
    @(negedge cfg_clk);
    cfg_we = 1'b0;
    cfg_addr = address;
    cfg_req = 1'b1;
    hit_time = now() + offset;
  endtask

  int served_before = 0;
  int served_after = 0;

  task automatic finish_in_flight(input logic [31:0] earlier, input logic [31:0] reset_value, input string what);
    bit ok;
    logic [31:0] rdata;
    wait_ack(1'b1, ok);
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    if (ok && rdata == earlier) begin
      served_before++;
    end else if (ok && rdata == reset_value) begin
      served_after++;
    end else if (ok) begin
      fail($sformatf("%s: read in flight returns %08h", what, rdata));
    end
    if (ok) begin
      wait_ack(1'b0, ok);
    end
  endtask

  task automatic run_reset_min();
    real hit_time;
    logic [31:0] coarse_value;
    logic [31:0] weight_value;
    int skip;
    int blocks;
    string first_prefix;
    string second_prefix;
    first_prefix = "tests/cases/reset_min/s0";
    second_prefix = "tests/cases/reset_min/s1";
    power_up_resets(40.0, 20.0, 40.0);
    load_segment(first_prefix);
    check_id();
    coarse_value = info[5];
    weight_value = info[6];
    skip = int'(info[7]);
    blocks = int'(info[8]);

    // cfg reset alone, stepped through every core cycle of a read; the data
    // path goes on under the check of the first segment
    fork
      run_segment(first_prefix, 1'b1, 0, 0);
      begin
        wait (seg_checking);
        #(1 * tick);
        for (int round = 0; round < 72; round++) begin
          read_in_flight(8'h20 + 8'd8 * 8'd2 + 8'd3, real'(round), hit_time);
          while (now() + 8.0 <= hit_time) begin
            @(negedge cfg_clk);
            if (cfg_req && cfg_ack) begin
              served_before++;
              if (cfg_rdata != weight_value) begin
                fail($sformatf("cfg reset step %0d: read in flight returns %08h", round, cfg_rdata));
              end
              cfg_req = 1'b0;
            end
          end
          wait_until(hit_time);
          cfg_rst_n = 1'b0;
          cfg_req = 1'b0;
          #(40 * tick);
          cfg_rst_n = 1'b1;
          expect_read(8'h20 + 8'd8 * 8'd2, coarse_value, 32'hFFFFFFFF,
                      $sformatf("cfg reset step %0d, first access after it", round));
        end
        if (!seg_checking) begin
          fail("the cfg reset steps outlast the checked segment");
        end
      end
    join

    note($sformatf("cfg reset: 72 steps, %0d reads acknowledged before the reset", served_before));

    // ref reset alone, stepped through the ref cycles of the stream
    for (int round = 0; round < 16; round++) begin
      wait_until(real'(seg_base) + 8.0 * $ceil((now() - real'(seg_base)) / 8.0) + 5.0 * round);
      ref_rst_n = 1'b0;
      ref_run = 1'b0;
      #(20 * tick);
      ref_rst_n = 1'b1;
      fork
        expect_read(ADDR_STATUS, 32'h001, 32'h11F, $sformatf("ref reset step %0d", round));
        begin
          #(120 * tick);
          quiet = 1'b1;
        end
      join
      cfg_write(ADDR_STATUS, 32'h1);
      run_segment(first_prefix, 1'b0, skip, blocks);
    end

    note("ref reset: 16 steps, each followed by a checked restart");

    // core reset alone, stepped through every core cycle of a read
    served_before = 0;
    for (int round = 0; round < 64; round++) begin
      read_in_flight(8'h20 + 8'd8 * 8'd2, real'(round), hit_time);
      wait_until(hit_time);
      fork
        core_reset(40.0);
        finish_in_flight(coarse_value, 32'd0, $sformatf("core reset step %0d", round));
      join
      run_segment(second_prefix, 1'b1, 0, 0);
      coarse_value = info[5];
    end

    note($sformatf("core reset: 64 steps, %0d reads returned the value before the reset, %0d the reset value",
                   served_before, served_after));

    // all three together at their minimum lengths
    for (int round = 0; round < 8; round++) begin
      read_in_flight(8'h20 + 8'd8 * 8'd2, real'(6 * round), hit_time);
      wait_until(hit_time);
      fork
        core_reset(40.0);
        begin
          ref_rst_n = 1'b0;
          #(20 * tick);
          ref_rst_n = 1'b1;
        end
        begin
          cfg_rst_n = 1'b0;
          cfg_req = 1'b0;
          #(40 * tick);
          cfg_rst_n = 1'b1;
        end
      join
      run_segment(second_prefix, 1'b1, 0, 0);
    end
  endtask

  // main

  initial begin
    core_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    res_valid = 1'b0;
    res_index = '0;
    res_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("sra_tb: test %s", test_name);
    case (test_name)
      "workload": begin
        watchdog_limit = 30000.0;
        run_workload();
      end
      "resets_alone": begin
        watchdog_limit = 15000.0;
        run_resets_alone();
      end
      "reset_min": begin
        watchdog_limit = 120000.0;
        run_reset_min();
      end
      "registers": begin
        watchdog_limit = 100000.0;
        run_registers();
      end
      "fifo": begin
        watchdog_limit = 20000.0;
        run_fifo();
      end
      "residuals": begin
        watchdog_limit = 15000.0;
        run_single("residuals");
      end
      "delays": begin
        watchdog_limit = 20000.0;
        run_single("delays");
      end
      "drift": begin
        watchdog_limit = 40000.0;
        run_drift();
      end
      "tone": begin
        watchdog_limit = 10000.0;
        run_single("tone");
      end
      "loop_phase": begin
        watchdog_limit = 20000.0;
        run_loop_phase();
      end
      "read_reset": begin
        watchdog_limit = 10000.0;
        run_read_reset();
      end
      "holds": begin
        watchdog_limit = 45000.0;
        run_single("holds");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    #(100 * tick);
    finish_run();
  end

endmodule
