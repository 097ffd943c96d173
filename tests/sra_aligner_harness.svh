// sra_aligner and its ports, with the inputs at zero and the resets asserted.
// The including testbench declares scan_en.

  logic core_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ref_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [47:0] ref_data = '0;
  logic ref_valid = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [23:0] res_data = '0;
  logic [2:0] res_index = '0;
  logic res_valid = 1'b0;
  logic [7:0] scan_in = '0;

  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [23:0] canc_data;
  wire canc_valid;
  wire [7:0] scan_out;

  sra_aligner dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ref_clk(ref_clk),
    .ref_rst_n(ref_rst_n),
    .ref_data(ref_data),
    .ref_valid(ref_valid),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .res_data(res_data),
    .res_index(res_index),
    .res_valid(res_valid),
    .canc_data(canc_data),
    .canc_valid(canc_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
