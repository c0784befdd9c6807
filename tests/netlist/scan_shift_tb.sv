// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift a pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int DEPTH = 16384;

  logic        core_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic [15:0] scan_in  = '0;
  wire  [15:0] scan_out;
  logic [15:0] stimulus [DEPTH];
  string       stimulus_path;
  int          cycles;
  int          core_edges = 0;
  int          host_edges = 0;

  katun_aoe dut (
    .core_clk      (core_clk),
    .host_clk      (host_clk),
    .core_rst_n    (1'b1),
    .host_rst_n    (1'b1),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (1'b0),
    .mbist_done    (),
    .mbist_fail    ()
  );

  // Shift clocks at 100 MHz, host a quarter period behind core
  always #5 core_clk = !core_clk;

  initial begin
    #2.5;
    forever #5 host_clk = !host_clk;
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles >= DEPTH)
      $fatal(1, "missing or too large +cycles");
    if (!$value$plusargs("stimulus=%s", stimulus_path))
      $fatal(1, "missing +stimulus");
    $readmemh(stimulus_path, stimulus, 0, cycles);
    scan_in = stimulus[0];
  end

  // Each line holds the chain outputs after the given number of rising
  // edges. The next word goes in at the same falling edge.
  always @(negedge core_clk) begin
    core_edges = core_edges + 1;
    $display("CORE %0d %04h", core_edges, scan_out[14:0]);
    scan_in[14:0] = stimulus[core_edges][14:0];
  end

  always @(negedge host_clk) begin
    host_edges = host_edges + 1;
    $display("HOST %0d %0d", host_edges, scan_out[15]);
    scan_in[15] = stimulus[host_edges][15];
  end

  initial begin
    wait (core_edges >= cycles && host_edges >= cycles);
    $display("END");
    $finish;
  end

endmodule
