// cfg_port and cfg_regs with both clocks, run from a host script. The script
// holds the expected read data, and monitors check the slot timing.
module cfg_tb;

  localparam int TAPS = 4;

  // clocks and reset pins
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    int phase_ps;
    if (!$value$plusargs("phase_ps=%d", phase_ps)) begin
      phase_ps = 1300;
    end
    #(phase_ps * 1ps);
    forever begin
      #4 cfg_clk = ~cfg_clk;
    end
  end

  logic core_rst;
  logic cfg_rst;
  logic core_rst_cfg;

  reset_sync u_core_reset (.clk (core_clk), .rst_n (core_rst_n), .rst (core_rst));
  reset_sync u_cfg_reset (.clk (cfg_clk), .rst_n (cfg_rst_n), .rst (cfg_rst));
  reset_sync u_core_reset_cfg (.clk (cfg_clk), .rst_n (core_rst_n), .rst (core_rst_cfg));

  // units
  logic [2:0]      slot;
  logic            frame_odd;
  logic            block_valid;
  logic            cfg_req = 1'b0;
  logic            cfg_we = 1'b0;
  logic [7:0]      cfg_addr = '0;
  logic [31:0]     cfg_wdata = '0;
  logic            cfg_ack;
  logic [31:0]     cfg_rdata;
  logic            request_level;
  logic            request_we;
  logic [7:0]      request_addr;
  logic [31:0]     request_wdata;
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
  logic [31:0]     readback_weight = '0;
  logic [23:0]     readback_rate = '0;
  logic            fifo_primed = 1'b0;
  logic [4:0]      events = '0;

  frame_timer u_timer (
    .clk         (core_clk),
    .rst         (core_rst),
    .word_valid  (1'b0),
    .slot        (slot),
    .frame_odd   (frame_odd),
    .block_valid (block_valid)
  );

  cfg_port u_port (
    .clk           (cfg_clk),
    .rst           (cfg_rst),
    .core_rst      (core_rst_cfg),
    .scan_en       (1'b0),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .request_level (request_level),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .ack_level     (ack_level),
    .ack_rdata     (ack_rdata)
  );

  cfg_regs #(
    .TAPS (TAPS)
  ) u_regs (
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
    .readback_weight   (readback_weight),
    .readback_rate     (readback_rate),
    .fifo_primed       (fifo_primed),
    .underflow_event   (events[0]),
    .overflow_event    (events[1]),
    .gap_event         (events[2]),
    .overrun_event     (events[3]),
    .saturated_event   (events[4])
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("cfg: %0t ps: %s", $time, message);
    end
  endtask

  // Weight engine stand-in: the table value of readback_subband is given in
  // slot 7 only, and only if readback_subband has held still since slot 1.
  logic [31:0] weight_table [8];
  logic [23:0] rate_table [8];
  logic [2:0]  held_subband;
  logic        held = 1'b0;

  always @(negedge core_clk) begin
    if (slot == 3'd1) begin
      held_subband = readback_subband;
      held = 1'b1;
    end else if (readback_subband != held_subband) begin
      held = 1'b0;
    end
    if (slot == 3'd7 && held) begin
      readback_weight = weight_table[readback_subband];
      readback_rate = rate_table[readback_subband];
    end else begin
      readback_weight = $urandom;
      readback_rate = 24'($urandom);
    end
  end

  // events, either for one cycle or in the serving cycle of the next access
  logic [4:0] pulse_mask = '0;
  logic [4:0] serve_mask = '0;
  int         overrun_cycles = 0;

  always @(negedge core_clk) begin
    events = pulse_mask;
    pulse_mask = '0;
    if (serve_mask != 0 && u_regs.serve) begin
      events = events | serve_mask;
      serve_mask = '0;
    end
    if (overrun_cycles > 0) begin
      events[3] = 1'b1;
      overrun_cycles--;
    end
  end

  // core side monitors
  int              changed_count [8];
  logic [2:0]      preset_subbands [$];
  logic [31:0]     preset_values [$];
  logic            last_enable;
  logic [7:0][8:0] last_coarse;
  logic [7:0][8:0] last_coarse_next;
  logic [7:0][4:0] last_loop_delay;
  logic [7:0][2:0] last_loop_phase;
  logic [7:0][4:0] last_step;
  logic [7:0][4:0] last_rate;
  logic [7:0]      last_freeze;
  logic            last_ack = 1'b0;
  logic            last_core_rst = 1'b1;

  initial begin
    for (int k = 0; k < 8; k++) begin
      changed_count[k] = 0;
    end
  end

  always @(negedge core_clk) begin
    if (!core_rst && !last_core_rst) begin
      if (slot != 3'd0 && (enable != last_enable || coarse_delay != last_coarse || loop_delay != last_loop_delay
          || loop_phase != last_loop_phase || step_shift != last_step || rate_shift != last_rate || freeze != last_freeze)) begin
        fail($sformatf("configuration changed in slot %0d", slot));
      end
      if (slot == 3'd0 && coarse_delay != last_coarse_next) begin
        fail("coarse_delay_next of slot 7 is not what came in force");
      end
      if (slot >= 3'd2 && coarse_delay_next != last_coarse_next) begin
        fail($sformatf("coarse_delay_next changed in slot %0d", slot));
      end
      if (delay_changed != 0 && slot != 3'd0) begin
        fail($sformatf("delay_changed in slot %0d", slot));
      end
      if (preset_valid && slot != 3'd1) begin
        fail($sformatf("preset_valid in slot %0d", slot));
      end
      if (ack_level && !last_ack && slot != 3'd0) begin
        fail($sformatf("ack_level rose in slot %0d", slot));
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (delay_changed[k]) begin
        changed_count[k]++;
      end
    end
    if (preset_valid) begin
      preset_subbands.push_back(preset_subband);
      preset_values.push_back(preset_value);
    end
    last_enable = enable;
    last_coarse = coarse_delay;
    last_coarse_next = coarse_delay_next;
    last_loop_delay = loop_delay;
    last_loop_phase = loop_phase;
    last_step = step_shift;
    last_rate = rate_shift;
    last_freeze = freeze;
    last_ack = ack_level;
    last_core_rst = core_rst;
  end

  // port side monitor
  logic last_cfg_ack = 1'b0;
  logic last_cfg_req = 1'b0;
  logic last_core_rst_cfg = 1'b1;
  logic last_cfg_rst = 1'b1;

  always @(negedge cfg_clk) begin
    if (cfg_ack && !last_cfg_ack && (!last_cfg_req || last_core_rst_cfg || last_cfg_rst)) begin
      fail("cfg_ack rose without a request or during a reset");
    end
    last_cfg_ack = cfg_ack;
    last_cfg_req = cfg_req;
    last_core_rst_cfg = core_rst_cfg;
    last_cfg_rst = cfg_rst;
  end

  // core edges from the cfg_clk edge that takes a request to the serving edge
  int core_edges = 0;
  int accept_edge = 0;
  int serve_latency_low = 1000;
  int serve_latency_high = 0;
  int reset_in_access = 0;

  // accesses that meet a core reset wait for it and are left out
  always @(posedge cfg_clk) begin
    if (u_port.accept) begin
      accept_edge = core_edges;
      reset_in_access = 0;
    end
  end

  always @(posedge core_clk) begin
    core_edges++;
    if (core_rst) begin
      reset_in_access = 1;
    end
    if (u_regs.serve && reset_in_access == 0) begin
      serve_latency_low = (core_edges - accept_edge < serve_latency_low) ? core_edges - accept_edge : serve_latency_low;
      serve_latency_high = (core_edges - accept_edge > serve_latency_high) ? core_edges - accept_edge : serve_latency_high;
    end
  end

  // host
  int accesses = 0;
  int host_cycles = 0;

  task automatic host_access(input logic we, input logic [7:0] address, input logic [31:0] data, output logic [31:0] result);
    int cycles;
    @(negedge cfg_clk);
    cfg_we = we;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cycles = 0;
    while (!cfg_ack && cycles < 1000) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (!cfg_ack) begin
      fail($sformatf("no cfg_ack for address %02x", address));
    end
    result = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack) begin
      @(negedge cfg_clk);
      cycles++;
    end
    accesses++;
    host_cycles += cycles;
  endtask

  function automatic logic is_subband(input logic [7:0] address);
    return address >= 8'h20 && address < 8'h60;
  endfunction

  task automatic host_write(input logic [7:0] address, input logic [31:0] data);
    int          counts_before [8];
    int          presets;
    logic [31:0] result;
    logic [2:0]  subband;
    logic [2:0]  offset;

    for (int k = 0; k < 8; k++) begin
      counts_before[k] = changed_count[k];
    end
    presets = preset_subbands.size();
    host_access(1'b1, address, data, result);
    if (result != 0) begin
      fail($sformatf("cfg_rdata %08x after a write", result));
    end
    subband = 3'((address - 8'h20) >> 3);
    offset = address[2:0];
    for (int k = 0; k < 8; k++) begin
      int expected;
      expected = counts_before[k] + ((is_subband(address) && (offset == 3'd0 || offset == 3'd1) && subband == 3'(k)) ? 1 : 0);
      if (changed_count[k] != expected) begin
        fail($sformatf("write %02x: %0d delay_changed pulses for subband %0d", address, changed_count[k] - counts_before[k], k));
      end
    end
    if (is_subband(address) && offset == 3'd3) begin
      if (preset_subbands.size() != presets + 1) begin
        fail($sformatf("write %02x: %0d presets", address, preset_subbands.size() - presets));
      end else if (preset_subbands[presets] != subband || preset_values[presets] != data) begin
        fail($sformatf("write %02x: preset %0d %08x", address, preset_subbands[presets], preset_values[presets]));
      end
    end else if (preset_subbands.size() != presets) begin
      fail($sformatf("write %02x: unexpected preset", address));
    end
  endtask

  task automatic host_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] result;
    host_access(1'b0, address, '0, result);
    if (result !== expected) begin
      fail($sformatf("read %02x: %08x, expected %08x", address, result, expected));
    end
  endtask

  task automatic core_reset(input realtime length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    #30;
  endtask

  string vectors;
  int    reads = 0;
  int    writes = 0;

  initial begin
    int          file;
    string       command;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "cfg: +vectors=DIR missing");
    end
    file = $fopen({vectors, "/cfg_script.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cfg: no script");
    end

    #45;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #60;

    while ($fscanf(file, "%s", command) == 1) begin
      case (command)
        "T": begin
          void'($fscanf(file, "%d %h %h", address, data, value));
          weight_table[address[2:0]] = data;
          rate_table[address[2:0]] = 24'(value);
        end
        "W": begin
          void'($fscanf(file, "%h %h", address, data));
          host_write(address[7:0], data);
          writes++;
        end
        "X": begin
          void'($fscanf(file, "%h %h %h", address, data, mask));
          serve_mask = mask[4:0];
          host_write(address[7:0], data);
          if (serve_mask != 0) begin
            fail("event for the serving cycle was not given");
          end
          writes++;
        end
        "R": begin
          void'($fscanf(file, "%h %h", address, data));
          host_read(address[7:0], data);
          reads++;
        end
        "E": begin
          void'($fscanf(file, "%h", mask));
          @(negedge core_clk);
          pulse_mask = mask[4:0];
          repeat (3) @(negedge core_clk);
        end
        "O": begin
          void'($fscanf(file, "%d", value));
          @(negedge core_clk);
          overrun_cycles = value;
          while (overrun_cycles > 0) begin
            @(negedge core_clk);
          end
          repeat (3) @(negedge core_clk);
        end
        "P": begin
          void'($fscanf(file, "%d", value));
          fifo_primed = value[0];
        end
        "C": begin
          core_reset(50);
        end
        "Q": begin
          void'($fscanf(file, "%h %h", address, data));
          core_rst_n = 1'b0;
          #20;
          fork
            begin
              #100;
              core_rst_n = 1'b1;
            end
          join_none
          host_read(address[7:0], data);
          reads++;
        end
        "F": begin
          cfg_rst_n = 1'b0;
          #45;
          cfg_rst_n = 1'b1;
          #30;
        end
        default: begin
          $fatal(1, "cfg: unknown command %s", command);
        end
      endcase
    end
    $fclose(file);

    if (serve_latency_low < 3 || serve_latency_high > 10) begin
      fail($sformatf("serving edge %0d to %0d core edges after the cfg_clk edge", serve_latency_low, serve_latency_high));
    end
    $display("cfg: %0d writes, %0d reads, %0d to %0d core edges to the serving edge, %0.1f cfg_clk cycles per access",
             writes, reads, serve_latency_low, serve_latency_high, real'(host_cycles) / accesses);
    if (errors == 0) begin
      $display("cfg: PASS");
    end else begin
      $fatal(1, "cfg: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
