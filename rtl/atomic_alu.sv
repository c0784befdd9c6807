// ----------------------------------------------------------------------------
// atomic_alu.sv  Shared operand combine for all six opcodes
// ----------------------------------------------------------------------------

module atomic_alu
  import katun_pkg::*;
(
  input  logic [2:0]  opcode,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] result
);

  logic [63:0] sum;
  logic [63:0] a_key;
  logic [63:0] b_key;
  logic        b_above;
  logic        signed_compare;

  assign sum = a + b;

  // Signed order is the unsigned order with the sign bits exchanged, so one
  // comparator serves both maxima.
  assign signed_compare = (opcode == OP_SMAX);
  assign a_key = {signed_compare ? b[63] : a[63], a[62:0]};
  assign b_key = {signed_compare ? a[63] : b[63], b[62:0]};
  assign b_above = (b_key > a_key);

  always_comb begin
    case (opcode)
      OP_ADD:  result = sum;
      OP_SMAX: result = b_above ? b : a;
      OP_UMAX: result = b_above ? b : a;
      OP_AND:  result = a & b;
      OP_OR:   result = a | b;
      OP_XOR:  result = a ^ b;
      default: result = a;
    endcase
  end

endmodule
