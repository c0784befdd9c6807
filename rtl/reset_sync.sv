// ----------------------------------------------------------------------------
// reset_sync.sv  Domain reset synchronizer with early tap
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst,
  output logic rst_early
);

  // The chain has no reset of its own. It fills with ones within three
  // edges of rst_n_async falling, so the domain clock must run during reset.
  logic sync_stage1;
  logic sync_stage2;
  logic sync_stage3;

  always_ff @(posedge clk) begin
    sync_stage1 <= !rst_n_async;
    sync_stage2 <= sync_stage1;
    sync_stage3 <= sync_stage2;
  end

  // Scan bypass
  assign rst_early = test_mode ? !rst_n_async : sync_stage2;
  assign rst       = test_mode ? !rst_n_async : sync_stage3;

endmodule
