// Subband reference aligner. The reference crosses from ref_clk in a FIFO, is
// split into eight subbands, delayed in one SRAM ring per subband, weighted by
// LMS-adapted complex weights and synthesized into the cancellation stream.
// Every unit runs on the same 8-slot frame, so units hand data on at fixed
// slots and no unit needs a handshake inside the core.
module sra_aligner #(
  parameter int TAPS = 3,
  parameter int SCAN_CHAINS = 8
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ref_clk,
  input  logic                   ref_rst_n,
  input  logic [47:0]            ref_data,
  input  logic                   ref_valid,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   cfg_req,
  input  logic                   cfg_we,
  input  logic [7:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,
  input  logic [23:0]            res_data,
  input  logic [2:0]             res_index,
  input  logic                   res_valid,
  output logic [23:0]            canc_data,
  output logic                   canc_valid,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets, one synchronizer per pin and domain
  logic core_rst;
  logic ref_rst_core;
  logic ref_rst;
  logic core_rst_ref;
  logic cfg_rst;
  logic core_rst_cfg;

  reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  reset_sync u_ref_reset_core (
    .clk   (core_clk),
    .rst_n (ref_rst_n),
    .rst   (ref_rst_core)
  );

  reset_sync u_ref_reset (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .rst   (ref_rst)
  );

  reset_sync u_core_reset_ref (
    .clk   (ref_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst_ref)
  );

  reset_sync u_cfg_reset (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst)
  );

  reset_sync u_core_reset_cfg (
    .clk   (cfg_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst_cfg)
  );

  // frame timing
  logic [2:0] slot;
  logic       frame_odd;
  logic       block_valid;
  logic       word_valid;

  frame_timer u_frame_timer (
    .clk         (core_clk),
    .rst         (core_rst),
    .word_valid  (word_valid),
    .slot        (slot),
    .frame_odd   (frame_odd),
    .block_valid (block_valid)
  );

  // reference FIFO
  logic [47:0] word;
  logic        fifo_primed;
  logic        underflow_event;
  logic        overflow_event;
  logic        gap_event;

  ref_fifo u_ref_fifo (
    .ref_clk         (ref_clk),
    .write_rst       (ref_rst | core_rst_ref),
    .ref_data        (ref_data),
    .ref_valid       (ref_valid),
    .core_clk        (core_clk),
    .read_rst        (core_rst | ref_rst_core),
    .scan_en         (scan_en),
    .slot            (slot),
    .frame_odd       (frame_odd),
    .word            (word),
    .word_valid      (word_valid),
    .primed          (fifo_primed),
    .underflow_event (underflow_event),
    .overflow_event  (overflow_event),
    .gap_event       (gap_event)
  );

  // analysis bank
  logic [31:0] branch_data;
  logic [31:0] subband_data;

  analysis_filter #(
    .TAPS (TAPS)
  ) u_analysis_filter (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .slot        (slot),
    .frame_odd   (frame_odd),
    .word        (word),
    .word_valid  (word_valid),
    .branch_data (branch_data)
  );

  fft8 u_fft8 (
    .clk          (core_clk),
    .rst          (core_rst),
    .slot         (slot),
    .branch_data  (branch_data),
    .subband_data (subband_data)
  );

  // register file
  logic [7:0][8:0] coarse_delay;
  logic [7:0][8:0] coarse_delay_next;
  logic [7:0][4:0] loop_delay;
  logic [7:0][2:0] loop_phase;
  logic [7:0][4:0] step_shift;
  logic [7:0][4:0] rate_shift;
  logic [7:0]      freeze;
  logic [7:0]      delay_changed;
  logic            enable;
  logic            preset_valid;
  logic [2:0]      preset_subband;
  logic [31:0]     preset_value;
  logic [2:0]      readback_subband;
  logic [31:0]     readback_weight;
  logic [23:0]     readback_rate;
  logic            overrun_event;
  logic            saturated_event;
  logic            request_level;
  logic            request_we;
  logic [7:0]      request_addr;
  logic [31:0]     request_wdata;
  logic            ack_level;
  logic [31:0]     ack_rdata;

  cfg_port u_cfg_port (
    .clk           (cfg_clk),
    .rst           (cfg_rst),
    .core_rst      (core_rst_cfg),
    .scan_en       (scan_en),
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
  ) u_cfg_regs (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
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
    .underflow_event   (underflow_event),
    .overflow_event    (overflow_event),
    .gap_event         (gap_event),
    .overrun_event     (overrun_event),
    .saturated_event   (saturated_event)
  );

  // delay rings
  logic [7:0][31:0] ring_sample;

  ring_bank u_ring_bank (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .slot              (slot),
    .subband_data      (subband_data),
    .coarse_delay      (coarse_delay),
    .coarse_delay_next (coarse_delay_next),
    .ring_sample       (ring_sample)
  );

  // residuals and weights
  logic [23:0] residual_data;
  logic        residual_present;
  logic [31:0] weighted_data;

  residual_buffer u_residual_buffer (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .slot             (slot),
    .res_data         (res_data),
    .res_index        (res_index),
    .res_valid        (res_valid),
    .residual_data    (residual_data),
    .residual_present (residual_present),
    .overrun_event    (overrun_event)
  );

  weight_engine u_weight_engine (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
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

  // synthesis bank
  logic [37:0] ifft_data;

  ifft8 u_ifft8 (
    .clk           (core_clk),
    .rst           (core_rst),
    .slot          (slot),
    .weighted_data (weighted_data),
    .ifft_data     (ifft_data)
  );

  synthesis_filter #(
    .TAPS (TAPS)
  ) u_synthesis_filter (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .slot        (slot),
    .frame_odd   (frame_odd),
    .ifft_data   (ifft_data),
    .block_valid (block_valid),
    .canc_data   (canc_data),
    .canc_valid  (canc_valid)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
