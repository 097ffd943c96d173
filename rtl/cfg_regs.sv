// Register file in core_clk. A request seen through the synchronizer is
// served in slot 0 of a frame and finished at the end of slot 7 of the same
// frame. At that edge writes take effect, read data are captured and the
// acknowledge level rises. Status events and the overrun count act at once.
module cfg_regs #(
  parameter int TAPS = 4
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic [2:0]      slot,
  input  logic            request_level,
  input  logic            request_we,
  input  logic [7:0]      request_addr,
  input  logic [31:0]     request_wdata,
  output logic            ack_level,
  output logic [31:0]     ack_rdata,
  output logic            enable,
  output logic [7:0][8:0] coarse_delay,
  output logic [7:0][8:0] coarse_delay_next,
  output logic [7:0][4:0] loop_delay,
  output logic [7:0][2:0] loop_phase,
  output logic [7:0][4:0] step_shift,
  output logic [7:0][4:0] rate_shift,
  output logic [7:0]      freeze,
  output logic [7:0]      delay_changed,
  output logic            preset_valid,
  output logic [2:0]      preset_subband,
  output logic [31:0]     preset_value,
  output logic [2:0]      readback_subband,
  input  logic [31:0]     readback_weight,
  input  logic [23:0]     readback_rate,
  input  logic            fifo_primed,
  input  logic            underflow_event,
  input  logic            overflow_event,
  input  logic            gap_event,
  input  logic            overrun_event,
  input  logic            saturated_event
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_OVERRUNS = 8'h03;
  localparam logic [2:0] OFFSET_COARSE = 3'd0;
  localparam logic [2:0] OFFSET_LOOP = 3'd1;
  localparam logic [2:0] OFFSET_STEP = 3'd2;
  localparam logic [2:0] OFFSET_WEIGHT = 3'd3;
  localparam logic [2:0] OFFSET_RATE = 3'd4;

  // identity, SRA in ASCII and the tap count
  localparam logic [31:0] IDENTITY = {24'h535241, 8'(TAPS)};

  function automatic logic is_subband_address(input logic [7:0] address);
    return address >= 8'h20 && address < 8'h60;
  endfunction

  // request and service
  logic request_seen;
  logic serve;
  logic serving;
  logic finish;

  cdc_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request_level),
    .q   (request_seen)
  );

  assign serve = !rst && slot == 3'd0 && request_seen && !ack_level;
  assign finish = !rst && serving && slot == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      serving <= 1'b0;
    end else if (serve) begin
      serving <= 1'b1;
    end else if (slot == 3'd7) begin
      serving <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_level <= 1'b0;
    end else if (!request_seen) begin
      ack_level <= 1'b0;
    end else if (finish) begin
      ack_level <= 1'b1;
    end
  end

  // The request lines come from cfg_clk flops that stay still while the
  // request is high, so we take them once at the serving edge.
  logic        access_clk;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [2:0]  access_subband;

  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (serve),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we <= request_we;
    access_addr <= request_addr;
    access_wdata <= request_wdata;
    access_subband <= {~request_addr[5], request_addr[4:3]};
  end

  assign preset_subband = access_subband;
  assign preset_value = access_wdata;
  assign readback_subband = access_subband;

  // decode of the access in service
  logic       subband_access;
  logic [2:0] offset;
  logic [7:0] subband_select;
  logic [7:0] pending_coarse;
  logic [7:0] write_coarse;
  logic [7:0] write_loop;
  logic [7:0] write_step;

  assign subband_access = is_subband_address(access_addr);
  assign offset = access_addr[2:0];

  always_comb begin
    for (int subband = 0; subband < 8; subband++) begin
      subband_select[subband] = serving && access_we && subband_access && access_subband == 3'(subband);
      pending_coarse[subband] = subband_select[subband] && offset == OFFSET_COARSE;
      write_coarse[subband] = finish && pending_coarse[subband];
      write_loop[subband] = finish && subband_select[subband] && offset == OFFSET_LOOP;
      write_step[subband] = finish && subband_select[subband] && offset == OFFSET_STEP;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else if (finish && access_we && access_addr == ADDRESS_CONTROL) begin
      enable <= access_wdata[0];
    end
  end

  // per-subband registers, effective from the edge that ends slot 7
  for (genvar subband = 0; subband < 8; subband++) begin : g_subband
    logic coarse_clk;
    logic loop_clk;
    logic step_clk;

    clock_gate u_coarse_gate (
      .clk       (clk),
      .enable    (write_coarse[subband]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (coarse_clk)
    );

    clock_gate u_loop_gate (
      .clk       (clk),
      .enable    (write_loop[subband]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (loop_clk)
    );

    clock_gate u_step_gate (
      .clk       (clk),
      .enable    (write_step[subband]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (step_clk)
    );

    logic [8:0] coarse;
    logic [4:0] delay;
    logic [2:0] phase;
    logic [4:0] step;
    logic [4:0] rate;
    logic       hold;

    always_ff @(posedge coarse_clk) begin
      if (rst) begin
        coarse <= '0;
      end else begin
        coarse <= access_wdata[8:0];
      end
    end

    always_ff @(posedge loop_clk) begin
      if (rst) begin
        delay <= '0;
        phase <= '0;
      end else begin
        delay <= access_wdata[4:0];
        phase <= access_wdata[10:8];
      end
    end

    always_ff @(posedge step_clk) begin
      if (rst) begin
        step <= '0;
        rate <= '0;
        hold <= 1'b0;
      end else begin
        step <= access_wdata[4:0];
        rate <= access_wdata[12:8];
        hold <= access_wdata[16];
      end
    end

    assign coarse_delay[subband] = coarse;
    assign loop_delay[subband] = delay;
    assign loop_phase[subband] = phase;
    assign step_shift[subband] = step;
    assign rate_shift[subband] = rate;
    assign freeze[subband] = hold;
    assign coarse_delay_next[subband] = pending_coarse[subband] ? access_wdata[8:0] : coarse_delay[subband];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_changed <= '0;
    end else begin
      delay_changed <= write_coarse | write_loop;
    end
  end

  // weight preset, in slot 1 of the serving frame
  always_ff @(posedge clk) begin
    if (rst) begin
      preset_valid <= 1'b0;
    end else begin
      preset_valid <= serve && request_we && is_subband_address(request_addr) && request_addr[2:0] == OFFSET_WEIGHT;
    end
  end

  // status
  logic [4:0] status;
  logic [4:0] status_clear;
  logic [4:0] status_events;

  assign status_clear = (serve && request_we && request_addr == ADDRESS_STATUS) ? request_wdata[4:0] : 5'd0;
  assign status_events = {saturated_event, overrun_event, gap_event, overflow_event, underflow_event};

  // An event in the clearing cycle keeps its bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_events;
    end
  end

  // overrun count, saturating
  logic        overruns_clear;
  logic        overruns_clk;
  logic [15:0] overruns;

  assign overruns_clear = serve && request_we && request_addr == ADDRESS_OVERRUNS;

  clock_gate u_overruns_gate (
    .clk       (clk),
    .enable    (overruns_clear | overrun_event),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (overruns_clk)
  );

  always_ff @(posedge overruns_clk) begin
    if (rst) begin
      overruns <= '0;
    end else if (overruns_clear) begin
      overruns <= {15'd0, overrun_event};
    end else if (overruns != 16'hffff) begin
      overruns <= overruns + 16'd1;
    end
  end

  // read data, taken at the end of slot 7
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (subband_access) begin
      case (offset)
        OFFSET_COARSE: read_value = {23'd0, coarse_delay[access_subband]};
        OFFSET_LOOP: read_value = {21'd0, loop_phase[access_subband], 3'd0, loop_delay[access_subband]};
        OFFSET_STEP: read_value = {15'd0, freeze[access_subband], 3'd0, rate_shift[access_subband], 3'd0, step_shift[access_subband]};
        OFFSET_WEIGHT: read_value = readback_weight;
        OFFSET_RATE: read_value = {{8{readback_rate[23]}}, readback_rate};
        default: read_value = '0;
      endcase
    end else begin
      case (access_addr)
        ADDRESS_ID: read_value = IDENTITY;
        ADDRESS_CONTROL: read_value = {31'd0, enable};
        ADDRESS_STATUS: read_value = {23'd0, fifo_primed, 3'd0, status};
        ADDRESS_OVERRUNS: read_value = {16'd0, overruns};
        default: read_value = '0;
      endcase
    end
  end

  // The held read data are outside the core reset, so their gate gets no
  // reset either. A read finished just before a core reset can still be
  // acknowledged with them.
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (finish),
    .rst       (1'b0),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ack_rdata <= access_we ? 32'd0 : read_value;
  end

endmodule
