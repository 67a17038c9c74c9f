package gba_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int KEY_W = 64;
  localparam int VALUE_W = 32;
  localparam int SUM_W = 48;
  localparam int COUNT_W = 32;
  localparam int ROW_W = KEY_W + SUM_W + COUNT_W + 2 * VALUE_W;
  localparam int LINK_W = LANES * (KEY_W + VALUE_W);
  localparam int PREFIX_LEVELS = $clog2(LANES);
  localparam int OOO_W = $clog2(LANES + 1);

  // memories
  localparam int SRAM_DEPTH = 128;
  localparam int SRAM_AW = 7;
  localparam int SRAM_DW = 64;
  localparam int IN_SRAMS = (LINK_W + SRAM_DW - 1) / SRAM_DW;
  localparam int OUT_SRAMS = 4;

  // cluster
  localparam int SLICES = 8;
  localparam int SLICE_ID_W = 3;
  localparam int AXIS_W = 256;
  localparam int SLICE_CHAINS = 2;
  localparam int TOP_CLK_CHAINS = 3;
  localparam int TOP_PCLK_CHAINS = 1;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CLK_CHAINS + TOP_PCLK_CHAINS;

  // group row fields
  localparam int ROW_KEY_LSB = 0;
  localparam int ROW_SUM_LSB = 64;
  localparam int ROW_COUNT_LSB = 112;
  localparam int ROW_MIN_LSB = 144;
  localparam int ROW_MAX_LSB = 176;

endpackage
