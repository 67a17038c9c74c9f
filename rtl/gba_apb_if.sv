module gba_apb_if (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  // apb
  input  logic        psel,
  input  logic        penable,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // bridge
  output logic        launch,
  output logic        capture,
  input  logic        acknowledged,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    RETURN,
    IDLE,
    BUSY
  } apb_state_t;

  apb_state_t state;
  logic       prdata_clk;

  assign launch = state == IDLE && psel && penable;
  assign capture = state == BUSY && acknowledged;

  // After each access, and after presetn, RETURN waits for the acknowledge to
  // fall, so that a new access never completes on an earlier acknowledge.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state <= RETURN;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= capture;
      pslverr <= capture && response_error;
      case (state)
        RETURN: begin
          if (!acknowledged) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (launch) begin
            state <= BUSY;
          end
        end
        default: begin
          if (capture) begin
            state <= RETURN;
          end
        end
      endcase
    end
  end

  // read data
  gba_clock_gate u_prdata_gate (
    .clk        (pclk),
    .enable     (capture || !presetn),
    .test_enable(scan_en),
    .gated_clk  (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (!presetn) begin
      prdata <= '0;
    end else begin
      prdata <= response_rdata;
    end
  end

endmodule
