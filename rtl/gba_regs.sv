module gba_regs
  import gba_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // access from the bridge, paddr[11:2]
  input  logic                access,
  input  logic                write,
  input  logic [9:0]          addr,
  input  logic [31:0]         wdata,
  input  logic [3:0]          strb,
  output logic [31:0]         rdata,
  output logic                error,

  // slices and idle controllers
  input  logic [OOO_W-1:0]    ooo_count [SLICES],
  input  logic [2*SLICES-1:0] slice_state,
  output logic [SLICES-1:0]   sleep_enable,
  output logic [7:0]          idle_delay
);

  localparam logic [31:0] ID_VALUE = 32'h4742_0204;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_IDLE_DELAY = 10'h002;
  localparam logic [9:0] ADDR_SLICE_STATE = 10'h003;
  localparam logic [9:0] ADDR_SCRATCH = 10'h004;
  localparam logic [6:0] ADDR_OOO_BLOCK = 7'h01;

  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_idle_delay;
  logic        hit_slice_state;
  logic        hit_scratch;
  logic        hit_ooo;
  logic        clear_all;
  logic        mapped;
  logic        config_write;
  logic        config_clk;
  logic [31:0] scratch;
  logic [31:0] read_value;

  // decode
  assign hit_id = addr == ADDR_ID;
  assign hit_ctrl = addr == ADDR_CTRL;
  assign hit_idle_delay = addr == ADDR_IDLE_DELAY;
  assign hit_slice_state = addr == ADDR_SLICE_STATE;
  assign hit_scratch = addr == ADDR_SCRATCH;
  assign hit_ooo = addr[9:3] == ADDR_OOO_BLOCK;
  assign mapped = hit_id || hit_ctrl || hit_idle_delay || hit_slice_state || hit_scratch || hit_ooo;
  assign error = !mapped || (write && (hit_id || hit_slice_state));

  // CTRL, IDLE_DELAY and SCRATCH
  assign config_write = access && write && (hit_ctrl || hit_idle_delay || hit_scratch);

  gba_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      sleep_enable <= 8'hFF;
      idle_delay <= 8'h10;
      scratch <= '0;
    end else begin
      if (config_write && hit_ctrl && strb[0]) begin
        sleep_enable <= wdata[7:0];
      end
      if (config_write && hit_idle_delay && strb[0]) begin
        idle_delay <= wdata[7:0];
      end
      for (int b = 0; b < 4; b++) begin
        if (config_write && hit_scratch && strb[b]) begin
          scratch[8*b +: 8] <= wdata[8*b +: 8];
        end
      end
    end
  end

  // CTRL bit 8 clears every out-of-order count at the edge of the access; it
  // holds no state and reads 0
  assign clear_all = access && write && hit_ctrl && strb[1] && wdata[8];

  // out-of-order counters
  // The slice counts are registered at the taps first, because the adders sit
  // at the west end of the spine.
  logic [OOO_W-1:0] ooo_tap [SLICES];
  logic [31:0]      ooo_total [SLICES];

  always_ff @(posedge clk) begin
    ooo_tap <= ooo_count;
  end

  for (genvar i = 0; i < SLICES; i++) begin : g_ooo
    logic        clear;
    logic        ooo_clk;
    logic [31:0] total;

    assign clear = (access && write && hit_ooo && addr[2:0] == 3'(i)) || clear_all;

    gba_clock_gate u_ooo_gate (
      .clk        (clk),
      .enable     (clear || ooo_tap[i] != '0 || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (ooo_clk)
    );

    // a clear in the same cycle as an increment keeps the increment
    always_ff @(posedge ooo_clk) begin
      if (!rst_n) begin
        total <= '0;
      end else if (clear) begin
        total <= 32'(ooo_tap[i]);
      end else begin
        total <= total + 32'(ooo_tap[i]);
      end
    end

    assign ooo_total[i] = total;
  end

  // read
  always_comb begin
    case (addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {24'd0, sleep_enable};
      ADDR_IDLE_DELAY: read_value = {24'd0, idle_delay};
      ADDR_SLICE_STATE: read_value = {16'd0, slice_state};
      ADDR_SCRATCH: read_value = scratch;
      default: read_value = hit_ooo ? ooo_total[addr[2:0]] : '0;
    endcase
  end

  assign rdata = write ? '0 : read_value;

endmodule
