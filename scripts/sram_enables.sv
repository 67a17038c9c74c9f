module gba_sram_enable_count (
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);

  longint reads = 0;
  longint writes = 0;
  longint unknown = 0;
  bit read_known = 0;
  bit write_known = 0;

  // Values are taken from before the edge, as the memory takes them. An
  // enable that is still unknown before the reset has first cleared it is
  // not counted, since a netlist starts from unknown.
  always @(posedge rclk) begin
    if ($sampled(ren_in) === 1'b1) begin
      reads++;
    end else if ($sampled(ren_in) !== 1'b0 && read_known) begin
      unknown++;
    end
    if ($sampled(ren_in) === 1'b0) begin
      read_known = 1;
    end
  end

  always @(posedge wclk) begin
    if ($sampled(wen_in) === 1'b1) begin
      writes++;
    end else if ($sampled(wen_in) !== 1'b0 && write_known) begin
      unknown++;
    end
    if ($sampled(wen_in) === 1'b0) begin
      write_known = 1;
    end
  end

  final begin
    $display("SRAM_ENABLES %m reads %0d writes %0d unknown %0d", reads, writes, unknown);
  end

endmodule

module gba_slice_access_count (
  input logic clk,
  input logic in_valid,
  input logic in_ready,
  input logic out_valid,
  input logic out_ready,
  input logic empty
);

  longint beats_in = 0;
  longint rows_out = 0;

  always @(posedge clk) begin
    if ($sampled(in_valid) === 1'b1 && $sampled(in_ready) === 1'b1) begin
      beats_in++;
    end
    if ($sampled(out_valid) === 1'b1 && $sampled(out_ready) === 1'b1) begin
      rows_out++;
    end
  end

  final begin
    $display("SLICE_ACCESSES %m beats_in %0d rows_out %0d empty %b", beats_in, rows_out, empty);
  end

endmodule

bind fakeregfile_128x64 gba_sram_enable_count u_enable_count (.*);
bind gba_slice gba_slice_access_count u_access_count (.*);
