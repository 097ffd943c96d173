// Host side of the register port in cfg_clk. A request is held in flops and
// forwarded as a level, and the core answers with an acknowledge level. A new
// request is taken only after the previous acknowledge has fallen.
module cfg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request_level,
  output logic        request_we,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        ack_level,
  input  logic [31:0] ack_rdata
);

  logic ack_seen;
  logic accept;
  logic capture;
  logic release_request;

  cdc_sync u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (ack_level),
    .q   (ack_seen)
  );

  assign accept = cfg_req && !request_level && !cfg_ack && !ack_seen;
  assign capture = cfg_req && request_level && !cfg_ack && ack_seen && !core_rst;

  // The request stays up until the core has answered, even when the host drops
  // cfg_req before cfg_ack and gets no acknowledge. This keeps a request from
  // vanishing in the middle of an access.
  assign release_request = request_level && !cfg_req && (cfg_ack || ack_seen);

  // handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      request_level <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (accept) begin
        request_level <= 1'b1;
      end else if (release_request) begin
        request_level <= 1'b0;
      end

      if (capture) begin
        cfg_ack <= 1'b1;
      end else if (!cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // held request
  logic request_clk;

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (accept),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_we <= cfg_we;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // read data
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (capture),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= ack_rdata;
    end
  end

endmodule
