// Free-running clock for the equivalence check
module formal_clock_top (
  input         rst,
  input         scan_en,
  input         word_valid,
  input  [31:0] subband_data,
  input  [23:0] residual_data,
  input         residual_present,
  input         request_level,
  input         request_we,
  input  [7:0]  request_addr,
  input  [31:0] request_wdata,
  input  [31:0] readback_weight,
  input  [23:0] readback_rate,
  input         fifo_primed,
  input         underflow_event,
  input         overflow_event,
  input         gap_event,
  input         overrun_event,
  input         saturated_event
);

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  ring_address_gate_check u_check (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .subband_data    (subband_data),
    .residual_data   (residual_data),
    .residual_present (residual_present),
    .request_level   (request_level),
    .request_we      (request_we),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .readback_weight (readback_weight),
    .readback_rate   (readback_rate),
    .fifo_primed     (fifo_primed),
    .underflow_event (underflow_event),
    .overflow_event  (overflow_event),
    .gap_event       (gap_event),
    .overrun_event   (overrun_event),
    .saturated_event (saturated_event)
  );

endmodule
