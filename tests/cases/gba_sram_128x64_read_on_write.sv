// SRAM wrapper that also reads the memory in every write cycle. The wrapper
// holds the data of the last requested read, so the design still works and
// only the SRAM enable check can see the extra enables.
module gba_sram_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  logic [63:0] memory_data;
  logic [63:0] held_data;
  logic        read_done;

  fakeregfile_128x64 u_ram (
    .rclk     (clk),
    .ren_in   (read_enable || write_enable),
    .raddr_in (read_addr),
    .rdata_out(memory_data),
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_addr),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    read_done <= read_enable;
    if (read_done) begin
      held_data <= memory_data;
    end
  end

  assign read_data = read_done ? memory_data : held_data;

endmodule
