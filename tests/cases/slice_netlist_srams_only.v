// the slice's ten SRAMs without their logic, which fill about a quarter of the
// core at the start
module gba_slice (clk);
  input clk;
  fakeregfile_128x64 u_in_sram_0 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_in_sram_1 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_in_sram_2 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_in_sram_3 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_in_sram_4 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_in_sram_5 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_out_sram_0 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_out_sram_1 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_out_sram_2 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_out_sram_3 (.rclk(clk), .wclk(clk));
endmodule
