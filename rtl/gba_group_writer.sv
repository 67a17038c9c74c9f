module gba_group_writer
  import gba_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        p_valid,
  input  logic [$clog2(LANES+2)-1:0]  p_rows,
  input  logic [LANES:0][ROW_W-1:0]   slot_row,
  input  logic [LANES:0]              slot_valid,
  output logic                        hold,
  output logic                        advance,

  input  logic                        out_room,
  output logic                        write_valid,
  output logic [ROW_W-1:0]            write_row,
  output logic                        write_last,
  output logic                        queue_idle
);

  localparam int DEPTH = LANES + 1;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int FILL_W = $clog2(DEPTH + 1);
  localparam logic [FILL_W-1:0] FULL = FILL_W'(DEPTH);
  localparam logic [PTR_W:0] WRAP = (PTR_W+1)'(DEPTH);

  logic [PTR_W-1:0]            write_ptr;
  logic [PTR_W-1:0]            read_ptr;
  logic [FILL_W-1:0]           count;
  logic [FILL_W-1:0]           free;
  logic [PTR_W:0]              write_ptr_sum;

  logic [LANES:0][PTR_W-1:0]   target;
  logic [DEPTH-1:0][LANES:0]   select;
  logic [DEPTH-1:0][ROW_W-1:0] entry_next;
  logic [DEPTH-1:0][ROW_W-1:0] entry_row;
  logic [DEPTH-1:0]            entry_last;

  // hold from registered counts only
  assign free = FULL - count;
  assign hold = p_valid && (p_rows > free);
  assign advance = p_valid && !hold;
  assign write_valid = (count != '0) && out_room;
  assign queue_idle = count == '0;

  // place the valid slots in order from the write pointer
  always_comb begin
    logic [PTR_W:0] position;
    position = (PTR_W+1)'(write_ptr);
    for (int slot = 0; slot <= LANES; slot++) begin
      target[slot] = (position >= WRAP) ? PTR_W'(position - WRAP) : PTR_W'(position);
      position = position + (PTR_W+1)'(slot_valid[slot]);
    end
  end

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_next[entry] = '0;
      for (int slot = 0; slot <= LANES; slot++) begin
        select[entry][slot] = slot_valid[slot] && (target[slot] == PTR_W'(entry));
        entry_next[entry] = entry_next[entry] | ({ROW_W{select[entry][slot]}} & slot_row[slot]);
      end
    end
  end

  // queue entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             gated_clk;
    logic [ROW_W-1:0] row_q;
    logic             last_q;

    gba_clock_gate u_gate (
      .clk        (clk),
      .enable     (advance && (|select[entry])),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row_q <= entry_next[entry];
      last_q <= select[entry][LANES];
    end

    assign entry_row[entry] = row_q;
    assign entry_last[entry] = last_q;
  end

  // pointers and count
  assign write_ptr_sum = (PTR_W+1)'(write_ptr) + (PTR_W+1)'(p_rows);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (advance) begin
        write_ptr <= (write_ptr_sum >= WRAP) ? PTR_W'(write_ptr_sum - WRAP) : PTR_W'(write_ptr_sum);
      end
      if (write_valid) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (advance ? FILL_W'(p_rows) : '0) - FILL_W'(write_valid);
    end
  end

  // read port, the pointer never passes the last entry
  always_comb begin
    write_row = '0;
    write_last = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_ptr == PTR_W'(entry)) begin
        write_row = entry_row[entry];
        write_last = entry_last[entry];
      end
    end
  end

endmodule
