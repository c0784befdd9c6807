// ----------------------------------------------------------------------------
// mbist_tb.sv  Memory BIST run on the netlist, optional stuck bit
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mbist_tb;

  localparam int RESET_EDGES = 32;
  localparam int SWEEP_LIMIT = 2000;
  localparam int RUN_LIMIT   = 12000;
  localparam int READY_LIMIT = 200;
  localparam int HOLD_EDGES  = 64;
  localparam int LOW_FROM    = 6;

  logic         core_clk   = 1'b0;
  logic         host_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         host_rst_n = 1'b0;
  logic         mbist_en   = 1'b0;
  wire          s_axis_tready;
  wire          m_axis_tvalid;
  wire          mbist_done;
  wire          mbist_fail;
  int           fault_macro = -1;
  int           fault_row   = 0;
  int           fault_bit   = 0;
  logic         fault_value = 1'b0;
  int           edges;
  int           high_edges;

  katun_aoe dut (
    .core_clk      (core_clk),
    .host_clk      (host_clk),
    .core_rst_n    (core_rst_n),
    .host_rst_n    (host_rst_n),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // Functional clocks
  always #0.588 core_clk = !core_clk;
  always #0.5   host_clk = !host_clk;

  // Planted fault
  `include "mbist_faults.svh"

  initial begin
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_row=%d", fault_row));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    $display("FAULT macro=%0d row=%0d bit=%0d value=%0d", fault_macro, fault_row, fault_bit,
             fault_value);

    // Reset and counter sweep
    repeat (RESET_EDGES) @(negedge core_clk);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    edges = 0;
    while (!s_axis_tready && edges < SWEEP_LIMIT) begin
      @(negedge core_clk);
      edges++;
    end
    if (!s_axis_tready) begin
      $display("TIMEOUT sweep");
      $finish;
    end
    $display("SWEPT edges=%0d done=%b fail=%b", edges, mbist_done, mbist_fail);

    // Run request
    mbist_en = 1'b1;
    edges = 0;
    high_edges = 0;
    while (!mbist_done && edges < RUN_LIMIT) begin
      @(negedge core_clk);
      edges++;
      if (edges >= LOW_FROM && s_axis_tready)
        high_edges++;
    end
    if (!mbist_done) begin
      $display("TIMEOUT run fail=%b", mbist_fail);
      $finish;
    end
    $display("DONE edges=%0d fail=%b tready_high=%0d", edges, mbist_fail, high_edges);

    // Flags hold after the request falls
    repeat (HOLD_EDGES) @(negedge core_clk);
    mbist_en = 1'b0;
    repeat (HOLD_EDGES) @(negedge core_clk);
    $display("HOLD done=%b fail=%b", mbist_done, mbist_fail);
    edges = 0;
    while (!s_axis_tready && edges < READY_LIMIT) begin
      @(negedge core_clk);
      edges++;
    end
    $display("RESUMED edges=%0d tready=%b", edges, s_axis_tready);
    $display("END");
    $finish;
  end

endmodule
