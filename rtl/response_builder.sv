// ----------------------------------------------------------------------------
// response_builder.sv  Emit queue and record walk
// ----------------------------------------------------------------------------

module response_builder
  import katun_pkg::*;
#(
  parameter int EMIT_DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_enable,

  input  logic                      push,
  input  logic [63:0]               push_base,
  input  logic [6:0]                push_head,
  input  logic [6:0]                push_tail,
  input  logic [2:0]                push_opcode,
  input  logic                      push_done,
  output logic [$clog2(EMIT_DEPTH):0] emit_count,

  output logic                      log_read,
  output logic [6:0]                log_record,
  input  logic [63:0]               log_prefix,
  input  logic [63:0]               log_info,
  input  logic [6:0]                log_next,

  output logic                      out_valid,
  output logic [127:0]              out_data,
  input  logic                      out_ready,
  output logic                      idle
);

  localparam int POINTER_BITS = $clog2(EMIT_DEPTH);

  // --------------------------------------------------------------------------
  // Emit queue
  // --------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic                    pop;

  logic [EMIT_DEPTH-1:0][63:0] queue_base;
  logic [EMIT_DEPTH-1:0][6:0]  queue_head;
  logic [EMIT_DEPTH-1:0][6:0]  queue_tail;
  logic [EMIT_DEPTH-1:0][2:0]  queue_opcode;
  logic [EMIT_DEPTH-1:0]       queue_done;

  for (genvar i = 0; i < EMIT_DEPTH; i++) begin : gen_entry
    logic entry_clk;
    logic [63:0] base;
    logic [6:0]  head;
    logic [6:0]  tail;
    logic [2:0]  opcode;
    logic        done;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      base   <= push_base;
      head   <= push_head;
      tail   <= push_tail;
      opcode <= push_opcode;
      done   <= push_done;
    end

    assign queue_base[i]   = base;
    assign queue_head[i]   = head;
    assign queue_tail[i]   = tail;
    assign queue_opcode[i] = opcode;
    assign queue_done[i]   = done;
  end

  assign second_pointer = read_pointer + POINTER_BITS'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      emit_count    <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= second_pointer;
      end
      emit_count <= emit_count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Record walk
  // --------------------------------------------------------------------------

  // log_record is the walk pointer and drives the read port directly. An
  // entry is popped when its tail is read, and the next entry's head is read
  // on the following cycle when it is already queued.
  logic walking;
  logic last_record;
  logic stage_full;
  logic response_full;
  logic response_load;
  logic stage_free;

  assign last_record   = log_record == queue_tail[read_pointer];
  assign response_load = stage_full && (!response_full || out_ready);
  assign stage_free    = !stage_full || response_load;
  assign log_read      = walking && stage_free;
  assign pop           = log_read && last_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
    end else if (log_read) begin
      walking <= !last_record || emit_count > (POINTER_BITS+1)'(1);
    end else if (!walking) begin
      walking <= emit_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (log_read) begin
      log_record <= last_record ? queue_head[second_pointer] : log_next;
    end else if (!walking) begin
      log_record <= queue_head[read_pointer];
    end
  end

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  // The macro holds its read data until the next read, so the stage keeps
  // only the entry's base and opcode beside it
  logic        stage_clk;
  logic [63:0] stage_base;
  logic [2:0]  stage_opcode;
  logic        stage_done;
  logic [63:0] value;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_full <= 1'b0;
    end else if (log_read) begin
      stage_full <= 1'b1;
    end else if (response_load) begin
      stage_full <= 1'b0;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (log_read),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_base   <= queue_base[read_pointer];
    stage_opcode <= queue_opcode[read_pointer];
    stage_done   <= queue_done[read_pointer];
  end

  atomic_alu u_alu (
    .opcode (stage_opcode),
    .a      (stage_base),
    .b      (log_prefix),
    .result (value)
  );

  // --------------------------------------------------------------------------
  // Response register
  // --------------------------------------------------------------------------

  logic response_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_full <= 1'b0;
    end else if (response_load) begin
      response_full <= 1'b1;
    end else if (out_ready) begin
      response_full <= 1'b0;
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    out_data <= {log_info, stage_done ? value : 64'd0};
  end

  assign out_valid = response_full;

  // Nothing read from the log is still waiting to leave
  assign idle = !stage_full && !response_full;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && emit_count == (POINTER_BITS+1)'(EMIT_DEPTH)))
        else $error("emit queue overflow");
      assert (!(walking && emit_count == '0))
        else $error("walk without a queued entry");
    end
  end

endmodule
