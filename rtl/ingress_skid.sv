// ----------------------------------------------------------------------------
// ingress_skid.sv  Two-entry ingress skid buffer
// ----------------------------------------------------------------------------

module ingress_skid (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         accept_enable,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready
);

  logic [127:0] entry_data [2];
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_slot;
  logic         read_slot;
  logic         push;
  logic         pop;

  assign push = s_axis_tvalid && s_axis_tready;
  assign pop  = out_valid && out_ready;

  assign out_valid = (count != 2'd0);
  assign out_data  = entry_data[read_slot];

  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 2'd1;
    else if (pop && !push)
      count_next = count - 2'd1;
  end

  // Entry load
  // The slot under write_slot is free whenever s_axis_tready is high, so it
  // loads on tready alone and s_axis_tvalid reaches only the control flops.
  always_ff @(posedge clk) begin
    if (s_axis_tready && !write_slot)
      entry_data[0] <= s_axis_tdata;
    if (s_axis_tready && write_slot)
      entry_data[1] <= s_axis_tdata;
  end

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      count         <= 2'd0;
      write_slot    <= 1'b0;
      read_slot     <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      count         <= count_next;
      write_slot    <= write_slot ^ push;
      read_slot     <= read_slot ^ pop;
      s_axis_tready <= (count_next != 2'd2) && accept_enable && !rst_early;
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(push && count == 2'd2))
        else $error("ingress_skid: beat accepted while full");
      assert (count != 2'd3)
        else $error("ingress_skid: count out of range");
    end
  end

endmodule
