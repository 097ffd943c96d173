// Equivalence of ring_bank and a changed copy, as the weight engine sees it
module ring_address_gate_check (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [31:0] subband_data,
  input  logic [23:0] residual_data,
  input  logic        residual_present,
  input  logic        request_level,
  input  logic        request_we,
  input  logic [7:0]  request_addr,
  input  logic [31:0] request_wdata,
  input  logic [31:0] readback_weight,
  input  logic [23:0] readback_rate,
  input  logic        fifo_primed,
  input  logic        underflow_event,
  input  logic        overflow_event,
  input  logic        gap_event,
  input  logic        overrun_event,
  input  logic        saturated_event
);

  function automatic logic [2:0] bitrev(input logic [2:0] value);
    return {value[0], value[1], value[2]};
  endfunction

  // reset for the first two clock edges
  logic [1:0] edges = '0;
  logic       started;

  always_ff @(posedge clk) begin
    if (!edges[1]) begin
      edges <= edges + 2'd1;
    end
  end

  assign started = edges[1];

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Scan shift is left out. The RTL has no scan path, and a scan_en pulse
  // opens every clock gate, which lets the coarse delay change between the
  // set-up and the arrival slot.
  always_comb begin
    assume (!scan_en);
  end

  // shared environment
  logic [2:0]      slot;
  logic            frame_odd;
  logic            block_valid;
  logic [7:0][8:0] coarse_delay;
  logic [7:0][8:0] coarse_delay_next;
  logic            enable;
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

  frame_timer u_frame_timer (
    .clk         (clk),
    .rst         (rst),
    .word_valid  (word_valid),
    .slot        (slot),
    .frame_odd   (frame_odd),
    .block_valid (block_valid)
  );

  cfg_regs #(
    .TAPS (3)
  ) u_cfg_regs (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .slot              (slot),
    .request_level     (request_level),
    .request_we        (request_we),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .ack_level         (),
    .ack_rdata         (),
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
    .underflow_event   (underflow_event),
    .overflow_event    (overflow_event),
    .gap_event         (gap_event),
    .overrun_event     (overrun_event),
    .saturated_event   (saturated_event)
  );

  // banks under comparison
  logic [7:0][31:0] original_sample;
  logic [7:0][31:0] changed_sample;

  ring_bank u_original (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .slot              (slot),
    .subband_data      (subband_data),
    .coarse_delay      (coarse_delay),
    .coarse_delay_next (coarse_delay_next),
    .ring_sample       (original_sample)
  );

  ring_bank_changed u_changed (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .slot              (slot),
    .subband_data      (subband_data),
    .coarse_delay      (coarse_delay),
    .coarse_delay_next (coarse_delay_next),
    .ring_sample       (changed_sample)
  );

  // ring visits of the real weight engine
  weight_engine u_weight_engine (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .slot             (slot),
    .ring_sample      (original_sample),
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
    .readback_weight  (),
    .readback_rate    (),
    .saturated_event  (),
    .weighted_data    ()
  );

  always_comb begin
    if (started) begin
      assert (u_original.frame_number == u_changed.frame_number);
      assert (u_original.settled == u_changed.settled);
    end
  end

  for (genvar k = 0; k < 8; k++) begin : ring
    // The macros are free boxes. Both read the same data, which is sound as
    // long as the macro inputs of the two banks agree, and that is asserted.
    always_comb begin
      assume (u_original.ring[k].read_data == u_changed.ring[k].read_data);
    end

    always_comb begin
      if (started) begin
        assert (u_original.ring[k].chip_enable == u_changed.ring[k].chip_enable);
        if (u_original.ring[k].chip_enable) begin
          assert (u_original.ring[k].write_enable == u_changed.ring[k].write_enable);
          assert (u_original.ring[k].address == u_changed.ring[k].address);
          if (u_original.ring[k].write_enable) begin
            assert (u_original.ring[k].odd_sample == u_changed.ring[k].odd_sample);
            assert (u_original.ring[k].even_sample == u_changed.ring[k].even_sample);
          end
        end
      end
    end

    // Equal state that k-induction needs. The select only has to agree from
    // the slot after the read set-up to the arrival slot.
    always_comb begin
      if (started) begin
        assert (u_original.ring[k].even_sample == u_changed.ring[k].even_sample);
        assert (u_original.ring[k].odd_sample == u_changed.ring[k].odd_sample);
        if (slot == bitrev(3'(k)) - 3'd1 || slot == bitrev(3'(k))) begin
          assert (u_original.ring[k].pick == u_changed.ring[k].pick);
        end
      end
    end

    // ring k is taken in slot bitrev(k) only
    always_comb begin
      if (started) begin
        assert (u_weight_engine.visit_select[k] == (slot == bitrev(3'(k))));
        if (u_weight_engine.visit_select[k]) begin
          assert (original_sample[k] == changed_sample[k]);
        end
      end
    end
  end

endmodule
