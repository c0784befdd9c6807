// ----------------------------------------------------------------------------
// sram_log.sv  Response log macro with gated clocks
// ----------------------------------------------------------------------------

module sram_log (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .ren_in    (read),
    .wen_in    (write),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

endmodule
