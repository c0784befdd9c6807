// ----------------------------------------------------------------------------
// front_end.sv  Beat decode, set hash and configuration registers
// ----------------------------------------------------------------------------

module front_end
  import katun_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,

  input  logic         drained,
  output logic         barrier,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [2:0]   out_set,
  output logic         out_table,
  output logic [63:0]  out_operand,
  output logic [63:0]  out_info,

  output logic [23:0]  bank_map
);

  // --------------------------------------------------------------------------
  // S1 register
  // --------------------------------------------------------------------------

  logic         valid;
  logic [126:0] beat;
  logic         load;
  logic         advance;
  logic         beat_clk;

  assign load = in_valid && in_ready;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else if (load) begin
      valid <= 1'b1;
    end else if (advance) begin
      valid <= 1'b0;
    end
  end

  // Bit 127 of a beat is reserved and ignored
  always_ff @(posedge beat_clk) begin
    beat <= in_data[126:0];
  end

  // --------------------------------------------------------------------------
  // Fields
  // --------------------------------------------------------------------------

  logic        is_packet;
  logic [2:0]  opcode;
  logic [10:0] counter;
  logic [15:0] context_id;
  logic [31:0] tag;
  logic [63:0] operand;

  assign is_packet  = beat[KIND_BIT];
  assign opcode     = beat[OPCODE_MSB:OPCODE_LSB];
  assign counter    = beat[COUNTER_MSB:COUNTER_LSB];
  assign context_id = beat[CONTEXT_MSB:CONTEXT_LSB];
  assign tag        = beat[TAG_MSB:TAG_LSB];
  assign operand    = beat[OPERAND_MSB:OPERAND_LSB];

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [15:0] hash_seed;
  logic [5:0]  opcode_enable;
  logic        map_valid;
  logic        packet_accepted;
  logic        apply;
  logic        config_clk;

  // A map is a permutation when its eight fields decode to eight banks
  always_comb begin
    logic [7:0] banks_named;
    banks_named = '0;
    for (int i = 0; i < BANKS; i++) begin
      banks_named[operand[3*i +: 3]] = 1'b1;
    end
    map_valid = &banks_named;
  end

  always_comb begin
    case (opcode)
      SELECT_HASH_SEED:     packet_accepted = 1'b1;
      SELECT_OPCODE_ENABLE: packet_accepted = 1'b1;
      SELECT_BANK_MAP:      packet_accepted = map_valid;
      default:              packet_accepted = 1'b0;
    endcase
  end

  assign apply = advance && is_packet && packet_accepted;

  // Reset goes through the gate, so the enable includes it
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (apply || rst),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      hash_seed     <= HASH_SEED_RESET;
      opcode_enable <= OPCODE_ENABLE_RESET;
      bank_map      <= BANK_MAP_RESET;
    end else begin
      if (opcode == SELECT_HASH_SEED) begin
        hash_seed <= operand[15:0];
      end
      if (opcode == SELECT_OPCODE_ENABLE) begin
        opcode_enable <= operand[5:0];
      end
      if (opcode == SELECT_BANK_MAP) begin
        bank_map <= operand[23:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decode and set hash
  // --------------------------------------------------------------------------

  logic [7:0]  enabled;
  logic        refused;
  logic [26:0] hash_word;
  logic [1:0]  status;

  assign enabled = {2'b00, opcode_enable};
  assign refused = !enabled[opcode];

  assign hash_word = {context_id ^ hash_seed, counter};

  always_comb begin
    out_set = '0;
    for (int i = 0; i < 9; i++) begin
      out_set = out_set ^ hash_word[3*i +: 3];
    end
  end

  always_comb begin
    if (is_packet) begin
      status = packet_accepted ? STATUS_CONFIG_APPLIED : STATUS_CONFIG_REJECTED;
    end else begin
      status = refused ? STATUS_REFUSED : STATUS_DONE;
    end
  end

  // --------------------------------------------------------------------------
  // Barrier and hand-off to S2
  // --------------------------------------------------------------------------

  // A packet holds S1 until everything ahead of it has reached the emit queue
  assign barrier   = valid && is_packet;
  assign out_valid = valid && (!is_packet || drained);
  assign advance   = out_valid && out_ready;
  assign in_ready  = !valid || advance;

  assign out_table   = !is_packet && !refused;
  assign out_operand = operand;
  assign out_info    = {status, opcode, counter, context_id, tag};

endmodule
