// ----------------------------------------------------------------------------
// inflight_table.sv  S2 lookup, allocation, closing and close port
// ----------------------------------------------------------------------------

module inflight_table
  import katun_pkg::*;
#(
  parameter int TABLE_WAYS = 5,
  parameter int WAY_BITS   = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [2:0]            in_set,
  input  logic                  in_table,
  input  logic [63:0]           in_operand,
  input  logic [63:0]           in_info,
  input  logic                  barrier,

  output logic                  out_valid,
  output logic                  out_table,
  output logic [WAY_BITS+2:0]   out_entry,
  output logic                  out_allocate,
  output logic                  out_bypass,
  output logic [63:0]           out_slot,
  output logic [6:0]            out_tail,
  output logic [63:0]           out_operand,
  output logic [63:0]           out_info,

  input  logic                  s3_table,
  input  logic [WAY_BITS+2:0]   s3_entry,
  input  logic                  s3_allocate,
  input  logic [63:0]           s3_result,
  input  logic [6:0]            s3_record,

  input  logic [3:0]            retire_count,
  input  logic [4:0]            backlog,
  output logic                  retire_push,
  output logic [10:0]           retire_counter,
  output logic [2:0]            retire_opcode,
  output logic [63:0]           retire_slot,
  output logic [6:0]            retire_head,
  output logic [6:0]            retire_tail,
  output logic                  retire_done,

  output logic                  idle
);

  localparam int ENTRIES = TABLE_SETS * TABLE_WAYS;

  // --------------------------------------------------------------------------
  // Entry storage
  // --------------------------------------------------------------------------

  // Entry e = set * TABLE_WAYS + way
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_expired;
  logic [ENTRIES-1:0]       entry_overdue;
  logic [ENTRIES-1:0]       entry_mature;
  logic [ENTRIES-1:0][2:0]  entry_ticks;
  logic [ENTRIES-1:0][15:0] entry_context;
  logic [ENTRIES-1:0][10:0] entry_counter;
  logic [ENTRIES-1:0][2:0]  entry_opcode;
  logic [ENTRIES-1:0][63:0] entry_slot;
  logic [ENTRIES-1:0][6:0]  entry_head;
  logic [ENTRIES-1:0][6:0]  entry_tail;

  // Way i of set s is older than way j of that set when bit
  // (s * TABLE_WAYS + i) * TABLE_WAYS + j is set
  logic [ENTRIES*TABLE_WAYS-1:0] older;

  // --------------------------------------------------------------------------
  // S2 register
  // --------------------------------------------------------------------------

  logic        s2_valid;
  logic [2:0]  set;
  logic        table_event;
  logic [63:0] operand;
  logic [63:0] info;
  logic        stall;
  logic        load;
  logic        s2_clk;

  assign in_ready = !s2_valid || !stall;
  assign load     = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (in_ready) begin
      s2_valid <= in_valid;
    end
  end

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    set         <= in_set;
    table_event <= in_table;
    operand     <= in_operand;
    info        <= in_info;
  end

  logic [15:0] context_id;
  logic [10:0] counter;
  logic [2:0]  opcode;

  assign context_id = info[47:32];
  assign counter    = info[58:48];
  assign opcode     = info[61:59];

  // --------------------------------------------------------------------------
  // Set lookup
  // --------------------------------------------------------------------------

  logic [TABLE_WAYS-1:0]       way_valid;
  logic [TABLE_WAYS-1:0]       way_expired;
  logic [TABLE_WAYS-1:0][15:0] way_context;
  logic [TABLE_WAYS-1:0][10:0] way_counter;
  logic [TABLE_WAYS-1:0][2:0]  way_opcode;
  logic [TABLE_WAYS-1:0][63:0] way_slot;
  logic [TABLE_WAYS-1:0][6:0]  way_tail;
  logic [TABLE_WAYS*TABLE_WAYS-1:0] way_older;

  always_comb begin
    way_valid   = '0;
    way_expired = '0;
    way_context = '0;
    way_counter = '0;
    way_opcode  = '0;
    way_slot    = '0;
    way_tail    = '0;
    way_older   = '0;
    for (int s = 0; s < TABLE_SETS; s++) begin
      for (int w = 0; w < TABLE_WAYS; w++) begin
        logic here;
        here           = set == 3'(s);
        way_valid[w]   = way_valid[w] | (here & entry_valid[s*TABLE_WAYS + w]);
        way_expired[w] = way_expired[w] | (here & entry_expired[s*TABLE_WAYS + w]);
        way_context[w] = way_context[w] | ({16{here}} & entry_context[s*TABLE_WAYS + w]);
        way_counter[w] = way_counter[w] | ({11{here}} & entry_counter[s*TABLE_WAYS + w]);
        way_opcode[w]  = way_opcode[w] | ({3{here}} & entry_opcode[s*TABLE_WAYS + w]);
        way_slot[w]    = way_slot[w] | ({64{here}} & entry_slot[s*TABLE_WAYS + w]);
        way_tail[w]    = way_tail[w] | ({7{here}} & entry_tail[s*TABLE_WAYS + w]);
        for (int u = 0; u < TABLE_WAYS; u++) begin
          way_older[w*TABLE_WAYS + u] = way_older[w*TABLE_WAYS + u] | (here & older[(s*TABLE_WAYS + w)*TABLE_WAYS + u]);
        end
      end
    end
  end

  logic [TABLE_WAYS-1:0] way_match;
  logic [TABLE_WAYS-1:0] way_hit;
  logic [TABLE_WAYS-1:0] way_reopen;
  logic [TABLE_WAYS-1:0] way_free_first;
  logic [TABLE_WAYS-1:0] way_victim;
  logic [TABLE_WAYS-1:0] way_allocate;
  logic [TABLE_WAYS-1:0] way_close;

  // A tag match that the entry cannot take (another opcode, or the entry is
  // closing) reopens the same way for the event
  always_comb begin
    for (int w = 0; w < TABLE_WAYS; w++) begin
      logic closing;
      logic same_opcode;
      closing       = way_expired[w] || barrier;
      same_opcode   = way_opcode[w] == opcode;
      way_match[w]  = way_valid[w] && way_context[w] == context_id && way_counter[w] == counter;
      way_hit[w]    = way_match[w] && same_opcode && !closing;
      way_reopen[w] = way_match[w] && !(same_opcode && !closing);
    end
  end

  always_comb begin
    logic found;
    found = 1'b0;
    for (int w = 0; w < TABLE_WAYS; w++) begin
      way_free_first[w] = !way_valid[w] && !found;
      found             = found || !way_valid[w];
    end
  end

  // The victim is older than every other way of the set
  always_comb begin
    for (int w = 0; w < TABLE_WAYS; w++) begin
      way_victim[w] = 1'b1;
      for (int u = 0; u < TABLE_WAYS; u++) begin
        if (u != w) begin
          way_victim[w] = way_victim[w] && way_older[w*TABLE_WAYS + u];
        end
      end
    end
  end

  logic hit;
  logic reopen;
  logic any_free;
  logic allocate;
  logic need_close;
  logic pseudo;

  assign hit        = |way_hit;
  assign reopen     = |way_reopen;
  assign any_free   = !(&way_valid);
  assign allocate   = s2_valid && table_event && !hit;
  assign need_close = s2_valid && table_event && (reopen || (!hit && !any_free));
  assign pseudo     = s2_valid && !table_event;

  assign way_close    = reopen ? way_reopen : way_victim;
  assign way_allocate = (reopen || !any_free) ? way_close : way_free_first;

  // --------------------------------------------------------------------------
  // Close port
  // --------------------------------------------------------------------------

  // One entry a cycle leaves through the close register. An overdue entry
  // goes first and stalls S2, so an entry that ages out while every cycle
  // brings a victim still closes within a bounded time. An expired entry
  // leaves the last retire place to S2, which otherwise stalls on every beat
  // while the places are taken, even on a beat that closes nothing.
  logic [ENTRIES-1:0] aged;
  logic [ENTRIES-1:0] aged_64;
  logic [ENTRIES-1:0] aged_96;
  logic [ENTRIES-1:0] aged_oldest;
  logic [ENTRIES-1:0] spare;
  logic [ENTRIES-1:0] overdue;
  logic [ENTRIES-1:0] aged_first;
  logic [ENTRIES-1:0] overdue_first;
  logic [ENTRIES-1:0] close_first;
  logic               close_credit;
  logic               aged_credit;
  logic               aged_ready;
  logic               overdue_any;
  logic               close_overdue;
  logic               close_any;
  logic               close_s2;
  logic               close_aged;
  logic               spare_ready;
  logic               close_spare;
  logic [2:0]            close_set;
  logic [TABLE_WAYS-1:0] close_ways;

  assign aged    = entry_valid & (entry_expired | {ENTRIES{barrier}});
  assign overdue = entry_valid & entry_overdue;

  // A free close cycle takes the entry that expired longest ago, to the
  // 32-cycle step, so entries in sets that few events reach do not lose every
  // free cycle to lower sets and run into the overdue stall. The barrier
  // keeps set order.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      aged_64[e] = aged[e] && !barrier && entry_ticks[e] == 3'd2;
      aged_96[e] = aged[e] && !barrier && entry_ticks[e] == 3'd3;
    end
  end

  // Allocation pressure. New tags count up by one, and hits, reopened tags
  // and cycles without a beat in S2 count down by eight, so the count passes
  // half scale only in a stream without gaps in which few tags come back.
  logic [6:0] pressure;
  logic       pressure_down;
  logic       crowded;

  assign pressure_down = !s2_valid || (out_valid && table_event && (hit || reopen));

  always_ff @(posedge clk) begin
    if (rst) begin
      pressure <= '0;
    end else if (pressure_down) begin
      pressure <= (pressure >= 7'd8) ? pressure - 7'd8 : '0;
    end else if (out_valid && table_event && pressure != '1) begin
      pressure <= pressure + 7'd1;
    end
  end

  assign crowded = pressure[6];
  assign spare   = entry_valid & {ENTRIES{crowded}};

  logic c_valid;

  // Feed close
  // The builder reads one record a cycle, and a cycle it waits is never
  // made up, while a record in an open entry waits for its entry to close.
  // So in a stream without gaps, while fewer than FEED_LEVEL closed entries
  // lie ahead of the builder, a free close cycle takes an entry at least
  // eight cycles old outside S2's set. S2's own set is left out, since its
  // event may hit the entry in the same cycle.
  localparam int FEED_LEVEL = 12;

  logic [ENTRIES-1:0] feed;
  logic [ENTRIES-1:0] s2_set_entries;
  logic               hungry;
  logic               close_feed;

  // Stream count, up one for a beat in S2 and down eight for a cycle
  // without
  logic [4:0] stream;
  logic       streaming;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream <= '0;
    end else if (!s2_valid) begin
      stream <= (stream >= 5'd8) ? stream - 5'd8 : '0;
    end else if (stream != '1) begin
      stream <= stream + 5'd1;
    end
  end

  assign streaming = stream[4];
  assign hungry    = streaming && (backlog + 5'(c_valid)) < 5'(FEED_LEVEL);

  // S2's set again, one flop per set. The set register drives the lookup,
  // the table's critical path, so the feed close does not load it.
  logic [TABLE_SETS-1:0] s2_sets;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_sets <= '0;
    end else if (in_ready) begin
      s2_sets <= in_valid ? TABLE_SETS'(1) << in_set : '0;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      s2_set_entries[e] = s2_sets[e / TABLE_WAYS];
    end
  end

  assign feed = entry_valid & entry_mature & ~s2_set_entries & {ENTRIES{hungry}};

  assign aged_oldest   = |aged_96 ? aged_96 : |aged_64 ? aged_64 : |aged ? aged : |feed ? feed : spare;
  assign aged_first    = aged_oldest & (~aged_oldest + ENTRIES'(1));
  assign overdue_first = overdue & (~overdue + ENTRIES'(1));

  assign close_credit  = ({1'b0, retire_count} + {4'd0, c_valid}) < 5'(RETIRE_DEPTH);
  assign aged_credit   = ({1'b0, retire_count} + {4'd0, c_valid}) < 5'(RETIRE_DEPTH - 1);
  assign overdue_any   = |overdue;
  assign stall         = !close_credit || overdue_any;
  assign close_overdue = close_credit && overdue_any;
  assign close_first   = overdue_any ? overdue_first : aged_first;

  // The lookup result is the only late input, so each close term takes it
  // at its last gate. The aged credit implies the close credit.
  assign aged_ready = aged_credit && !overdue_any && |aged;
  assign close_any  = need_close || pseudo;
  assign close_s2   = !stall && close_any;
  assign close_aged = aged_ready && !close_any;

  // Under allocation pressure every close cycle is needed, so an allocation
  // into a free way, with nothing expired, closes the first open entry
  assign spare_ready = aged_credit && !overdue_any && !(|aged) && crowded && |entry_valid;
  assign close_spare = spare_ready && allocate && !need_close;
  assign close_feed  = aged_credit && !overdue_any && !(|aged) && |feed && !close_any;

  always_comb begin
    close_set  = '0;
    close_ways = '0;
    for (int s = 0; s < TABLE_SETS; s++) begin
      for (int w = 0; w < TABLE_WAYS; w++) begin
        if (close_first[s*TABLE_WAYS + w]) begin
          close_set = close_set | 3'(s);
        end
        close_ways[w] = close_ways[w] | close_first[s*TABLE_WAYS + w];
      end
    end
  end

  // --------------------------------------------------------------------------
  // S2 outcome
  // --------------------------------------------------------------------------

  logic [WAY_BITS-1:0] hit_way;
  logic [WAY_BITS-1:0] allocate_way;
  logic [10:0]         victim_counter;
  logic [2:0]          victim_opcode;
  logic [63:0]         hit_slot;
  logic [6:0]          hit_tail;
  logic                s3_here;
  logic [WAY_BITS-1:0] s3_way;

  assign s3_way = s3_entry[WAY_BITS-1:0];

  always_comb begin
    hit_way        = '0;
    allocate_way   = '0;
    victim_counter = '0;
    victim_opcode  = '0;
    hit_slot       = '0;
    hit_tail       = '0;
    s3_here        = 1'b0;
    for (int w = 0; w < TABLE_WAYS; w++) begin
      if (way_hit[w]) begin
        hit_way  = hit_way | WAY_BITS'(w);
        hit_slot = hit_slot | way_slot[w];
        hit_tail = hit_tail | way_tail[w];
      end
      if (way_allocate[w]) begin
        allocate_way = allocate_way | WAY_BITS'(w);
      end
      if (way_close[w]) begin
        victim_counter = victim_counter | way_counter[w];
        victim_opcode  = victim_opcode | way_opcode[w];
      end
      if (way_hit[w] && s3_way == WAY_BITS'(w)) begin
        s3_here = 1'b1;
      end
    end
  end

  // The S3 event writes this slot at the coming edge, so its result is taken
  // from the last-result register in S3 instead
  assign out_bypass = s3_table && s3_here && s3_entry[WAY_BITS+2:WAY_BITS] == set;

  assign out_valid    = s2_valid && !stall;
  assign out_table    = table_event;
  assign out_entry    = {set, allocate ? allocate_way : hit_way};
  assign out_allocate = !hit;
  assign out_slot     = hit ? hit_slot : identity(opcode);
  assign out_tail     = hit_tail;
  assign out_operand  = operand;
  assign out_info     = info;

  // --------------------------------------------------------------------------
  // Close register
  // --------------------------------------------------------------------------

  // The closed entry's slot and links are read one cycle later, after the
  // S3 write of the closing cycle and before the S3 write of a reopened way.
  // A way reused at once has its tag replaced at the closing edge, so that
  // tag is kept here.
  logic                  c_pseudo;
  logic                  c_from_s2;
  logic [2:0]            c_set;
  logic [TABLE_WAYS-1:0] c_ways;
  logic [10:0]           c_counter;
  logic [2:0]            c_opcode;
  logic                  c_load;

  assign c_load = close_overdue || aged_ready || close_spare || close_feed || (close_credit && close_any);

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= c_load;
    end
  end

  always_ff @(posedge clk) begin
    if (c_load) begin
      c_pseudo  <= close_s2 && pseudo;
      c_from_s2 <= close_s2;
      c_set     <= close_s2 ? set : close_set;
      c_ways    <= close_s2 ? way_close : close_ways;
      c_counter <= victim_counter;
      c_opcode  <= victim_opcode;
    end
  end

  logic [10:0] closed_counter;
  logic [2:0]  closed_opcode;
  logic [63:0] closed_slot;
  logic [6:0]  closed_head;
  logic [6:0]  closed_tail;

  always_comb begin
    closed_counter = '0;
    closed_opcode  = '0;
    closed_slot    = '0;
    closed_head    = '0;
    closed_tail    = '0;
    for (int s = 0; s < TABLE_SETS; s++) begin
      for (int w = 0; w < TABLE_WAYS; w++) begin
        logic here;
        here           = c_set == 3'(s) && c_ways[w];
        closed_counter = closed_counter | ({11{here}} & entry_counter[s*TABLE_WAYS + w]);
        closed_opcode  = closed_opcode | ({3{here}} & entry_opcode[s*TABLE_WAYS + w]);
        closed_slot    = closed_slot | ({64{here}} & entry_slot[s*TABLE_WAYS + w]);
        closed_head    = closed_head | ({7{here}} & entry_head[s*TABLE_WAYS + w]);
        closed_tail    = closed_tail | ({7{here}} & entry_tail[s*TABLE_WAYS + w]);
      end
    end
  end

  assign retire_push    = c_valid;
  assign retire_counter = c_from_s2 ? c_counter : closed_counter;
  assign retire_opcode  = c_from_s2 ? c_opcode : closed_opcode;
  assign retire_slot    = closed_slot;
  assign retire_head    = c_pseudo ? s3_record : closed_head;
  assign retire_tail    = c_pseudo ? s3_record : closed_tail;
  assign retire_done    = !c_pseudo;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  localparam int STAMP_BITS = $clog2(AGE_LIMIT);

  logic [STAMP_BITS-1:0] now;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + STAMP_BITS'(1);
    end
  end

  logic allocate_advance;

  assign allocate_advance = allocate && !stall;

  for (genvar s = 0; s < TABLE_SETS; s++) begin : gen_set
    for (genvar w = 0; w < TABLE_WAYS; w++) begin : gen_way
      logic        allocate_here;
      logic        close_here;
      logic        write_here;
      logic        tick;
      logic        tick8;
      logic        valid_q;
      logic [2:0]  ticks;
      logic        tag_clk;
      logic        slot_clk;
      logic [STAMP_BITS-1:0] stamp;
      logic [15:0] context_q;
      logic [10:0] counter_q;
      logic [2:0]  opcode_q;
      logic [63:0] slot_q;
      logic [6:0]  head_q;
      logic [6:0]  tail_q;

      assign allocate_here = allocate_advance && set == 3'(s) && way_allocate[w];
      assign close_here    = (close_overdue || close_aged || close_spare || close_feed) && close_first[s*TABLE_WAYS + w];
      assign write_here    = s3_table && s3_entry == {3'(s), WAY_BITS'(w)};

      // The stamp matches the free-running count every AGE_LIMIT cycles.
      // The first match expires the entry. The fourth makes it overdue, late
      // enough that random traffic almost never gets there before a victim
      // or an idle close port takes the entry. The low three bits first
      // match eight cycles after allocation, which makes a young entry
      // mature (ticks 5) for the feed close.
      assign tick  = valid_q && stamp == now;
      assign tick8 = valid_q && ticks == 3'd0 && stamp[2:0] == now[2:0];

      always_ff @(posedge clk) begin
        if (rst) begin
          valid_q <= 1'b0;
          ticks   <= '0;
        end else if (allocate_here) begin
          valid_q <= 1'b1;
          ticks   <= '0;
        end else if (close_here) begin
          valid_q <= 1'b0;
          ticks   <= '0;
        end else if (tick && (ticks == 3'd0 || ticks == 3'd5)) begin
          ticks   <= 3'd1;
        end else if (tick && ticks < 3'd4) begin
          ticks   <= ticks + 3'd1;
        end else if (tick8) begin
          ticks   <= 3'd5;
        end
      end

      // Tag
      clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (allocate_here),
        .test_enable (test_enable),
        .gated_clk   (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        stamp     <= now;
        context_q <= context_id;
        counter_q <= counter;
        opcode_q  <= opcode;
      end

      // Slot and record links
      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (write_here),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= s3_result;
        tail_q <= s3_record;
        if (s3_allocate) begin
          head_q <= s3_record;
        end
      end

      assign entry_valid[s*TABLE_WAYS + w]   = valid_q;
      assign entry_expired[s*TABLE_WAYS + w] = ticks != 3'd0 && ticks != 3'd5;
      assign entry_overdue[s*TABLE_WAYS + w] = ticks == 3'd4;
      assign entry_mature[s*TABLE_WAYS + w]  = ticks == 3'd5;
      assign entry_ticks[s*TABLE_WAYS + w]   = ticks;
      assign entry_context[s*TABLE_WAYS + w] = context_q;
      assign entry_counter[s*TABLE_WAYS + w] = counter_q;
      assign entry_opcode[s*TABLE_WAYS + w]  = opcode_q;
      assign entry_slot[s*TABLE_WAYS + w]    = slot_q;
      assign entry_head[s*TABLE_WAYS + w]    = head_q;
      assign entry_tail[s*TABLE_WAYS + w]    = tail_q;
    end

    // Age order, one flop per pair of ways. The allocated way becomes the
    // youngest of its set.
    for (genvar i = 0; i < TABLE_WAYS; i++) begin : gen_row
      assign older[(s*TABLE_WAYS + i)*TABLE_WAYS + i] = 1'b0;
      for (genvar j = i + 1; j < TABLE_WAYS; j++) begin : gen_pair
        logic i_older;

        always_ff @(posedge clk) begin
          if (allocate_advance && set == 3'(s) && way_allocate[i]) begin
            i_older <= 1'b0;
          end else if (allocate_advance && set == 3'(s) && way_allocate[j]) begin
            i_older <= 1'b1;
          end
        end

        assign older[(s*TABLE_WAYS + i)*TABLE_WAYS + j] = i_older;
        assign older[(s*TABLE_WAYS + j)*TABLE_WAYS + i] = !i_older;
      end
    end
  end

  assign idle = !s2_valid && !c_valid && !(|entry_valid);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!s2_valid || (way_match & (way_match - 1'b1)) == '0)
        else $error("two open entries of one tag in set %0d", set);
      assert (!(allocate_advance && |(way_allocate & way_valid) && !need_close))
        else $error("allocation over an open entry");
      assert (!(retire_push && retire_count >= 4'(RETIRE_DEPTH)))
        else $error("retire queue overrun");
      assert (!(out_valid && out_bypass && out_allocate))
        else $error("bypass on an allocation");
      assert (!(c_load && c_valid && retire_count >= 4'(RETIRE_DEPTH - 1)))
        else $error("close without retire credit");
      assert (s2_sets == (s2_valid ? TABLE_SETS'(1) << set : '0))
        else $error("set flops out of step with S2");
    end
  end

endmodule
