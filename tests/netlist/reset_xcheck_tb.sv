// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv  Four-state reset of the netlist from unknown flops
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  logic         core_clk   = 1'b0;
  logic         host_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         host_rst_n = 1'b0;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  wire  [15:0]  scan_out;
  wire          mbist_done;
  wire          mbist_fail;
  int           reset_cycles;
  int           run_cycles;
  int           core_edges = 0;
  int           host_edges = 0;

  katun_aoe dut (
    .core_clk      (core_clk),
    .host_clk      (host_clk),
    .core_rst_n    (core_rst_n),
    .host_rst_n    (host_rst_n),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .mbist_en      (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // Functional clocks
  always #0.588 core_clk = !core_clk;
  always #0.5   host_clk = !host_clk;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      $fatal(1, "missing +reset_cycles");
    if (!$value$plusargs("run_cycles=%d", run_cycles))
      $fatal(1, "missing +run_cycles");
  end

  // Both resets are released at a falling edge of their own clock
  always @(negedge core_clk) begin
    core_edges = core_edges + 1;
    $display("CORE %0d rst_n=%b s_axis_tready=%b mbist_done=%b mbist_fail=%b scan_out=%b",
             core_edges, core_rst_n, s_axis_tready, mbist_done, mbist_fail, scan_out);
    if (core_edges == reset_cycles)
      core_rst_n = 1'b1;
  end

  always @(negedge host_clk) begin
    host_edges = host_edges + 1;
    $display("HOST %0d rst_n=%b m_axis_tvalid=%b m_axis_tdata=%b",
             host_edges, host_rst_n, m_axis_tvalid, m_axis_tdata);
    if (host_edges == reset_cycles)
      host_rst_n = 1'b1;
  end

  initial begin
    wait (core_edges >= reset_cycles + run_cycles);
    $display("END");
    $finish;
  end

endmodule
