// ----------------------------------------------------------------------------
// katun_pkg.sv  Beat fields, opcodes and status codes
// ----------------------------------------------------------------------------

package katun_pkg;

  // Beat fields
  localparam int OPERAND_LSB = 0;
  localparam int OPERAND_MSB = 63;
  localparam int TAG_LSB     = 64;
  localparam int TAG_MSB     = 95;
  localparam int CONTEXT_LSB = 96;
  localparam int CONTEXT_MSB = 111;
  localparam int COUNTER_LSB = 112;
  localparam int COUNTER_MSB = 122;
  localparam int OPCODE_LSB  = 123;
  localparam int OPCODE_MSB  = 125;
  localparam int KIND_BIT    = 126;
  localparam int STATUS_LSB  = 126;
  localparam int STATUS_MSB  = 127;

  // Opcodes
  localparam logic [2:0] OP_ADD  = 3'd0;
  localparam logic [2:0] OP_SMAX = 3'd1;
  localparam logic [2:0] OP_UMAX = 3'd2;
  localparam logic [2:0] OP_AND  = 3'd3;
  localparam logic [2:0] OP_OR   = 3'd4;
  localparam logic [2:0] OP_XOR  = 3'd5;

  // Response status
  localparam logic [1:0] STATUS_DONE            = 2'd0;
  localparam logic [1:0] STATUS_REFUSED         = 2'd1;
  localparam logic [1:0] STATUS_CONFIG_APPLIED  = 2'd2;
  localparam logic [1:0] STATUS_CONFIG_REJECTED = 2'd3;

  // Configuration registers
  localparam logic [2:0]  SELECT_HASH_SEED     = 3'd0;
  localparam logic [2:0]  SELECT_OPCODE_ENABLE = 3'd1;
  localparam logic [2:0]  SELECT_BANK_MAP      = 3'd2;
  localparam logic [15:0] HASH_SEED_RESET      = 16'h0000;
  localparam logic [5:0]  OPCODE_ENABLE_RESET  = 6'h3F;
  localparam logic [23:0] BANK_MAP_RESET       = 24'hFAC688;

  // Sizes
  localparam int COUNTERS      = 2048;
  localparam int BANKS         = 8;
  localparam int BANK_ROWS     = 256;
  localparam int LOG_RECORDS   = 128;
  localparam int TABLE_SETS    = 8;
  localparam int RETIRE_DEPTH  = 12;
  localparam int AGE_LIMIT     = 32;
  localparam int SWEEP_CYCLES  = 1024;

  // Value that leaves an operand unchanged under each opcode
  function automatic logic [63:0] identity(input logic [2:0] opcode);
    case (opcode)
      OP_SMAX: identity = 64'h8000_0000_0000_0000;
      OP_AND:  identity = 64'hFFFF_FFFF_FFFF_FFFF;
      default: identity = 64'h0;
    endcase
  endfunction

endpackage
