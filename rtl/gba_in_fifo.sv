module gba_in_fifo
  import gba_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          hold,

  input  logic                          link_valid,
  input  logic [LANES-1:0][KEY_W-1:0]   link_key,
  input  logic [LANES-1:0][VALUE_W-1:0] link_value,
  input  logic [LANES-1:0]              link_row_valid,
  input  logic                          link_eos,
  output logic [SRAM_AW:0]              fifo_count,

  output logic                          f_valid,
  output logic [LANES-1:0][KEY_W-1:0]   f_key,
  output logic [LANES-1:0][VALUE_W-1:0] f_value,
  output logic [LANES-1:0]              f_row_valid,
  output logic                          f_eos,
  output logic                          idle
);

  localparam int WORD_W = IN_SRAMS * SRAM_DW;
  localparam int FLAG_W = LANES + 1;

  logic [SRAM_AW-1:0]                   write_addr;
  logic [SRAM_AW-1:0]                   read_addr;
  logic                                 read_go;
  logic                                 read_valid;
  logic [WORD_W-1:0]                    write_word;
  logic [WORD_W-1:0]                    read_word;
  logic [SRAM_DEPTH-1:0][FLAG_W-1:0]    flag_rows;
  logic [FLAG_W-1:0]                    read_flags;
  logic                                 read_clk;
  logic                                 data_clk;

  // a read is issued only in a cycle in which the whole pipeline advances
  assign read_go = (fifo_count != '0) && !hold;
  assign idle = (fifo_count == '0) && !read_valid && !f_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr <= '0;
      fifo_count <= '0;
      read_valid <= 1'b0;
      f_valid <= 1'b0;
    end else begin
      if (link_valid) begin
        write_addr <= write_addr + 1'b1;
      end
      if (read_go) begin
        read_addr <= read_addr + 1'b1;
      end
      fifo_count <= fifo_count + (SRAM_AW+1)'(link_valid) - (SRAM_AW+1)'(read_go);
      if (!hold) begin
        read_valid <= read_go;
        f_valid <= read_valid;
      end
    end
  end

  // keys and values
  assign write_word = WORD_W'({link_value, link_key});

  for (genvar bank = 0; bank < IN_SRAMS; bank++) begin : g_bank
    gba_sram_128x64 u_sram (
      .clk         (clk),
      .read_enable (read_go),
      .read_addr   (read_addr),
      .read_data   (read_word[bank*SRAM_DW +: SRAM_DW]),
      .write_enable(link_valid),
      .write_addr  (write_addr),
      .write_data  (write_word[bank*SRAM_DW +: SRAM_DW])
    );
  end

  // row valids and end of stream
  for (genvar row = 0; row < SRAM_DEPTH; row++) begin : g_flag_row
    logic              row_clk;
    logic [FLAG_W-1:0] flags_q;

    gba_clock_gate u_gate (
      .clk        (clk),
      .enable     (link_valid && (write_addr == SRAM_AW'(row))),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      flags_q <= {link_eos, link_row_valid};
    end

    assign flag_rows[row] = flags_q;
  end

  // flags are taken with the read, since the row may be rewritten before
  // the data register loads
  gba_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_go),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_flags <= flag_rows[read_addr];
  end

  // data register behind the memories
  gba_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (read_valid && !hold),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    {f_value, f_key} <= read_word[LINK_W-1:0];
    {f_eos, f_row_valid} <= read_flags;
  end

endmodule
