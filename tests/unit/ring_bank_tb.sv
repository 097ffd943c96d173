// Unit testbench of ring_bank against vectors from back_reference.py, with a
// check of every clock edge of the eight ring macros
module ring_bank_tb;

  logic             clk;
  logic             rst;
  logic [2:0]       slot;
  logic [31:0]      subband_data;
  logic [7:0][8:0]  coarse_delay;
  logic [7:0][8:0]  coarse_delay_next;
  logic [7:0][31:0] ring_sample;
  int               frame = -1;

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

  // macro clock probes
  logic [7:0] macro_ce;
  logic [7:0] macro_clk;

  for (genvar k = 0; k < 8; k++) begin : probe
    assign macro_ce[k] = dut.ring[k].u_ring_sram.u_macro.ce_in;
    assign macro_clk[k] = dut.ring[k].u_ring_sram.clk;
  end

  // macro clock rises
  logic [7:0] macro_clk_last = '0;
  int         rises [8] = '{default: 0};
  time        rise_time [8];
  time        edge_time;

  always @(macro_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (macro_clk[k] && !macro_clk_last[k]) begin
        rises[k]++;
        rise_time[k] = $time;
      end
    end
    macro_clk_last = macro_clk;
  end

  always @(posedge clk) begin
    edge_time = $time;
  end

  // edge and window tallies
  int edges [8] = '{default: 0};
  int edge_rises [8] = '{default: 0};
  int accesses [8] = '{default: 0};
  int reset_edges [8] = '{default: 0};
  int reset_entry_accesses [8] = '{default: 0};
  int window_accesses [8] = '{default: 0};
  int window_cycles = 0;
  int window_frame = 0;
  bit window_open = 1'b0;
  int windows = 0;
  int window_min = 16;
  int window_max = 0;
  int window_errors = 0;
  int edge_errors = 0;
  int steady_windows = 0;
  int since_release = -1;
  bit traffic_reset = 1'b0;
  int traffic_resets = 0;
  int traffic_releases = 0;
  int first_cycle_accesses = 0;

  // what stood before the edge being checked
  logic [7:0] ce_at_edge = '0;
  logic       rst_at_edge = 1'b0;
  logic       rst_at_last_edge = 1'b0;
  logic [2:0] slot_at_edge = '0;
  logic [2:0] slot_at_last_edge = '0;
  int         frame_at_edge = -1;
  int         frame_at_last_edge = -1;
  bit         edge_sampled = 1'b0;

  task automatic edge_error(input int k, input string what);
    edge_errors++;
    if (edge_errors <= 10) begin
      $display("ring_bank_tb: edge at %0t ring %0d, rst %0b, frame %0d slot %0d: %s",
               edge_time, k, rst_at_edge, frame_at_edge, slot_at_edge, what);
    end
  endtask

  task automatic check_edge();
    bit rose;

    // An access counts in the frame pair of the cycle that set it up, the
    // cycle before its edge, so the access at the first edge in reset closes
    // the last window before the reset.
    if (!rst_at_last_edge && slot_at_last_edge == 3'd0 && frame_at_last_edge % 2 == 0) begin
      window_open = 1'b1;
      window_cycles = 0;
      window_frame = frame_at_edge;
      window_accesses = '{default: 0};
    end

    for (int k = 0; k < 8; k++) begin
      rose = rises[k] == 1 && rise_time[k] == edge_time;
      if (rises[k] != int'(rose)) begin
        edge_error(k, $sformatf("%0d macro clock rises, not one at the core edge", rises[k]));
      end
      if (ce_at_edge[k] && !rose) begin
        edge_error(k, "macro clock missed an edge with ce_in 1");
      end

      if (!rst_at_edge) begin
        edges[k]++;
        if (rose && !ce_at_edge[k]) begin
          edge_error(k, "macro clock rose with ce_in 0");
        end
        edge_rises[k] += int'(rose);
        accesses[k] += int'(rose && ce_at_edge[k]);
        if (traffic_reset && since_release == 0 && rose && ce_at_edge[k]) begin
          first_cycle_accesses++;
        end
      end else begin
        reset_edges[k]++;
        // The first edge with rst high still carries the access requested in
        // the last cycle before the reset, so ce_in 1 is allowed there alone.
        if (ce_at_edge[k] && rst_at_last_edge) begin
          edge_error(k, "ce_in 1 after the first edge in reset");
        end
        reset_entry_accesses[k] += int'(ce_at_edge[k]);
      end

      if (window_open) begin
        window_accesses[k] += int'(rose && ce_at_edge[k]);
      end
    end

    // 16-cycle windows on frame pairs
    if (rst_at_last_edge) begin
      window_open = 1'b0;
    end else if (window_open) begin
      window_cycles++;
    end

    if (window_open && window_cycles == 16) begin
      window_open = 1'b0;
      windows++;
      steady_windows += int'(window_frame > 0);
      for (int k = 0; k < 8; k++) begin
        window_min = window_accesses[k] < window_min ? window_accesses[k] : window_min;
        window_max = window_accesses[k] > window_max ? window_accesses[k] : window_max;
        if (window_accesses[k] != 3) begin
          window_errors++;
          if (window_errors <= 10) begin
            $display("ring_bank_tb: ring %0d has %0d accesses set up in frames %0d and %0d",
                     k, window_accesses[k], window_frame, window_frame + 1);
          end
        end
      end
    end

    // resets in steady traffic and the cycles after their release
    if (rst_at_edge) begin
      if (!rst_at_last_edge) begin
        traffic_reset = steady_windows > 0;
        traffic_resets += int'(traffic_reset);
      end
      steady_windows = 0;
      since_release = -1;
    end else begin
      if (rst_at_last_edge && traffic_reset) begin
        traffic_releases++;
      end
      since_release++;
    end
  endtask

  // Edges are judged at the falling clock edge after them, against the ce_in
  // and rst sampled at the falling edge before, so that no sample races the
  // rising edge itself.
  always @(negedge clk) begin
    if (edge_sampled) begin
      check_edge();
    end
    rises = '{default: 0};

    ce_at_edge = macro_ce;
    rst_at_last_edge = rst_at_edge;
    rst_at_edge = rst;
    slot_at_last_edge = slot_at_edge;
    slot_at_edge = slot;
    frame_at_last_edge = frame_at_edge;
    frame_at_edge = frame;
    edge_sampled = 1'b1;
  end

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
      if (rst_value) begin
        frame = -1;
      end else if (slot_value == 3'd0) begin
        frame++;
      end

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

    // macro clock summary
    for (int k = 0; k < 8; k++) begin
      $display("ring_bank_tb: ring %0d: %0d edges out of reset, %0d rises, %0d accesses; %0d edges in reset, %0d accesses",
               k, edges[k], edge_rises[k], accesses[k], reset_edges[k], reset_entry_accesses[k]);
    end
    $display("ring_bank_tb: %0d frame-pair windows per ring, %0d to %0d accesses set up in each",
             windows, window_min, window_max);
    $display("ring_bank_tb: %0d resets in traffic, %0d accesses set up in the first cycle after release",
             traffic_resets, first_cycle_accesses);

    if (checks == 0) begin
      $fatal(1, "ring_bank_tb: FAIL, no checks");
    end else if (errors != 0) begin
      $fatal(1, "ring_bank_tb: FAIL, %0d of %0d checks wrong", errors, checks);
    end
    if (edge_errors != 0 || window_errors != 0) begin
      $fatal(1, "ring_bank_tb: FAIL, %0d macro clock edge errors and %0d windows wrong",
             edge_errors, window_errors);
    end
    for (int k = 0; k < 8; k++) begin
      if (accesses[k] == 0) begin
        $fatal(1, "ring_bank_tb: FAIL, ring %0d never accessed", k);
      end
    end
    if (windows == 0 || traffic_releases == 0 || first_cycle_accesses == 0) begin
      $fatal(1, "ring_bank_tb: FAIL, no window, no reset in traffic or no access after it");
    end
    $display("ring_bank_tb: PASS, %0d checks, %0d macro clock edges", checks,
             edges.sum() + reset_edges.sum());
    $finish;
  end

endmodule
