// Reference FIFO from ref_clk to core_clk. Once the stream has started, the
// write side stores one word in every ref_clk cycle, gaps included, and passes
// its Gray pointer to the core. The read side primes on an even frame, then
// reads in slots 0 and 4 and judges underflow and overflow by the level it
// sees through the synchronized pointer.
module ref_fifo (
  input  logic        ref_clk,
  input  logic        write_rst,
  input  logic [47:0] ref_data,
  input  logic        ref_valid,
  input  logic        core_clk,
  input  logic        read_rst,
  input  logic        scan_en,
  input  logic [2:0]  slot,
  input  logic        frame_odd,
  output logic [47:0] word,
  output logic        word_valid,
  output logic        primed,
  output logic        underflow_event,
  output logic        overflow_event,
  output logic        gap_event
);

  // Priming is judged only every 16 cycles, so the level after it lies
  // between 4 and 7 words. Sixteen entries leave room for that and for the
  // synchronizer lag without dropping a word at start-up.
  localparam int DEPTH = 16;
  localparam int POINTER = 5;

  // write side
  logic       started;
  logic       write_enable;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] write_gray;
  logic [POINTER-1:0] next_pointer;
  logic [48:0] entry [DEPTH];

  assign write_enable = started | ref_valid;
  assign next_pointer = write_pointer + POINTER'(1);

  always_ff @(posedge ref_clk) begin
    if (write_rst) begin
      started <= 1'b0;
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      started <= 1'b1;
      write_pointer <= next_pointer;
      write_gray <= next_pointer ^ (next_pointer >> 1);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [48:0] stored;

    clock_gate u_gate (
      .clk       (ref_clk),
      .enable    (write_enable && write_pointer[POINTER-2:0] == (POINTER-1)'(index)),
      .rst       (write_rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {ref_valid, ref_valid ? ref_data : 48'd0};
    end

    assign entry[index] = stored;
  end

  // write pointer into core_clk
  logic [POINTER-1:0] write_gray_seen;
  logic [POINTER-1:0] write_seen;

  cdc_sync #(
    .WIDTH (POINTER)
  ) u_pointer_sync (
    .clk (core_clk),
    .rst (read_rst),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  always_ff @(posedge core_clk) begin
    if (read_rst) begin
      write_seen <= '0;
    end else begin
      for (int position = 0; position < POINTER; position++) begin
        write_seen[position] <= ^(write_gray_seen >> position);
      end
    end
  end

  // read side
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] level;
  logic        start;
  logic        read_slot;
  logic        empty;
  logic        overfull;
  logic        deliver;
  logic [POINTER-1:0] read_index;
  logic [48:0] read_entry;

  assign level = write_seen - read_pointer;
  assign read_slot = primed && (slot == 3'd0 || slot == 3'd4);
  assign start = !primed && slot == 3'd0 && !frame_odd && level >= POINTER'(4);
  assign empty = level == '0;
  assign overfull = level >= POINTER'(12);
  assign deliver = start || (read_slot && !empty);
  assign read_index = overfull ? write_seen - POINTER'(4) : read_pointer;
  assign read_entry = entry[read_index[POINTER-2:0]];

  // A reset that finds the read side primed reports an underflow in the
  // following cycle. Under a core reset that cycle is still inside the reset,
  // so the register file drops it, and under a ref reset alone it counts.
  always_ff @(posedge core_clk) begin
    if (read_rst) begin
      read_pointer <= '0;
      primed <= 1'b0;
      word <= '0;
      word_valid <= 1'b0;
      underflow_event <= primed;
      overflow_event <= 1'b0;
      gap_event <= 1'b0;
    end else begin
      if (deliver) begin
        read_pointer <= read_index + POINTER'(1);
      end
      primed <= start || (primed && !(read_slot && empty));
      word <= deliver ? read_entry[47:0] : '0;
      word_valid <= deliver;
      underflow_event <= read_slot && empty;
      overflow_event <= read_slot && overfull;
      gap_event <= deliver && !read_entry[48];
    end
  end

endmodule
