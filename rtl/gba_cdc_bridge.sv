module gba_cdc_bridge (
  input  logic        scan_en,

  // pclk side
  input  logic        pclk,
  input  logic        presetn,
  input  logic        launch,
  input  logic        capture,
  input  logic [9:0]  launch_addr,
  input  logic        launch_write,
  input  logic [31:0] launch_wdata,
  input  logic [3:0]  launch_strb,
  output logic        acknowledged,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // clk side
  input  logic        clk,
  input  logic        rst_n,
  output logic        access,
  output logic [9:0]  access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strb,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic request;
  logic request_clk;
  logic request_seen;
  logic ack;
  logic start;
  logic response_clk;

  // request level, four-phase
  // presetn may drop a request in flight: the clk side has then either taken
  // it once or not at all, since a level cannot be counted twice.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (capture) begin
      request <= 1'b0;
    end
  end

  // request word, held while the request is high
  gba_clock_gate u_request_gate (
    .clk        (pclk),
    .enable     (launch),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_addr <= launch_addr;
    access_write <= launch_write;
    access_wdata <= launch_wdata;
    access_strb <= launch_strb;
  end

  gba_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_seen)
  );

  // acknowledge
  // ack follows the synchronized request on every edge, without a gate or a
  // reset, so that it settles from any start state within a few clk cycles.
  always_ff @(posedge clk) begin
    ack <= request_seen;
  end

  // one access per rising request; in reset it is answered with an error
  assign start = request_seen && !ack;
  assign access = start && rst_n;

  gba_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= rst_n ? access_rdata : '0;
    response_error <= access_error || !rst_n;
  end

  gba_sync u_ack_sync (
    .clk(pclk),
    .d  (ack),
    .q  (acknowledged)
  );

endmodule
