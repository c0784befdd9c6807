// ----------------------------------------------------------------------------
// counter_store.sv  Retire queue, bank pipeline and counter sweep
// ----------------------------------------------------------------------------

module counter_store
  import katun_pkg::*;
#(
  parameter int EMIT_DEPTH   = 8,
  parameter int PASS_LIMIT   = 4,
  parameter int RETIRE_FLOOR = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,

  input  logic                        push,
  input  logic [10:0]                 push_counter,
  input  logic [2:0]                  push_opcode,
  input  logic [63:0]                 push_slot,
  input  logic [6:0]                  push_head,
  input  logic [6:0]                  push_tail,
  input  logic                        push_done,
  output logic [3:0]                  retire_count,
  input  logic [23:0]                 bank_map,

  input  logic [$clog2(EMIT_DEPTH):0] emit_count,
  output logic [4:0]                  backlog,
  output logic                        emit_push,
  output logic [63:0]                 emit_base,
  output logic [6:0]                  emit_head,
  output logic [6:0]                  emit_tail,
  output logic [2:0]                  emit_opcode,
  output logic                        emit_done,

  output logic                        idle,
  output logic                        sweeping,

  input  logic                        mbist_active,
  input  logic [7:0]                  mbist_bank_enable,
  input  logic                        mbist_bank_write,
  input  logic [7:0]                  mbist_bank_address,
  input  logic [63:0]                 mbist_bank_write_data,
  output logic [511:0]                mbist_bank_read_data
);

  localparam int COUNT_BITS = $clog2(EMIT_DEPTH) + 1;

  // --------------------------------------------------------------------------
  // Retire queue
  // --------------------------------------------------------------------------

  // The scheduler sees RETIRE_SLOTS entries. The remaining places form an
  // in-order spill queue behind them, which only fills while every slot is
  // taken, so every spilled entry is younger than every slotted one. A free
  // slot takes the spill head before a new push.
  localparam int RETIRE_SLOTS = 8;
  localparam int SPILL_DEPTH  = RETIRE_DEPTH - RETIRE_SLOTS;
  localparam int SPILL_BITS   = $clog2(SPILL_DEPTH + 1);

  // Entries stay in their slot until they issue. Age order between slots is
  // kept in one flop per pair, so the scheduler can take any ready entry.
  logic [RETIRE_SLOTS-1:0]       slot_valid;
  logic [RETIRE_SLOTS-1:0]       slot_done;
  logic [RETIRE_SLOTS-1:0][2:0]  slot_bank;
  logic [RETIRE_SLOTS-1:0][7:0]  slot_row;
  logic [RETIRE_SLOTS-1:0][2:0]  slot_opcode;
  logic [RETIRE_SLOTS-1:0][63:0] slot_total;
  logic [RETIRE_SLOTS-1:0][6:0]  slot_head;
  logic [RETIRE_SLOTS-1:0][6:0]  slot_tail;

  // Slot i is older than slot j when bit i * RETIRE_SLOTS + j is set
  logic [RETIRE_SLOTS*RETIRE_SLOTS-1:0] older;

  logic [RETIRE_SLOTS-1:0] free_first;
  logic [RETIRE_SLOTS-1:0] push_here;
  logic [RETIRE_SLOTS-1:0] issue_here;
  logic [2:0]              push_bank;
  logic                    issue;

  // Spill queue
  logic [SPILL_DEPTH-1:0]       spill_done;
  logic [SPILL_DEPTH-1:0][2:0]  spill_bank;
  logic [SPILL_DEPTH-1:0][7:0]  spill_row;
  logic [SPILL_DEPTH-1:0][2:0]  spill_opcode;
  logic [SPILL_DEPTH-1:0][63:0] spill_total;
  logic [SPILL_DEPTH-1:0][6:0]  spill_head;
  logic [SPILL_DEPTH-1:0][6:0]  spill_tail;
  logic [SPILL_BITS-1:0]        spill_count;
  logic [SPILL_BITS-1:0]        spill_read;
  logic [SPILL_BITS-1:0]        spill_write;
  logic                         slot_free;
  logic                         refill;
  logic                         spill;
  logic                         fill;

  assign push_bank = bank_map[3*push_counter[2:0] +: 3];
  assign slot_free = !(&slot_valid);
  assign refill    = spill_count != '0 && slot_free;
  assign spill     = push && (spill_count != '0 || !slot_free);
  assign fill      = refill || (push && !spill);

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_count <= '0;
      spill_read  <= '0;
      spill_write <= '0;
    end else begin
      spill_count <= spill_count + SPILL_BITS'(spill) - SPILL_BITS'(refill);
      if (refill) begin
        spill_read <= spill_read == SPILL_BITS'(SPILL_DEPTH - 1) ? '0 : spill_read + 1'b1;
      end
      if (spill) begin
        spill_write <= spill_write == SPILL_BITS'(SPILL_DEPTH - 1) ? '0 : spill_write + 1'b1;
      end
    end
  end

  for (genvar k = 0; k < SPILL_DEPTH; k++) begin : gen_spill
    logic        spill_clk;
    logic        done_q;
    logic [2:0]  bank_q;
    logic [7:0]  row_q;
    logic [2:0]  opcode_q;
    logic [63:0] total_q;
    logic [6:0]  head_q;
    logic [6:0]  tail_q;

    clock_gate u_spill_gate (
      .clk         (clk),
      .enable      (spill && spill_write == SPILL_BITS'(k)),
      .test_enable (test_enable),
      .gated_clk   (spill_clk)
    );

    always_ff @(posedge spill_clk) begin
      done_q   <= push_done;
      bank_q   <= push_bank;
      row_q    <= push_counter[10:3];
      opcode_q <= push_opcode;
      total_q  <= push_slot;
      head_q   <= push_head;
      tail_q   <= push_tail;
    end

    assign spill_done[k]   = done_q;
    assign spill_bank[k]   = bank_q;
    assign spill_row[k]    = row_q;
    assign spill_opcode[k] = opcode_q;
    assign spill_total[k]  = total_q;
    assign spill_head[k]   = head_q;
    assign spill_tail[k]   = tail_q;
  end

  // Slot write data
  logic        fill_done;
  logic [2:0]  fill_bank;
  logic [7:0]  fill_row;
  logic [2:0]  fill_opcode;
  logic [63:0] fill_total;
  logic [6:0]  fill_head;
  logic [6:0]  fill_tail;

  always_comb begin
    fill_done   = push_done;
    fill_bank   = push_bank;
    fill_row    = push_counter[10:3];
    fill_opcode = push_opcode;
    fill_total  = push_slot;
    fill_head   = push_head;
    fill_tail   = push_tail;
    if (refill) begin
      fill_done   = spill_done[spill_read];
      fill_bank   = spill_bank[spill_read];
      fill_row    = spill_row[spill_read];
      fill_opcode = spill_opcode[spill_read];
      fill_total  = spill_total[spill_read];
      fill_head   = spill_head[spill_read];
      fill_tail   = spill_tail[spill_read];
    end
  end

  assign free_first = ~slot_valid & (slot_valid + RETIRE_SLOTS'(1));
  assign push_here  = fill ? free_first : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_count <= '0;
    end else begin
      retire_count <= retire_count + {3'd0, push} - {3'd0, issue};
    end
  end

  for (genvar i = 0; i < RETIRE_SLOTS; i++) begin : gen_slot
    logic        valid_q;
    logic        done_q;
    logic [2:0]  bank_q;
    logic [7:0]  row_q;
    logic [2:0]  opcode_q;
    logic [63:0] total_q;
    logic [6:0]  head_q;
    logic [6:0]  tail_q;
    logic        slot_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else if (push_here[i]) begin
        valid_q <= 1'b1;
      end else if (issue_here[i]) begin
        valid_q <= 1'b0;
      end
    end

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push_here[i]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      done_q   <= fill_done;
      bank_q   <= fill_bank;
      row_q    <= fill_row;
      opcode_q <= fill_opcode;
      total_q  <= fill_total;
      head_q   <= fill_head;
      tail_q   <= fill_tail;
    end

    assign slot_valid[i]  = valid_q;
    assign slot_done[i]   = done_q;
    assign slot_bank[i]   = bank_q;
    assign slot_row[i]    = row_q;
    assign slot_opcode[i] = opcode_q;
    assign slot_total[i]  = total_q;
    assign slot_head[i]   = head_q;
    assign slot_tail[i]   = tail_q;

    // A filled slot becomes the youngest
    assign older[i*RETIRE_SLOTS + i] = 1'b0;
    for (genvar j = i + 1; j < RETIRE_SLOTS; j++) begin : gen_pair
      logic i_older;

      always_ff @(posedge clk) begin
        if (push_here[i]) begin
          i_older <= 1'b0;
        end else if (push_here[j]) begin
          i_older <= 1'b1;
        end
      end

      assign older[i*RETIRE_SLOTS + j] = i_older;
      assign older[j*RETIRE_SLOTS + i] = !i_older;
    end
  end

  // --------------------------------------------------------------------------
  // Bank pipeline stages
  // --------------------------------------------------------------------------

  // Stage n holds the entry issued n cycles ago. Stage 1 reads the bank,
  // stage 2 brings the word back, stage 3 combines and sends the base to the
  // emit queue, stage 4 sends the total to the bank-side write register.
  logic        p1_valid;
  logic        p1_done;
  logic [2:0]  p1_bank;
  logic [7:0]  p1_row;
  logic [2:0]  p1_opcode;
  logic [63:0] p1_total;
  logic [6:0]  p1_head;
  logic [6:0]  p1_tail;
  logic [2:0]  p1_forward;

  logic        p2_valid;
  logic        p2_done;
  logic        p2_cancelled;
  logic [2:0]  p2_bank;
  logic [7:0]  p2_row;
  logic [2:0]  p2_opcode;
  logic [63:0] p2_total;
  logic [6:0]  p2_head;
  logic [6:0]  p2_tail;
  logic [2:0]  p2_forward;

  logic        p3_valid;
  logic        p3_done;
  logic        p3_cancelled;
  logic [2:0]  p3_bank;
  logic [7:0]  p3_row;
  logic [2:0]  p3_opcode;
  logic [63:0] p3_total;
  logic [6:0]  p3_head;
  logic [6:0]  p3_tail;
  logic [2:0]  p3_forward;

  logic        p4_valid;
  logic        p4_done;
  logic        p4_cancelled;
  logic [2:0]  p4_bank;
  logic [7:0]  p4_row;
  logic        p4_write;
  logic        p5_done;

  assign p4_write = p4_valid && p4_done && !p4_cancelled;

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------

  logic [RETIRE_SLOTS-1:0] match1;
  logic [RETIRE_SLOTS-1:0] match2;
  logic [RETIRE_SLOTS-1:0] match3;
  logic [RETIRE_SLOTS-1:0] match4;
  logic [RETIRE_SLOTS-1:0] needs_read;
  logic [RETIRE_SLOTS-1:0] bank_busy;
  logic [RETIRE_SLOTS-1:0] held_back;
  logic [RETIRE_SLOTS-1:0] ready;
  logic [RETIRE_SLOTS-1:0] oldest;
  logic [RETIRE_SLOTS-1:0] pick;
  logic                    emit_credit;
  logic                    hold_back;
  logic [2:0]              oldest_bank;
  logic                    oldest_done;
  logic [2:0]              pass_count;
  logic                    starving;

  // An update of the same counter issued one to four cycles ago holds the
  // newest value, so the entry forwards from it and reads nothing
  always_comb begin
    for (int i = 0; i < RETIRE_SLOTS; i++) begin
      match1[i]     = p1_valid && p1_done && p1_bank == slot_bank[i] && p1_row == slot_row[i];
      match2[i]     = p2_valid && p2_done && p2_bank == slot_bank[i] && p2_row == slot_row[i];
      match3[i]     = p3_valid && p3_done && p3_bank == slot_bank[i] && p3_row == slot_row[i];
      match4[i]     = p4_valid && p4_done && p4_bank == slot_bank[i] && p4_row == slot_row[i];
      needs_read[i] = slot_done[i] && !(match1[i] || match2[i] || match3[i] || match4[i]);
      bank_busy[i]  = p4_write && p4_bank == slot_bank[i];
    end
  end

  always_comb begin
    for (int i = 0; i < RETIRE_SLOTS; i++) begin
      oldest[i] = slot_valid[i];
      for (int j = 0; j < RETIRE_SLOTS; j++) begin
        if (j != i) begin
          oldest[i] = oldest[i] && !(slot_valid[j] && older[j*RETIRE_SLOTS + i]);
        end
      end
    end
  end

  always_comb begin
    oldest_bank = '0;
    oldest_done = 1'b0;
    for (int i = 0; i < RETIRE_SLOTS; i++) begin
      oldest_bank = oldest_bank | ({3{oldest[i]}} & slot_bank[i]);
      oldest_done = oldest_done | (oldest[i] && slot_done[i]);
    end
  end

  // Once the oldest entry has been passed over PASS_LIMIT times, nothing
  // else goes to its bank until it has issued
  assign starving = pass_count == 3'(PASS_LIMIT);

  always_comb begin
    for (int i = 0; i < RETIRE_SLOTS; i++) begin
      held_back[i] = starving && oldest_done && !oldest[i] && slot_done[i] && slot_bank[i] == oldest_bank;
      ready[i]     = slot_valid[i] && !(needs_read[i] && bank_busy[i]) && !held_back[i];
    end
  end

  always_comb begin
    for (int i = 0; i < RETIRE_SLOTS; i++) begin
      pick[i] = ready[i];
      for (int j = 0; j < RETIRE_SLOTS; j++) begin
        if (j != i) begin
          pick[i] = pick[i] && !(ready[j] && older[j*RETIRE_SLOTS + i]);
        end
      end
    end
  end

  // The base of every entry in stages 1 to 3 still needs an emit slot
  assign emit_credit = ({1'b0, emit_count} + (COUNT_BITS+1)'(p1_valid) + (COUNT_BITS+1)'(p2_valid)
                        + (COUNT_BITS+1)'(p3_valid)) < (COUNT_BITS+1)'(EMIT_DEPTH);
  // While closes keep arriving, issue waits for RETIRE_FLOOR candidates.
  // A stream of one close a cycle never lets the queue drain, so every
  // cycle lost to a bank conflict would otherwise stay lost, and a fuller
  // queue rarely has all its entries in the one bank being written.
  assign hold_back   = push && retire_count < 4'(RETIRE_FLOOR);
  assign issue       = emit_credit && |ready && !hold_back;
  assign issue_here  = issue ? pick : '0;

  // Closed entries that the response builder has not finished
  assign backlog = 5'(retire_count) + 5'(p1_valid) + 5'(p2_valid) + 5'(p3_valid) + 5'(emit_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_count <= '0;
    end else if (issue && |(pick & oldest)) begin
      pass_count <= '0;
    end else if (issue && !starving) begin
      pass_count <= pass_count + 3'd1;
    end
  end

  // Selected entry
  logic        pick_done;
  logic [2:0]  pick_bank;
  logic [7:0]  pick_row;
  logic [2:0]  pick_opcode;
  logic [63:0] pick_total;
  logic [6:0]  pick_head;
  logic [6:0]  pick_tail;
  logic        pick_match1;
  logic        pick_match2;
  logic        pick_match3;
  logic        pick_match4;
  logic        pick_read;
  logic [2:0]  pick_forward;

  always_comb begin
    pick_done   = 1'b0;
    pick_bank   = '0;
    pick_row    = '0;
    pick_opcode = '0;
    pick_total  = '0;
    pick_head   = '0;
    pick_tail   = '0;
    pick_match1 = 1'b0;
    pick_match2 = 1'b0;
    pick_match3 = 1'b0;
    pick_match4 = 1'b0;
    pick_read   = 1'b0;
    for (int i = 0; i < RETIRE_SLOTS; i++) begin
      pick_done   = pick_done | (pick[i] && slot_done[i]);
      pick_bank   = pick_bank | ({3{pick[i]}} & slot_bank[i]);
      pick_row    = pick_row | ({8{pick[i]}} & slot_row[i]);
      pick_opcode = pick_opcode | ({3{pick[i]}} & slot_opcode[i]);
      pick_total  = pick_total | ({64{pick[i]}} & slot_total[i]);
      pick_head   = pick_head | ({7{pick[i]}} & slot_head[i]);
      pick_tail   = pick_tail | ({7{pick[i]}} & slot_tail[i]);
      pick_match1 = pick_match1 | (pick[i] && match1[i]);
      pick_match2 = pick_match2 | (pick[i] && match2[i]);
      pick_match3 = pick_match3 | (pick[i] && match3[i]);
      pick_match4 = pick_match4 | (pick[i] && match4[i]);
      pick_read   = pick_read | (pick[i] && needs_read[i]);
    end
  end

  // Forward distance, newest first (0 reads the bank)
  always_comb begin
    if (pick_match1) begin
      pick_forward = 3'd1;
    end else if (pick_match2) begin
      pick_forward = 3'd2;
    end else if (pick_match3) begin
      pick_forward = 3'd3;
    end else if (pick_match4) begin
      pick_forward = 3'd4;
    end else begin
      pick_forward = 3'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  // The update that an issue forwards from is superseded, so its write-back
  // is cancelled and its bank slot is free for a read. Four issues back the
  // write is already on its way and lands harmlessly before the newer one.
  logic cancel1;
  logic cancel2;
  logic cancel3;
  logic p1_clk;
  logic p2_clk;
  logic p3_clk;

  assign cancel1 = issue && pick_done && pick_forward == 3'd1;
  assign cancel2 = issue && pick_done && pick_forward == 3'd2;
  assign cancel3 = issue && pick_done && pick_forward == 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid     <= 1'b0;
      p2_valid     <= 1'b0;
      p3_valid     <= 1'b0;
      p4_valid     <= 1'b0;
      p2_cancelled <= 1'b0;
      p3_cancelled <= 1'b0;
      p4_cancelled <= 1'b0;
    end else begin
      p1_valid     <= issue;
      p2_valid     <= p1_valid;
      p3_valid     <= p2_valid;
      p4_valid     <= p3_valid;
      p2_cancelled <= cancel1;
      p3_cancelled <= p2_cancelled || cancel2;
      p4_cancelled <= p3_cancelled || cancel3;
    end
  end

  clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_done    <= pick_done;
    p1_bank    <= pick_bank;
    p1_row     <= pick_row;
    p1_opcode  <= pick_opcode;
    p1_total   <= pick_total;
    p1_head    <= pick_head;
    p1_tail    <= pick_tail;
    p1_forward <= pick_forward;
  end

  clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (p1_valid),
    .test_enable (test_enable),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_done    <= p1_done;
    p2_bank    <= p1_bank;
    p2_row     <= p1_row;
    p2_opcode  <= p1_opcode;
    p2_total   <= p1_total;
    p2_head    <= p1_head;
    p2_tail    <= p1_tail;
    p2_forward <= p1_forward;
  end

  clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (p2_valid),
    .test_enable (test_enable),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_done    <= p2_done;
    p3_bank    <= p2_bank;
    p3_row     <= p2_row;
    p3_opcode  <= p2_opcode;
    p3_total   <= p2_total;
    p3_head    <= p2_head;
    p3_tail    <= p2_tail;
    p3_forward <= p2_forward;
  end

  always_ff @(posedge clk) begin
    if (p3_valid) begin
      p4_done <= p3_done;
      p4_bank <= p3_bank;
      p4_row  <= p3_row;
    end
  end

  // --------------------------------------------------------------------------
  // Read return and combine
  // --------------------------------------------------------------------------

  logic [7:0][63:0] bank_read_data;
  logic [63:0]      bank_word;
  logic [63:0]      returned;
  logic [63:0]      result;
  logic [63:0]      result_delayed;
  logic [63:0]      result_delayed2;
  logic [63:0]      base;
  logic [63:0]      total;
  logic             return_clk;
  logic             result_clk;
  logic             delayed_clk;
  logic             delayed2_clk;

  assign bank_word = bank_read_data[p2_bank];

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (p2_valid && p2_done),
    .test_enable (test_enable),
    .gated_clk   (return_clk)
  );

  // Forwards from two to four issues back are resolved here, a cycle ahead
  // of the combine
  always_ff @(posedge return_clk) begin
    case (p2_forward)
      3'd2:    returned <= result;
      3'd3:    returned <= result_delayed;
      3'd4:    returned <= result_delayed2;
      default: returned <= bank_word;
    endcase
  end

  // The combine loop holds one multiplexer and the ALU, like the merge loop
  assign base = (p3_forward == 3'd1) ? result : returned;

  atomic_alu u_alu (
    .opcode (p3_opcode),
    .a      (base),
    .b      (p3_total),
    .result (total)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (p3_valid && p3_done),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= total;
  end

  clock_gate u_delayed_gate (
    .clk         (clk),
    .enable      (p4_valid && p4_done),
    .test_enable (test_enable),
    .gated_clk   (delayed_clk)
  );

  always_ff @(posedge delayed_clk) begin
    result_delayed <= result;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p5_done <= 1'b0;
    end else begin
      p5_done <= p4_valid && p4_done;
    end
  end

  clock_gate u_delayed2_gate (
    .clk         (clk),
    .enable      (p5_done),
    .test_enable (test_enable),
    .gated_clk   (delayed2_clk)
  );

  always_ff @(posedge delayed2_clk) begin
    result_delayed2 <= result_delayed;
  end

  assign emit_push   = p3_valid;
  assign emit_base   = base;
  assign emit_head   = p3_head;
  assign emit_tail   = p3_tail;
  assign emit_opcode = p3_opcode;
  assign emit_done   = p3_done;

  // --------------------------------------------------------------------------
  // Counter sweep
  // --------------------------------------------------------------------------

  // Two banks a cycle, one row of each
  localparam int SWEEP_BITS = $clog2(SWEEP_CYCLES);
  localparam int ROW_BITS   = $clog2(BANK_ROWS);

  logic [SWEEP_BITS-1:0]          sweep_count;
  logic [SWEEP_BITS-ROW_BITS-1:0] sweep_pair;
  logic [ROW_BITS-1:0]            sweep_row;

  assign sweep_pair = sweep_count[SWEEP_BITS-1:ROW_BITS];
  assign sweep_row  = sweep_count[ROW_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping    <= 1'b1;
      sweep_count <= '0;
    end else if (sweeping) begin
      sweep_count <= sweep_count + SWEEP_BITS'(1);
      if (&sweep_count) begin
        sweeping <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank-side registers and banks
  // --------------------------------------------------------------------------

  // Bank b sits at position b along the strip, with its address, control
  // and write-data registers at its pins. Write data crosses the strip in a
  // cycle of its own, and read data returns to one register at the centre.
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic        read_here;
    logic        write_here;
    logic        test_here;
    logic        next_enable;
    logic        next_write;
    logic [7:0]  next_address;
    logic [63:0] next_data;
    logic        enable_q;
    logic        write_q;
    logic [7:0]  address_q;
    logic [63:0] data_q;
    logic        data_clk;
    logic [63:0] read_data;

    assign read_here  = issue && pick_read && pick_bank == 3'(b);
    assign write_here = p4_write && p4_bank == 3'(b);
    assign test_here  = mbist_bank_enable[b];

    always_comb begin
      if (mbist_active) begin
        next_enable  = test_here;
        next_write   = mbist_bank_write;
        next_address = mbist_bank_address;
        next_data    = mbist_bank_write_data;
      end else if (sweeping) begin
        next_enable  = sweep_pair == (SWEEP_BITS-ROW_BITS)'(b / 2);
        next_write   = 1'b1;
        next_address = sweep_row;
        next_data    = '0;
      end else begin
        next_enable  = read_here || write_here;
        next_write   = write_here;
        next_address = write_here ? p4_row : pick_row;
        next_data    = result;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        enable_q <= 1'b0;
        write_q  <= 1'b0;
      end else begin
        enable_q <= next_enable;
        write_q  <= next_write;
      end
    end

    always_ff @(posedge clk) begin
      if (next_enable) begin
        address_q <= next_address;
      end
    end

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (next_enable && next_write),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= next_data;
    end

    sram_bank u_bank (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (enable_q),
      .write       (write_q),
      .address     (address_q),
      .write_data  (data_q),
      .read_data   (read_data)
    );

    assign bank_read_data[b]                = read_data;
    assign mbist_bank_read_data[64*b +: 64] = read_data;

    always_ff @(posedge clk) begin
      if (!rst && !mbist_active && !sweeping) begin
        assert (!(read_here && write_here))
          else $error("bank %0d read and written in one cycle", b);
      end
    end
  end

  assign idle = retire_count == '0 && !p1_valid && !p2_valid && !p3_valid && !p4_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && retire_count == 4'(RETIRE_DEPTH)))
        else $error("retire queue overflow");
      assert (!(spill && spill_count == SPILL_BITS'(SPILL_DEPTH)))
        else $error("retire spill queue overflow");
      assert (!(emit_push && emit_count == (COUNT_BITS)'(EMIT_DEPTH)))
        else $error("base without an emit slot");
      assert (!(issue && pick_read && |(pick & bank_busy)))
        else $error("read issued into a write-back");
      assert ((pick & (pick - 1'b1)) == '0)
        else $error("two retire entries picked");
      assert (!(p3_valid && p3_done && p3_forward == 3'd1 && !(p4_valid && p4_done)))
        else $error("forward from an empty stage");
    end
  end

endmodule
