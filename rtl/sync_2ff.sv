// ----------------------------------------------------------------------------
// sync_2ff.sv  Two-flop synchronizer
// ----------------------------------------------------------------------------

module sync_2ff #(
  parameter int              WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_stage1 <= RESET_VALUE;
      sync_stage2 <= RESET_VALUE;
    end else begin
      sync_stage1 <= async_in;
      sync_stage2 <= sync_stage1;
    end
  end

  assign sync_out = sync_stage2;

endmodule
