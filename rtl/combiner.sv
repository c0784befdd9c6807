// ----------------------------------------------------------------------------
// combiner.sv  S3 merge loop and log record
// ----------------------------------------------------------------------------

module combiner
  import katun_pkg::*;
#(
  parameter int ENTRY_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  input  logic                  in_valid,
  input  logic                  in_table,
  input  logic [ENTRY_BITS-1:0] in_entry,
  input  logic                  in_allocate,
  input  logic                  in_bypass,
  input  logic [63:0]           in_slot,
  input  logic [6:0]            in_tail,
  input  logic [63:0]           in_operand,
  input  logic [63:0]           in_info,

  output logic                  s3_valid,
  output logic                  s3_table,
  output logic [ENTRY_BITS-1:0] s3_entry,
  output logic                  s3_allocate,
  output logic [63:0]           s3_result,

  input  logic [6:0]            record,
  output logic [63:0]           log_prefix,
  output logic [63:0]           log_info,
  output logic                  log_append,
  output logic [6:0]            log_append_from
);

  // --------------------------------------------------------------------------
  // S3 register
  // --------------------------------------------------------------------------

  logic        bypass;
  logic [63:0] slot;
  logic [6:0]  tail;
  logic [63:0] operand;
  logic        event_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_table <= 1'b0;
    end else begin
      s3_valid <= in_valid;
      s3_table <= in_valid && in_table;
    end
  end

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    s3_entry    <= in_entry;
    s3_allocate <= in_allocate;
    bypass      <= in_bypass;
    slot        <= in_slot;
    tail        <= in_tail;
    operand     <= in_operand;
    log_info    <= in_info;
  end

  // --------------------------------------------------------------------------
  // Merge loop
  // --------------------------------------------------------------------------

  // The bypass was decided in S2, so nothing but this multiplexer and the ALU
  // lies between the last result and itself
  logic [63:0] last_result;
  logic [6:0]  last_record;
  logic        last_clk;

  assign log_prefix = bypass ? last_result : slot;

  atomic_alu u_alu (
    .opcode (log_info[61:59]),
    .a      (log_prefix),
    .b      (operand),
    .result (s3_result)
  );

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (s3_table),
    .test_enable (test_enable),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_result <= s3_result;
    last_record <= record;
  end

  // --------------------------------------------------------------------------
  // Record link
  // --------------------------------------------------------------------------

  assign log_append      = s3_table && !s3_allocate;
  assign log_append_from = bypass ? last_record : tail;

endmodule
