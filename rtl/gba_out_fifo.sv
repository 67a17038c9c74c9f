module gba_out_fifo
  import gba_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic [ROW_W-1:0] write_row,
  input  logic             write_last,
  output logic             room,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [ROW_W-1:0] out_data,
  output logic             out_last,
  output logic             idle
);

  localparam int WORD_W = OUT_SRAMS * SRAM_DW;

  logic [SRAM_AW-1:0] write_addr;
  logic [SRAM_AW-1:0] read_addr;
  logic [SRAM_AW:0]   count;
  logic               read_go;
  logic               read_valid;
  logic               pop;
  logic               move;
  logic               head_load;
  logic               second_load;
  logic               second_valid;
  logic [ROW_W-1:0]   second_data;
  logic               second_last;
  logic [WORD_W-1:0]  write_word;
  logic [WORD_W-1:0]  read_word;
  logic               head_clk;
  logic               second_clk;

  assign room = count != (SRAM_AW+1)'(SRAM_DEPTH);

  // the memory output holds a read until the skid takes it, so a new read
  // is issued only while the skid has a free entry or the output is empty
  assign read_go = (count != '0) && (!read_valid || !second_valid);
  assign pop = out_valid && out_ready;
  assign move = read_valid && (!second_valid || pop);
  assign head_load = (pop && (second_valid || move)) || (!out_valid && move);
  assign second_load = move && out_valid && (pop == second_valid);
  assign idle = (count == '0) && !read_valid && !out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr <= '0;
      count <= '0;
      read_valid <= 1'b0;
      out_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (write_valid) begin
        write_addr <= write_addr + 1'b1;
      end
      if (read_go) begin
        read_addr <= read_addr + 1'b1;
      end
      count <= count + (SRAM_AW+1)'(write_valid) - (SRAM_AW+1)'(read_go);
      read_valid <= read_go || (read_valid && !move);
      out_valid <= second_valid || (out_valid && !pop) || move;
      second_valid <= (second_valid && (!pop || move)) || (out_valid && !second_valid && !pop && move);
    end
  end

  // rows and last flags
  assign write_word = WORD_W'({write_last, write_row});

  for (genvar bank = 0; bank < OUT_SRAMS; bank++) begin : g_bank
    gba_sram_128x64 u_sram (
      .clk         (clk),
      .read_enable (read_go),
      .read_addr   (read_addr),
      .read_data   (read_word[bank*SRAM_DW +: SRAM_DW]),
      .write_enable(write_valid),
      .write_addr  (write_addr),
      .write_data  (write_word[bank*SRAM_DW +: SRAM_DW])
    );
  end

  // output skid, the head entry drives the ports
  gba_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  // the head loads with the second entry valid only when it pops, so the
  // select needs no out_ready
  always_ff @(posedge head_clk) begin
    if (second_valid) begin
      out_data <= second_data;
      out_last <= second_last;
    end else begin
      {out_last, out_data} <= read_word[ROW_W:0];
    end
  end

  gba_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (second_load),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge second_clk) begin
    {second_last, second_data} <= read_word[ROW_W:0];
  end

endmodule
