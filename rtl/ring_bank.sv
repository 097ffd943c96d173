// Coarse delay rings, one SRAM per subband. Ring k sees its sample in slot
// bitrev(k), keeps an even sample in the low half of its write data register
// and writes the pair in the next slot of an odd frame. Its read is set up six
// slots after the sample arrives, so the data leave the macro in the arrival
// slot of the next frame, when the weight engine takes them. Delays of 0 and 1
// are served from the write data register instead of the macro.
module ring_bank (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [2:0]       slot,
  input  logic [31:0]      subband_data,
  input  logic [7:0][8:0]  coarse_delay,
  input  logic [7:0][8:0]  coarse_delay_next,
  output logic [7:0][31:0] ring_sample
);

  // From this frame on, every delay up to 511 reaches a sample written after
  // the reset, and the frame count may wrap.
  localparam logic [9:0] SETTLED_FRAME = 10'd516;

  function automatic logic [2:0] bitrev(input logic [2:0] value);
    return {value[0], value[1], value[2]};
  endfunction

  // frames since reset, frame F brings sample F - 4
  logic [9:0] frame_number;
  logic       settled;
  logic       frame_clk;

  clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (slot == 3'd7),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      frame_number <= '0;
    end else begin
      frame_number <= frame_number + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settled <= 1'b0;
    end else if (frame_number == SETTLED_FRAME) begin
      settled <= 1'b1;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : ring
    localparam logic [2:0] ARRIVAL_SLOT = bitrev(3'(k));
    localparam logic [2:0] SETUP_SLOT = ARRIVAL_SLOT + 3'd6;

    // Rings 0 and 4 set up their read in the frame before the one it
    // serves, so they take the delay that will be in force next.
    localparam bit EARLY = ARRIVAL_SLOT < 3'd2;
    localparam logic [9:0] READ_OFFSET = EARLY ? 10'd4 : 10'd5;

    logic arrival;
    logic write_load;
    logic setup;

    assign arrival = slot == ARRIVAL_SLOT;
    assign write_load = arrival && frame_number[0];
    assign setup = slot == SETUP_SLOT;

    // sample to read, relative to the reset
    logic [8:0]  delay;
    logic [8:0]  distance;
    logic        readable;
    logic        bypass;
    logic [3:0]  pick_next;
    logic [7:0]  write_address;

    assign delay = EARLY ? coarse_delay_next[k] : coarse_delay[k];
    assign distance = frame_number[8:0] - READ_OFFSET[8:0] - delay;
    assign readable = settled || (frame_number >= {1'b0, delay} + READ_OFFSET);
    assign bypass = delay[8:1] == 8'd0;
    assign write_address = frame_number[8:1] - 8'd2;

    // one-hot select: macro low, macro high, register low, register high
    always_comb begin
      pick_next = '0;
      if (readable) begin
        pick_next[{bypass, distance[0]}] = 1'b1;
      end
    end

    // write data register, whose low half holds the even sample
    logic [31:0] even_sample;
    logic [31:0] odd_sample;
    logic        even_clk;
    logic        odd_clk;

    clock_gate u_even_gate (
      .clk       (clk),
      .enable    (arrival && !frame_number[0]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (even_clk)
    );

    clock_gate u_odd_gate (
      .clk       (clk),
      .enable    (write_load),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      even_sample <= subband_data;
    end

    always_ff @(posedge odd_clk) begin
      odd_sample <= subband_data;
    end

    // address and half-word select
    logic [7:0] address;
    logic [3:0] pick;
    logic       address_clk;

    clock_gate u_address_gate (
      .clk       (clk),
      .enable    (write_load || setup),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (setup) begin
        address <= distance[8:1];
      end else begin
        address <= write_address;
      end
    end

    always_ff @(posedge address_clk) begin
      if (rst) begin
        pick <= '0;
      end else begin
        pick <= pick_next;
      end
    end

    // macro control
    logic chip_enable;
    logic write_enable;

    always_ff @(posedge clk) begin
      if (rst) begin
        chip_enable <= 1'b0;
        write_enable <= 1'b0;
      end else begin
        chip_enable <= write_load || setup;
        write_enable <= write_load;
      end
    end

    // The macro takes a clock edge only when it is accessed, since its
    // Liberty charges every edge whatever ce_in is. The gate latches
    // chip_enable while the clock is low, so it passes exactly the edge at
    // which the macro samples ce_in high.
    logic macro_clk;

    clock_gate u_macro_gate (
      .clk       (clk),
      .enable    (chip_enable),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (macro_clk)
    );

    logic [63:0] read_data;

    ring_sram u_ring_sram (
      .clk  (macro_clk),
      .ce   (chip_enable),
      .we   (write_enable),
      .addr (address),
      .wd   ({odd_sample, even_sample}),
      .rd   (read_data)
    );

    assign ring_sample[k] = ({32{pick[0]}} & read_data[31:0])
                          | ({32{pick[1]}} & read_data[63:32])
                          | ({32{pick[2]}} & even_sample)
                          | ({32{pick[3]}} & odd_sample);
  end

endmodule
