// Collects the residuals that arrive in a core frame and hands them to the
// weight engine during the next frame, one subband per slot in the order of
// the update loop. Two sets of entries alternate by frame parity, because the
// residuals of one frame are still being read out while those of the next
// frame arrive. A second residual for a subband in the same frame replaces the
// first and raises overrun_event for one cycle.
module residual_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [2:0]  slot,
  input  logic [23:0] res_data,
  input  logic [2:0]  res_index,
  input  logic        res_valid,
  // Residual of subband bitrev(s) that arrived in core frame P, on the register
  // outputs during slot s+1 of frame P+1 (slot 0 of P+2 for s = 7).
  output logic [23:0] residual_data,
  output logic        residual_present,
  output logic        overrun_event
);

  function automatic logic [2:0] bit_reverse(input logic [2:0] value);
    return {value[0], value[1], value[2]};
  endfunction

  logic              frame_odd;
  logic [23:0]       arrival_data;
  logic [2:0]        arrival_index;
  logic              arrival_valid;
  logic              accept;
  logic              collect_parity;
  logic [1:0][7:0]   entry_write;
  logic [1:0][7:0]   present;
  logic [23:0]       entry [2][8];
  logic              read_parity;
  logic [2:0]        read_subband;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_odd <= 1'b0;
    end else if (slot == 3'd7) begin
      frame_odd <= ~frame_odd;
    end
  end

  // Port registers have no logic in front because of the 0.45 ns input delay.
  // The registered reset then blocks the arrival captured in the last reset
  // cycle.
  always_ff @(posedge clk) begin
    arrival_data <= res_data;
    arrival_index <= res_index;
    arrival_valid <= res_valid;
    accept <= ~rst;
  end

  // slot 7 arrivals written in slot 0 of the next frame
  assign collect_parity = (slot == 3'd0) ? ~frame_odd : frame_odd;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int subband = 0; subband < 8; subband++) begin
        entry_write[parity][subband] = arrival_valid & accept & (arrival_index == 3'(subband)) & (collect_parity == parity[0]);
      end
    end
  end

  // entries, one gated bank each
  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    for (genvar subband = 0; subband < 8; subband++) begin : g_subband
      logic        entry_clock;
      logic [23:0] stored;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_write[parity][subband]),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= arrival_data;
      end

      assign entry[parity][subband] = stored;
    end
  end

  // Flags of the set that was read out in the last frame are cleared at the
  // end of slot 0, when the last read of that set happens.
  always_ff @(posedge clk) begin
    if (rst) begin
      present <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int subband = 0; subband < 8; subband++) begin
          if (entry_write[parity][subband]) begin
            present[parity][subband] <= 1'b1;
          end else if (slot == 3'd0 && frame_odd == parity[0]) begin
            present[parity][subband] <= 1'b0;
          end
        end
      end
    end
  end

  // overrun flag
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_event <= 1'b0;
    end else begin
      overrun_event <= |(entry_write & present);
    end
  end

  // Hand-over in visit order. The subband is bitrev(slot - 1), and the set is
  // that of the previous frame, which after slot 7 is the current parity.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_subband <= 3'd7;
      read_parity <= 1'b0;
    end else begin
      read_subband <= bit_reverse(slot);
      read_parity <= ~frame_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_data <= '0;
      residual_present <= 1'b0;
    end else begin
      residual_present <= present[read_parity][read_subband];
      residual_data <= present[read_parity][read_subband] ? entry[read_parity][read_subband] : '0;
    end
  end

endmodule
