// ----------------------------------------------------------------------------
// katun_aoe_tb.sv  Self-checking top-level testbench of Katun-AOE
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module katun_aoe_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Block constants
  localparam int          LATENCY_BOUND   = 512;
  localparam int          SWEEP_CYCLES    = 1024;
  localparam int          POWER_UP_CYCLES = 16;
  localparam int          COUNTERS        = 2048;
  localparam logic [23:0] MAP_IDENTITY    = 24'hFAC688;
  localparam logic [5:0]  ENABLE_ALL      = 6'h3F;
  localparam int          WINDOW_CYCLES   = 4096;
  localparam int          AGE_CYCLES      = 32;
  localparam int          CROSSING_SLACK  = 2;
  localparam int          PASS_LIMIT      = 4;
  localparam int          PASS_ROUNDS     = 16;
  localparam real         MIN_RATE        = 0.999;
  localparam real         HOST_PERIOD     = 1.0;

  // Bench bounds. A reset input must show at a registered output by the
  // fifth edge of its clock (three synchronizer stages and the register),
  // and s_axis_tready one edge earlier, since it falls a cycle before the
  // logic enters reset. With test_mode high the reset inputs act directly,
  // by the second edge. The core domain is out of reset from the fourth
  // edge at which core_rst_n is high. mbist_en must act by the sixth edge.
  // Responses are owed for events accepted from the fourth core edge after
  // host_rst_n rises, when the host domain has left reset.
  localparam int SYNC_EDGES    = 5;
  localparam int READY_EDGES   = SYNC_EDGES - 1;
  localparam int DIRECT_EDGES  = 2;
  localparam int RELEASE_EDGES = 3;
  localparam int MBIST_EDGES   = 6;
  localparam int HOST_SETTLE   = 4;
  localparam int IDLE_EDGES    = 64;
  localparam int READY_SLACK   = 64;
  localparam int STALL_INTAKE  = 1024;

  // Sustained patterns of the hot run, each measured over 20,000 cycles
  // after 2,000 cycles of the same traffic
  localparam int PATTERN_COUNTER = 333;
  localparam int PATTERN_WARM_UP = 2000;
  localparam int PATTERN_WINDOW  = 20000;
  localparam int PATTERN_BEATS   = PATTERN_WARM_UP + PATTERN_WINDOW + 400;

  // Feed close probes of the hot run. An entry that closes n cycles after
  // it opens is answered after n + 15 cycles at the soonest, as the 47
  // cycles of a lone event closed by age show. The feed close waits until
  // an entry is 8 cycles old, so a probe answered before 23 cycles, less
  // the crossing slack, was closed younger. A probe answered within the
  // 32-cycle age was closed at least 15 cycles before it would expire.
  localparam int FEED_AGE       = 8;
  localparam int CLOSE_TO_OFFER = 15;
  localparam int FEED_FLOOR     = FEED_AGE + CLOSE_TO_OFFER - CROSSING_SLACK;
  localparam int FEED_CEILING   = AGE_CYCLES;
  localparam int FEED_COUNTER   = 1600;
  localparam int FEED_STREAM    = 1607;
  localparam int FEED_LEAD      = 24;
  localparam int FEED_TAIL      = 16;
  localparam int FEED_WAYS      = 6;

  // Short host resets. Beats alternate refused events and adds to one
  // counter from the release of host_rst_n on. host_clk stops for 1,000
  // core cycles after a stopped pulse or a glitch.
  localparam int  SHORT_COUNTER  = 1357;
  localparam int  SHORT_CONTEXT  = 16'h0D07;
  localparam int  STOPPED_BEATS  = 96;
  localparam int  SLOW_BEATS     = 64;
  localparam int  STOP_CYCLES    = 1000;
  localparam real GLITCH_WIDTH   = 0.04;
  localparam real EDGE_CLEARANCE = 0.1;

  // Memory test. mbist_done and mbist_fail fall at the third edge of a
  // request, and mbist_done rises 10,242 cycles after the start of the run,
  // which is not seen at the ports. The start is placed from mbist_done.
  // On an idle block the run starts at the sixth edge, as s_axis_tready
  // falls. A request seen at the first edge out of a core reset, or raised
  // during the counter sweep, finds the ingress closed and nothing in
  // flight, so its run starts at the fourth edge.
  // A run starts only when every earlier response is in the egress, which
  // holds the FIFO's 16 words and the output register. The bench gives a
  // request 6,000 cycles to drain.
  localparam int MBIST_CLEAR   = 3;
  localparam int MBIST_RUN     = 10242;
  localparam int SWEEP_START   = 4;
  localparam int EGRESS_WORDS  = 17;
  localparam int MBIST_WAIT    = 6000;

  // Status codes
  localparam logic [1:0] DONE     = 2'd0;
  localparam logic [1:0] REFUSED  = 2'd1;
  localparam logic [1:0] APPLIED  = 2'd2;
  localparam logic [1:0] REJECTED = 2'd3;

  // Opcodes and register selects
  localparam int ADD  = 0;
  localparam int SMAX = 1;
  localparam int UMAX = 2;
  localparam int AND  = 3;
  localparam int OR   = 4;
  localparam int XOR  = 5;
  localparam int HASH_SEED     = 0;
  localparam int OPCODE_ENABLE = 1;
  localparam int BANK_MAP      = 2;

  // Response owed, or lost to a reset
  localparam int OWED      = 0;
  localparam int DROP_HOST = 1;
  localparam int DROP_CORE = 2;

  // Memory test phase waiting for the first edge out of a core reset
  localparam int MBIST_PENDING = 3;

  // Host ready patterns
  localparam int HOST_READY  = 0;
  localparam int HOST_RANDOM = 1;
  localparam int HOST_STALL  = 2;

  localparam int CASE_FILES = 8;
  localparam int CASE_WORDS = 1024;

  // ==========================================================================
  // Design and clocks
  // ==========================================================================

  real    core_period  = 1.176;
  real    host_period  = HOST_PERIOD;
  logic   core_clk     = 1'b0;
  logic   host_clk     = 1'b0;
  bit     core_running = 1'b1;
  bit     host_running = 1'b1;

  logic         core_rst_n    = 1'b0;
  logic         host_rst_n    = 1'b0;
  logic [127:0] s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  wire  [15:0]  scan_out;
  logic         mbist_en      = 1'b0;
  wire          mbist_done;
  wire          mbist_fail;

  katun_aoe dut (
    .core_clk      (core_clk),
    .host_clk      (host_clk),
    .core_rst_n    (core_rst_n),
    .host_rst_n    (host_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // A stopped clock finishes its high phase and stays low
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    fork
      forever begin
        #(core_period / 2.0);
        if (core_clk) core_clk = 1'b0;
        else if (core_running) core_clk = 1'b1;
      end
      begin
        #0.23;
        forever begin
          #(host_period / 2.0);
          if (host_clk) host_clk = 1'b0;
          else if (host_running) host_clk = 1'b1;
        end
      end
    join_none
  end

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  typedef struct {
    logic [127:0] data;
    int unsigned  seq;
    int           generation;
    logic [1:0]   status;
    logic [10:0]  location;
    int           owed;
    longint       accepted_at;
  } record_t;

  // Counters in physical rows (bank * 256 + row) in egress order, and the
  // unanswered beats of one core reset generation
  class ledger_c;
    logic [63:0] value [COUNTERS];
    int unsigned pending [int unsigned];
    int unsigned packets [int unsigned];
    int unsigned order [int unsigned][$];
    bit          packet_answered;
    int unsigned last_packet;

    function new();
      zero();
      packet_answered = 1'b0;
      last_packet = 0;
    endfunction

    function void zero();
      foreach (value[i]) value[i] = '0;
    endfunction
  endclass

  // One memory test request, from its first edge as the core sees it
  class mbist_run_c;
    longint  request       = 0;
    longint  start         = -1;
    longint  done          = -1;
    longint  lowered       = -1;
    longint  ready_high    = -1;
    longint  last_accept   = -1;
    longint  resume        = -1;
    bit      idle          = 1'b0;
    bit      closed        = 1'b0;
    bit      after_reset   = 1'b0;
    bit      host_held     = 1'b0;
    bit      host_reset    = 1'b0;
    int      accepted      = 0;
    int      owed [$];
    realtime edge_ns [$];
    realtime last_offer_ns = 0;
    int      drained       = 0;
  endclass

  string        test_name  = "";
  bit           checking   = 1'b0;
  bit           finished   = 1'b0;
  longint       core_cycle = 0;
  longint       host_cycle = 0;

  // Case of a run that plays several in turn
  string        case_name     = "";
  longint       case_accepted = 0;
  longint       case_answered = 0;

  // Ingress
  logic [127:0] stimulus [$];
  int           gap_percent  = 0;
  bit           ingress_hold = 1'b0;
  int unsigned  next_tag     = 1;
  int unsigned  next_seq     = 0;

  // Beats in arrival order
  ledger_c      ledgers [int];
  record_t      outstanding [int unsigned];
  logic [127:0] case_response [int unsigned];
  int           generation      = 0;
  int           owed_count      = 0;
  longint       accepted_total  = 0;
  longint       answered_total  = 0;
  longint       dropped_total   = 0;
  int           newest_answered = 0;
  logic [15:0]  seed_now        = '0;
  logic [5:0]   enable_now      = ENABLE_ALL;
  logic [23:0]  map_now         = MAP_IDENTITY;

  // Core domain watch
  int           core_low_edges             = 0;
  bit           sweeping                   = 1'b0;
  longint       release_cycle              = 0;
  longint       ready_after_release        = -1;
  longint       first_accept_after_release = -1;
  int           mbist_high_edges           = 0;
  int           mbist_phase                = 0;
  longint       mbist_start                = 0;
  longint       mbist_length               = 0;
  longint       mbist_decide               = 0;
  bit           mbist_held_done            = 1'b0;
  mbist_run_c   mbist_runs [$];
  int           mbist_current              = -1;
  bit           idle_figures_shown         = 1'b0;
  bit           sweep_figures_shown        = 1'b0;
  bit           drain_measured             = 1'b0;
  real          drain_nearest_ns           = 0.0;
  bit           counters_undefined         = 1'b0;
  longint       last_accept_cycle          = -1;
  longint       mbist_lowered              = -1;
  longint       ready_after_mbist          = -1;
  longint       first_accept_after_mbist   = -1;
  longint       ready_due                  = 0;
  int           quiet_edges                = 0;
  longint       quiet_since                = 0;
  bit           host_resetting             = 1'b0;
  longint       host_release_cycle         = 0;
  longint       owed_from_cycle            = 0;
  int           measure_left               = 0;
  bit           measuring                  = 1'b0;
  int           measured_accepts           = 0;
  int           measured_responses         = 0;
  realtime      measure_start_ns           = 0;
  realtime      measure_end_ns             = 0;
  int           stall_intake               = 0;
  realtime      core_edge_ns               = 0;

  // Sustained patterns measured in one run
  string        pattern_names     [$];
  real          pattern_events    [$];
  real          pattern_responses [$];

  // Host domain watch, with host_rst_n as sampled at the last eight edges
  logic [7:0]   host_samples   = '0;
  bit           last_host_low  = 1'b1;
  bit           last_valid     = 1'b0;
  bit           last_ready     = 1'b0;
  logic [127:0] last_data      = '0;
  bit           offer_open     = 1'b0;
  longint       offer_cycle    = 0;
  longint       offer_quiet    = 0;
  int           host_mode      = HOST_READY;
  int           ready_percent  = 100;
  int unsigned  probe_tag      = 0;
  realtime      host_edge_ns   = 0;
  realtime      offer_shown_ns = 0;
  longint       probe_latency  = -1;

  // Directed timing and order checks on chosen tags
  longint       latency_floor   [int unsigned];
  longint       latency_ceiling [int unsigned];
  longint       latency_seen    [int unsigned];
  int unsigned  ordered_tags    [$];

  // Pass limit: entries of one event each, unanswered, in closing order
  int unsigned  closing_order [$];
  bit           pass_checked  [int unsigned];
  int unsigned  open_entry    [int unsigned];
  int           passes        [int unsigned];
  int           most_passes = 0;

  // Random numbers, one stream for stimulus and one for the host
  logic [63:0]  stimulus_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0]  host_state     = 64'hD1B5_4A32_D192_ED03;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void fail(string reason);
    if (finished) return;
    finished = 1'b1;
    if (case_name != "") begin
      $display("CASE %s FAIL", case_name);
      reason = {case_name, ": ", reason};
    end
    $display("BENCH FAIL %s: %s (core cycle %0d, %0.3f ns)", test_name, reason, core_cycle, $realtime);
    $finish;
  endfunction

  function automatic logic [63:0] shuffle(inout logic [63:0] state);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic logic [63:0] draw();
    return shuffle(stimulus_state);
  endfunction

  function automatic int below(int limit);
    logic [63:0] value = draw();
    return int'(value[62:32] % limit);
  endfunction

  // Operands of every width and sign, so that compares are decided at every
  // bit and not only in the top bits
  function automatic logic [63:0] operand();
    logic [63:0] value = draw();
    int width = 1 + below(64);
    case (below(6))
      0, 1: return value;
      2, 3: return value & (64'hFFFF_FFFF_FFFF_FFFF >> (64 - width));
      4:    return value | (64'hFFFF_FFFF_FFFF_FFFF << width);
      default: begin
        case (below(6))
          0: return '0;
          1: return 64'h1;
          2: return 64'hFFFF_FFFF_FFFF_FFFF;
          3: return 64'h8000_0000_0000_0000;
          4: return 64'h7FFF_FFFF_FFFF_FFFF;
          default: return 64'h1 << below(64);
        endcase
      end
    endcase
  endfunction

  // Table set of an event under a seed
  function automatic int table_set(int context_number, int counter, logic [15:0] seed);
    logic [26:0] word = {16'(context_number) ^ seed, 11'(counter)};
    logic [2:0] index = '0;
    for (int i = 0; i < 9; i++) index ^= word[3 * i +: 3];
    return int'(index);
  endfunction

  function automatic logic [63:0] alu(logic [2:0] opcode, logic [63:0] counter, logic [63:0] operand);
    case (opcode)
      3'd0:    return counter + operand;
      3'd1:    return ($signed(counter) >= $signed(operand)) ? counter : operand;
      3'd2:    return (counter >= operand) ? counter : operand;
      3'd3:    return counter & operand;
      3'd4:    return counter | operand;
      3'd5:    return counter ^ operand;
      default: return counter;
    endcase
  endfunction

  function automatic bit is_permutation(logic [23:0] bank_map);
    logic [7:0] seen = '0;
    for (int i = 0; i < 8; i++) seen[bank_map[3 * i +: 3]] = 1'b1;
    return seen == 8'hFF;
  endfunction

  function automatic logic [23:0] swap_banks(logic [23:0] bank_map, int first, int second);
    logic [2:0] held = bank_map[3 * first +: 3];
    bank_map[3 * first +: 3] = bank_map[3 * second +: 3];
    bank_map[3 * second +: 3] = held;
    return bank_map;
  endfunction

  function automatic logic [23:0] random_map();
    logic [23:0] bank_map = MAP_IDENTITY;
    for (int i = 7; i > 0; i--) bank_map = swap_banks(bank_map, i, below(i + 1));
    return bank_map;
  endfunction

  function automatic string describe(logic [127:0] data);
    string kind = "event";
    if (data[126]) kind = "packet";
    return $sformatf("%s tag %h context %0d counter %0d opcode %0d operand %h", kind, data[95:64],
                     data[111:96], data[122:112], data[125:123], data[63:0]);
  endfunction

  // ==========================================================================
  // Beat builders
  // ==========================================================================

  function automatic logic [127:0] event_beat(int opcode, int counter, int context_number, logic [63:0] operand);
    logic [127:0] data = '0;
    data[63:0]    = operand;
    data[95:64]   = next_tag;
    data[111:96]  = 16'(context_number);
    data[122:112] = 11'(counter);
    data[125:123] = 3'(opcode);
    next_tag++;
    return data;
  endfunction

  function automatic logic [127:0] packet_beat(int select, logic [63:0] value);
    logic [127:0] data = event_beat(select, 0, 16'h0C0F, value);
    data[126] = 1'b1;
    return data;
  endfunction

  function automatic void send(logic [127:0] data);
    stimulus.push_back(data);
  endfunction

  function automatic void send_event(int opcode, int counter, int context_number, logic [63:0] operand);
    send(event_beat(opcode, counter, context_number, operand));
  endfunction

  function automatic void send_packet(int select, logic [63:0] value);
    send(packet_beat(select, value));
  endfunction

  // Power virus: every event misses to a new counter in another bank than
  // the one before, and every operand and context bit toggles. The context
  // follows the bank, so each counter is used by one context.
  function automatic void send_virus(int count);
    for (int i = 0; i < count; i++) begin
      int bank = i % 8;
      int row  = ((i / 8) * 97 + bank * 13) % 256;
      send_event(ADD, row * 8 + bank, bank[0] ? 16'hAAAA : 16'h5555,
                 bank[0] ? 64'h5A5A_A5A5_C3C3_3C3C : 64'hA5A5_5A5A_3C3C_C3C3);
    end
  endfunction

  function automatic void send_read_back(int first, int count, int context_number);
    for (int i = 0; i < count; i++) send_event(i[0] ? OR : ADD, (first + i) % COUNTERS, context_number, '0);
  endfunction

  // ==========================================================================
  // Arrival order: configuration, status and physical row
  // ==========================================================================

  function automatic logic [1:0] configure(logic [2:0] select, logic [63:0] value);
    case (select)
      3'd0: begin
        seed_now = value[15:0];
        return APPLIED;
      end
      3'd1: begin
        enable_now = value[5:0];
        return APPLIED;
      end
      3'd2: begin
        if (!is_permutation(value[23:0])) return REJECTED;
        map_now = value[23:0];
        return APPLIED;
      end
      default: return REJECTED;
    endcase
  endfunction

  // A passing memory test leaves every counter at zero and keeps the
  // configuration. Beats accepted before it keep their own ledger.
  function automatic void open_ledger();
    generation++;
    ledgers[generation] = new();
  endfunction

  function automatic void start_generation();
    open_ledger();
    seed_now   = '0;
    enable_now = ENABLE_ALL;
    map_now    = MAP_IDENTITY;
  endfunction

  function automatic void mark_dropped(int level);
    foreach (outstanding[tag]) begin
      if (outstanding[tag].owed == OWED) begin
        outstanding[tag].owed = level;
        owed_count--;
      end
    end
  endfunction

  function automatic void accept(logic [127:0] data);
    record_t     beat_record;
    ledger_c     book = ledgers[generation];
    int unsigned tag  = data[95:64];
    logic [2:0]  opcode = data[125:123];

    if (outstanding.exists(tag)) begin
      fail($sformatf("the bench sent tag %h twice", tag));
      return;
    end
    beat_record.data        = data;
    beat_record.seq         = next_seq++;
    beat_record.generation  = generation;
    beat_record.accepted_at = core_cycle;
    beat_record.location    = '0;
    if (!core_rst_n) beat_record.owed = DROP_CORE;
    else if (host_resetting || core_cycle < owed_from_cycle) beat_record.owed = DROP_HOST;
    else beat_record.owed = OWED;

    if (data[126]) begin
      beat_record.status = configure(opcode, data[63:0]);
      book.packets[beat_record.seq] = tag;
    end else if (opcode > 3'd5 || !enable_now[opcode]) begin
      beat_record.status = REFUSED;
    end else begin
      beat_record.status   = DONE;
      beat_record.location = {map_now[3 * data[114:112] +: 3], data[122:115]};
      book.order[data[122:96]].push_back(tag);
    end
    book.pending[beat_record.seq] = tag;
    outstanding[tag] = beat_record;
    if (beat_record.owed == OWED) owed_count++;
    accepted_total++;
    if (release_cycle > 0 && first_accept_after_release < 0) first_accept_after_release = core_cycle;
  endfunction

  // ==========================================================================
  // Egress order: the response checker
  // ==========================================================================

  function automatic void forget(int unsigned tag);
    record_t beat_record = outstanding[tag];
    ledger_c book = ledgers[beat_record.generation];
    book.pending.delete(beat_record.seq);
    if (book.packets.exists(beat_record.seq)) book.packets.delete(beat_record.seq);
    if (beat_record.owed == OWED) owed_count--;
    outstanding.delete(tag);
  endfunction

  // A beat passed over by a later response. Only a host reset may lose a
  // response, and the event's update still counts, in arrival order.
  function automatic void pass_over(int unsigned tag, string reason);
    record_t     beat_record = outstanding[tag];
    ledger_c     book = ledgers[beat_record.generation];
    int unsigned key  = beat_record.data[122:96];

    if (beat_record.owed != DROP_HOST) begin
      fail($sformatf("%s: no response yet to %s%s", reason, describe(beat_record.data),
                     beat_record.owed == DROP_CORE ? ", so the responses after a core reset are no prefix" : ""));
      return;
    end
    if (beat_record.status == DONE) begin
      while (!finished && book.order[key][0] != tag) pass_over(book.order[key][0], reason);
      if (finished) return;
      void'(book.order[key].pop_front());
      book.value[beat_record.location] = alu(beat_record.data[125:123], book.value[beat_record.location],
                                             beat_record.data[63:0]);
    end
    forget(tag);
    dropped_total++;
  endfunction

  function automatic bit is_ordered(int unsigned tag);
    foreach (ordered_tags[i]) if (ordered_tags[i] == tag) return 1'b1;
    return 1'b0;
  endfunction

  // Egress follows issue order, so an answer to a later entry while an
  // earlier one is unanswered is an issue ahead of the oldest entry, and a
  // pass when both are in one bank.
  function automatic void count_pass(int unsigned tag);
    int unsigned oldest;
    int          position = -1;

    if (!pass_checked.exists(tag)) return;
    pass_checked.delete(tag);
    foreach (closing_order[i]) if (closing_order[i] == tag) position = i;
    if (position >= 0) closing_order.delete(position);
    if (position == 0 || closing_order.size() == 0) return;

    oldest = closing_order[0];
    if (outstanding[tag].location[10:8] != outstanding[oldest].location[10:8]) return;
    if (!passes.exists(oldest)) passes[oldest] = 0;
    passes[oldest]++;
    if (passes[oldest] > most_passes) most_passes = passes[oldest];
    if (passes[oldest] > PASS_LIMIT)
      fail($sformatf("%s passed %0d times by entries of its bank while it was the oldest entry",
                     describe(outstanding[oldest].data), passes[oldest]));
  endfunction

  function automatic void check_response(logic [127:0] word, longint offered_at, longint quiet);
    int unsigned tag = word[95:64];
    record_t     beat_record;
    ledger_c     book;
    int unsigned earlier [$];
    int unsigned seq;
    int unsigned key;
    logic [63:0] expected;

    if (!outstanding.exists(tag)) begin
      fail($sformatf("response %h has a tag owed no response (duplicate, stale or corrupt)", word));
      return;
    end
    beat_record = outstanding[tag];
    book = ledgers[beat_record.generation];
    if (beat_record.generation < newest_answered) begin
      fail($sformatf("response to %s, accepted before a core reset or memory test, after a response to a later event",
                     describe(beat_record.data)));
      return;
    end
    newest_answered = beat_record.generation;

    // Copied fields and status
    if (word[125:96] != beat_record.data[125:96]) begin
      fail($sformatf("response %h does not copy the fields of %s", word, describe(beat_record.data)));
      return;
    end
    if (word[127:126] != beat_record.status) begin
      fail($sformatf("status %0d, expected %0d, for %s", word[127:126], beat_record.status, describe(beat_record.data)));
      return;
    end

    // Configuration barrier
    if (book.packet_answered && beat_record.seq < book.last_packet) begin
      fail($sformatf("response to %s after the response of a later configuration packet", describe(beat_record.data)));
      return;
    end
    if (beat_record.data[126]) begin
      if (book.pending.first(seq)) begin
        do begin
          if (seq >= beat_record.seq) break;
          earlier.push_back(book.pending[seq]);
        end while (book.pending.next(seq));
      end
      foreach (earlier[i]) if (!finished && outstanding.exists(earlier[i]))
        pass_over(earlier[i], $sformatf("configuration response to %s", describe(beat_record.data)));
      book.packet_answered = 1'b1;
      book.last_packet = beat_record.seq;
    end else begin
      if (book.packets.first(seq)) begin
        do begin
          if (seq >= beat_record.seq) break;
          earlier.push_back(book.packets[seq]);
        end while (book.packets.next(seq));
      end
      foreach (earlier[i]) if (!finished && outstanding.exists(earlier[i]))
        pass_over(earlier[i], $sformatf("response to %s overtakes a configuration packet", describe(beat_record.data)));
    end
    if (finished) return;

    // Value, in egress order for each counter
    if (beat_record.status == DONE) begin
      key = beat_record.data[122:96];
      while (!finished && book.order[key][0] != tag)
        pass_over(book.order[key][0], $sformatf("response to %s before an earlier event of its context and counter",
                                                describe(beat_record.data)));
      if (finished) return;
      void'(book.order[key].pop_front());
      expected = book.value[beat_record.location];
      if (word[63:0] != expected) begin
        fail($sformatf("value %h, expected %h, for %s (bank %0d row %0d)", word[63:0], expected,
                       describe(beat_record.data), beat_record.location[10:8], beat_record.location[7:0]));
        return;
      end
      book.value[beat_record.location] = alu(beat_record.data[125:123], expected, beat_record.data[63:0]);
    end else if (word[63:0] != '0) begin
      fail($sformatf("value %h with status %0d for %s", word[63:0], word[127:126], describe(beat_record.data)));
      return;
    end

    // Latency of events while the host accepts and no reset is asserted
    if (!beat_record.data[126] && beat_record.accepted_at > quiet && offered_at - beat_record.accepted_at > LATENCY_BOUND) begin
      fail($sformatf("response to %s offered %0d core cycles after acceptance", describe(beat_record.data),
                     offered_at - beat_record.accepted_at));
      return;
    end
    if (tag == probe_tag) probe_latency = offered_at - beat_record.accepted_at;
    if (latency_floor.exists(tag)) begin
      if (offered_at - beat_record.accepted_at < latency_floor[tag]
          || offered_at - beat_record.accepted_at > latency_ceiling[tag]) begin
        fail($sformatf("response to %s offered %0d core cycles after acceptance, %0d to %0d expected",
                       describe(beat_record.data), offered_at - beat_record.accepted_at, latency_floor[tag],
                       latency_ceiling[tag]));
        return;
      end
      latency_floor.delete(tag);
      latency_ceiling.delete(tag);
    end
    if (latency_seen.exists(tag)) latency_seen[tag] = offered_at - beat_record.accepted_at;

    // Responses of a directed group in their expected order
    if (ordered_tags.size() > 0 && is_ordered(tag)) begin
      if (tag != ordered_tags[0]) begin
        fail($sformatf("response to %s ahead of the response to %s", describe(beat_record.data),
                       describe(outstanding[ordered_tags[0]].data)));
        return;
      end
      void'(ordered_tags.pop_front());
    end
    count_pass(tag);
    if (finished) return;

    // Directed case
    if (case_response.exists(tag)) begin
      if (word != case_response[tag]) begin
        fail($sformatf("directed case response %h, expected %h", word, case_response[tag]));
        return;
      end
      case_response.delete(tag);
    end

    forget(tag);
    answered_total++;
  endfunction

  // ==========================================================================
  // Memory test requests
  // ==========================================================================

  function automatic void open_request(bit after_reset);
    mbist_run_c run = new();
    run.request     = core_cycle;
    run.after_reset = after_reset;
    run.last_accept = last_accept_cycle;
    run.idle = owed_count == 0 && quiet_edges >= IDLE_EDGES;
    run.closed = sweeping && first_accept_after_release < 0;
    mbist_runs.push_back(run);
    mbist_current = mbist_runs.size() - 1;
    mbist_phase = 1;
    mbist_start = core_cycle;
  endfunction

  // mbist_en fell or a core reset came before mbist_done. mbist_done stays
  // low, and after a fall of mbist_en the counters are undefined until a
  // core reset.
  function automatic void end_request(string reason, bit undefined);
    mbist_run_c run;
    if (mbist_phase != 1 || mbist_current < 0) return;
    run = mbist_runs[mbist_current];
    if (run.lowered < 0) run.lowered = core_cycle;
    if (core_cycle - run.request >= MBIST_CLEAR) mbist_held_done = 1'b0;
    counters_undefined = undefined;
    mbist_current = -1;
    mbist_phase = 0;
    $display("memory test request of cycle %0d ended by %s %0d cycles later, with mbist_done low", run.request,
             reason, core_cycle - run.request);
  endfunction

  function automatic void lower_request();
    if (mbist_runs.size() > 0 && mbist_runs[$].lowered < 0) mbist_runs[$].lowered = core_cycle;
    mbist_lowered = core_cycle;
    ready_after_mbist = -1;
    first_accept_after_mbist = -1;
    end_request("the fall of mbist_en", 1'b1);
  endfunction

  function automatic void check_run_outputs();
    mbist_run_c run = mbist_runs[mbist_current];
    longint     edge_number = core_cycle - run.request + 1;

    // mbist_done keeps the last run's result until the third edge
    if (edge_number <= MBIST_CLEAR) begin
      if (mbist_done != mbist_held_done)
        fail($sformatf("mbist_done changed at edge %0d of the memory test request, before the third", edge_number - 1));
      return;
    end
    if (edge_number == MBIST_CLEAR + 1 && mbist_done) begin
      fail("mbist_done still high after the third edge of the memory test request");
      return;
    end
    mbist_held_done = 1'b0;

    if (mbist_done) begin
      run.done = core_cycle - 1;
      run.start = run.done - MBIST_RUN;
      mbist_length = core_cycle - mbist_start;
      mbist_phase = 2;
      mbist_held_done = 1'b1;
      mbist_current = -1;
      open_ledger();
      check_start(run);
    end else if (edge_number > MBIST_WAIT + MBIST_RUN) begin
      fail($sformatf("mbist_done still low %0d cycles after the memory test request", edge_number - 1));
    end
  endfunction

  // A run starts with the ingress closed, every earlier response in the
  // egress, and the host ready when it kept accepting. With no beat in
  // flight it starts at the sixth edge of the request, or at the fourth
  // when s_axis_tready was already low. After a drain it starts at the
  // sixth edge or later.
  function automatic void check_start(mbist_run_c run);
    longint offset = run.start - run.request;
    longint after  = run.done - run.request + 1;
    string  request = "memory test request";
    if (run.after_reset) request = "memory test request at the first edge out of a core reset";
    else if (run.closed) request = "memory test request during the counter sweep";
    if (run.closed) begin
      if (offset != SWEEP_START - 1) begin
        fail($sformatf("mbist_done rose %0d cycles after the %0s, with s_axis_tready low and no beat in flight, %0d expected",
                       after, request, MBIST_RUN + SWEEP_START));
        return;
      end
    end else if (offset < MBIST_EDGES - 1) begin
      fail($sformatf("mbist_done rose %0d cycles after the %0s, so the run started at its edge %0d",
                     after, request, offset + 1));
      return;
    end
    if (run.idle && offset != MBIST_EDGES - 1) begin
      fail($sformatf("mbist_done rose %0d cycles after the %0s with no beat in flight, %0d expected",
                     after, request, MBIST_RUN + MBIST_EDGES));
      return;
    end
    if (run.start <= run.ready_high) begin
      fail($sformatf("memory test run started at cycle %0d, s_axis_tready high at cycle %0d", run.start, run.ready_high));
      return;
    end
    if (run.owed[offset] > EGRESS_WORDS) begin
      fail($sformatf("memory test run started at cycle %0d with %0d responses owed, more than the egress holds",
                     run.start, run.owed[offset]));
      return;
    end
    if (run.resume >= 0 && run.start >= run.resume) begin
      fail($sformatf("memory test run started at cycle %0d, only after the host accepted again at cycle %0d",
                     run.start, run.resume));
      return;
    end
    if (!run.host_held && !run.idle && !run.closed && run.last_accept >= 0
        && run.start - run.last_accept > LATENCY_BOUND) begin
      fail($sformatf("memory test run started %0d cycles after the last beat was taken, with the host ready",
                     run.start - run.last_accept));
      return;
    end
    if (run.idle && !idle_figures_shown) begin
      idle_figures_shown = 1'b1;
      $display("FIGURE mbist_done_after_request %0d", after);
      $display("FIGURE mbist_start_edge %0d", offset + 1);
    end
    if (run.closed && !sweep_figures_shown) begin
      sweep_figures_shown = 1'b1;
      $display("FIGURE mbist_done_after_request_in_sweep %0d", after);
      $display("FIGURE mbist_start_edge_in_sweep %0d", offset + 1);
    end
    $display("%0s at cycle %0d: %0d beats taken after it, start at its edge %0d, mbist_done %0d cycles after it",
             request, run.request, run.accepted, offset + 1, after);
  endfunction

  // Last response to a beat accepted before the request ended
  function automatic void note_drained(int unsigned tag);
    mbist_run_c run;
    if (mbist_runs.size() == 0 || !outstanding.exists(tag)) return;
    run = mbist_runs[$];
    if (run.lowered >= 0 && outstanding[tag].accepted_at >= run.lowered) return;
    run.drained++;
    if (offer_shown_ns > run.last_offer_ns) run.last_offer_ns = offer_shown_ns;
  endfunction

  // The last response of a drain reaches m_axis only after the run has
  // started. A host reset may discard it, so such runs are left out. The
  // runs are then cleared for the next case.
  function automatic void report_runs();
    real nearest = 0.0;
    bit  any = 1'b0;
    foreach (mbist_runs[i]) begin
      mbist_run_c run = mbist_runs[i];
      real after;
      if (finished) return;
      if (run.start < 0 || run.drained == 0 || run.host_reset) continue;
      after = run.last_offer_ns - run.edge_ns[run.start - run.request];
      $display("memory test run of cycle %0d: %0d earlier responses drained, the last on m_axis %0.3f ns after the start",
               run.request, run.drained, after);
      if (after <= 0.0) begin
        fail($sformatf("the last response drained by the memory test request of cycle %0d reached m_axis %0.3f ns %0s",
                       run.request, -after, "before the run started"));
        return;
      end
      if (!any || after < nearest) nearest = after;
      any = 1'b1;
    end
    if (any && case_name != "") $display("FIGURE %s_start_to_last_response_ns %0.3f", case_name, nearest);
    if (any && (!drain_measured || nearest < drain_nearest_ns)) drain_nearest_ns = nearest;
    if (any) drain_measured = 1'b1;
    mbist_runs.delete();
  endfunction

  // ==========================================================================
  // Core domain: ingress driver and output checks
  // ==========================================================================

  function automatic void check_core_outputs();
    longint since;

    if (core_low_edges >= (test_mode ? DIRECT_EDGES : READY_EDGES) && s_axis_tready)
      fail("s_axis_tready high with the core domain in reset");
    if (mbist_high_edges >= MBIST_EDGES && s_axis_tready) fail("s_axis_tready high while mbist_en is high");
    if (sweeping) begin
      since = core_cycle - release_cycle;
      if (s_axis_tready) begin
        if (since < SWEEP_CYCLES)
          fail($sformatf("s_axis_tready rose %0d cycles after the core reset, before the counter sweep ended", since));
        sweeping = 1'b0;
        ready_after_release = core_cycle;
      end else if (core_cycle > ready_due) begin
        fail($sformatf("s_axis_tready still low %0d cycles after the core reset", since));
      end
    end
    if (quiet_edges >= IDLE_EDGES && !s_axis_tready) fail("s_axis_tready low with the block idle");

    // Memory BIST outputs, low after a core reset, cleared at the third edge
    // of a request, set at the end of its run and static otherwise
    if (core_low_edges > 0 && core_low_edges < SYNC_EDGES) return;
    if (mbist_phase == MBIST_PENDING) return;
    if (mbist_fail) fail("mbist_fail high with every memory good");
    else if (mbist_phase == 1) check_run_outputs();
    else if (mbist_done != mbist_held_done)
      fail($sformatf("mbist_done %b with no memory test request, %b expected", mbist_done, mbist_held_done));
  endfunction

  always @(posedge core_clk) begin
    bit accepted;

    core_cycle++;
    core_edge_ns = $realtime;

    // Reset and memory test inputs as this domain sees them
    if (!core_rst_n) begin
      if (core_low_edges == 0) begin
        mark_dropped(DROP_CORE);
        end_request("a core reset", 1'b0);
      end
      counters_undefined = 1'b0;
      core_low_edges++;
      sweeping = 1'b0;
      if (core_low_edges >= SYNC_EDGES) begin
        mbist_phase = 0;
        mbist_held_done = 1'b0;
      end
    end else if (core_low_edges > 0) begin
      core_low_edges = 0;
      start_generation();
      sweeping = 1'b1;
      release_cycle = core_cycle;
      ready_due = core_cycle + SWEEP_CYCLES + READY_SLACK;
      ready_after_release = -1;
      first_accept_after_release = -1;
      mbist_phase = MBIST_PENDING;
      mbist_decide = core_cycle + RELEASE_EDGES;
    end

    // After a core reset only the level of mbist_en at the first edge out
    // of reset counts. A high level requests a run as a rise would.
    if (mbist_phase == MBIST_PENDING && core_cycle == mbist_decide) begin
      mbist_phase = 0;
      mbist_held_done = 1'b0;
      if (mbist_en) open_request(1'b1);
    end
    if (mbist_en) begin
      if (mbist_high_edges == 0 && core_low_edges == 0 && mbist_phase != MBIST_PENDING) open_request(1'b0);
      mbist_high_edges++;
      if (sweeping && ready_due < core_cycle + READY_SLACK) ready_due = core_cycle + READY_SLACK;
    end else begin
      if (mbist_high_edges > 0) lower_request();
      mbist_high_edges = 0;
    end
    if (host_resetting && host_rst_n) begin
      host_resetting     = 1'b0;
      host_release_cycle = core_cycle;
      owed_from_cycle    = core_cycle + HOST_SETTLE - 1;
    end

    // The latency bound holds only with host_clk at least as fast as core_clk
    if (!core_rst_n || sweeping || !host_running || host_resetting || host_period > core_period)
      quiet_since = core_cycle;
    if (stimulus.size() == 0 && !s_axis_tvalid && owed_count == 0 && core_rst_n && !sweeping && !mbist_en
        && host_running && host_rst_n && !host_resetting && host_mode == HOST_READY)
      quiet_edges++;
    else
      quiet_edges = 0;

    if (checking) check_core_outputs();

    // Memory test request history, and the first ready cycle after it
    if (mbist_current >= 0) begin
      mbist_runs[mbist_current].owed.push_back(owed_count);
      mbist_runs[mbist_current].edge_ns.push_back($realtime);
      if (s_axis_tready) mbist_runs[mbist_current].ready_high = core_cycle;
      if (quiet_since >= core_cycle - 1) mbist_runs[mbist_current].host_held = 1'b1;
      if (host_resetting || !host_rst_n) mbist_runs[mbist_current].host_reset = 1'b1;
    end
    if (mbist_lowered >= 0 && ready_after_mbist < 0 && s_axis_tready) ready_after_mbist = core_cycle;

    // Handshake
    accepted = s_axis_tvalid && s_axis_tready;
    if (accepted && checking) begin
      accept(s_axis_tdata);
      void'(stimulus.pop_front());
      if (counters_undefined) fail("beat taken after mbist_en fell before mbist_done, with no core reset since");
      last_accept_cycle = core_cycle;
      if (mbist_current >= 0) begin
        mbist_runs[mbist_current].idle = 1'b0;
        mbist_runs[mbist_current].accepted++;
        mbist_runs[mbist_current].last_accept = core_cycle;
      end
      if (ready_after_mbist >= 0 && first_accept_after_mbist < 0) first_accept_after_mbist = core_cycle;
    end
    if (measure_left > 0) begin
      if (!measuring) measure_start_ns = $realtime;
      measuring = 1'b1;
      measure_left--;
      if (accepted) measured_accepts++;
    end else begin
      if (measuring) measure_end_ns = $realtime;
      measuring = 1'b0;
    end
    if (accepted && host_mode == HOST_STALL) stall_intake++;

    // Next beat; a beat once offered is held until it is taken
    if (s_axis_tvalid && !accepted) begin
      s_axis_tvalid <= 1'b1;
    end else if (stimulus.size() > 0 && !ingress_hold && !(gap_percent > 0 && below(100) < gap_percent)) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= stimulus[0];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // ==========================================================================
  // Host domain: egress monitor and ready pattern
  // ==========================================================================

  function automatic void check_host_outputs();
    // A low sample of host_rst_n shows at m_axis_tvalid four edges later,
    // after three synchronizer stages and the output register, or one edge
    // later with test_mode high. This holds for a reset of any length.
    if (host_samples[test_mode ? DIRECT_EDGES - 1 : SYNC_EDGES - 1] && m_axis_tvalid)
      fail("m_axis_tvalid high with the host domain in reset");

    // An offered response holds until it is taken
    if (last_valid && !last_ready && host_rst_n && !last_host_low) begin
      if (!m_axis_tvalid) fail($sformatf("m_axis_tvalid fell before response %h was taken", last_data));
      else if (m_axis_tdata != last_data) fail($sformatf("m_axis_tdata changed from %h to %h before the transfer",
                                                         last_data, m_axis_tdata));
    end

    if (m_axis_tvalid && !offer_open) begin
      offer_open     = 1'b1;
      offer_cycle    = core_cycle;
      offer_quiet    = quiet_since;
      offer_shown_ns = host_edge_ns;
    end
    if (!m_axis_tvalid) offer_open = 1'b0;
    if (m_axis_tvalid && m_axis_tready) begin
      note_drained(m_axis_tdata[95:64]);
      check_response(m_axis_tdata, offer_cycle, offer_quiet);
      offer_open = 1'b0;
      if (measuring) measured_responses++;
    end
  endfunction

  always @(posedge host_clk) begin
    logic [63:0] roll;

    host_cycle++;
    host_samples = {host_samples[6:0], !host_rst_n};

    if (checking) check_host_outputs();
    last_valid    = m_axis_tvalid;
    last_ready    = m_axis_tready;
    last_data     = m_axis_tdata;
    last_host_low = !host_rst_n;
    host_edge_ns  = $realtime;
    if (!m_axis_tready || !host_rst_n) quiet_since = core_cycle;

    roll = shuffle(host_state);
    case (host_mode)
      HOST_READY:  m_axis_tready <= checking;
      HOST_RANDOM: m_axis_tready <= checking && (roll[40:33] % 100 < ready_percent);
      default:     m_axis_tready <= 1'b0;
    endcase
  end

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic host_cycles(int count);
    repeat (count) @(posedge host_clk);
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    fork
      core_cycles(POWER_UP_CYCLES + 4);
      host_cycles(POWER_UP_CYCLES + 4);
    join
    @(negedge core_clk);
    checking = 1'b1;
    core_cycles(4);
    #0.31 host_rst_n = 1'b1;
    core_cycles(3);
    #0.17 core_rst_n = 1'b1;
    wait_ready(SWEEP_CYCLES + 2 * READY_SLACK);
  endtask

  task automatic wait_ready(int limit);
    longint start = core_cycle;
    do begin
      @(posedge core_clk);
      if (core_cycle - start > limit) fail($sformatf("s_axis_tready did not rise within %0d cycles", limit));
    end while (!s_axis_tready && !finished);
  endtask

  // Wait for an edge with a beat offered and s_axis_tready at a given level
  task automatic wait_ingress(bit ready);
    longint start = core_cycle;
    do begin
      @(posedge core_clk);
      if (core_cycle - start > 4000) fail($sformatf("no beat offered with s_axis_tready %b for 4000 cycles", ready));
    end while (!finished && !(s_axis_tvalid && s_axis_tready == ready));
  endtask

  task automatic wait_egress();
    longint start = host_cycle;
    do begin
      @(posedge host_clk);
      if (host_cycle - start > 4000) fail("no response transfer for 4000 host cycles");
    end while (!finished && !(m_axis_tvalid && m_axis_tready));
  endtask

  // Every owed response arrives and the ingress queue empties
  task automatic drain(int limit = 4000);
    longint last_progress = core_cycle;
    longint last_count = accepted_total + answered_total;
    int unsigned tag;
    while (!finished && (stimulus.size() > 0 || s_axis_tvalid || owed_count > 0)) begin
      @(posedge core_clk);
      if (accepted_total + answered_total != last_count) begin
        last_count = accepted_total + answered_total;
        last_progress = core_cycle;
      end else if (core_cycle - last_progress > limit) begin
        tag = 0;
        foreach (outstanding[key]) if (tag == 0 && outstanding[key].owed == OWED) tag = key;
        fail($sformatf("no progress for %0d cycles with %0d beats waiting and %0d responses owed%s", limit,
                       stimulus.size(), owed_count, tag != 0 ? {", first ", describe(outstanding[tag].data)} : ""));
      end
    end
  endtask

  task automatic idle(int cycles = IDLE_EDGES + 8);
    drain();
    core_cycles(cycles);
  endtask

  // Clear the queue at a falling edge, keeping a beat already offered
  task automatic clear_stimulus();
    @(negedge core_clk);
    if (s_axis_tvalid) stimulus = '{stimulus[0]};
    else stimulus.delete();
  endtask

  task automatic measure_rates(int warm_up, int window, output real events_per_cycle, output real responses_per_cycle);
    core_cycles(warm_up);
    if (stimulus.size() < window + 200) fail("the sustained stream is too short for the window");
    @(negedge core_clk);
    measured_accepts   = 0;
    measured_responses = 0;
    measure_left       = window;
    core_cycles(window + 2);
    events_per_cycle    = real'(measured_accepts) / window;
    responses_per_cycle = real'(measured_responses) / window;
  endtask

  task automatic measure_throughput(int warm_up);
    real events_per_cycle;
    real responses_per_cycle;
    measure_rates(warm_up, WINDOW_CYCLES, events_per_cycle, responses_per_cycle);
    $display("FIGURE events_per_cycle %0.4f", events_per_cycle);
    $display("FIGURE responses_per_cycle %0.4f", responses_per_cycle);
    if (events_per_cycle < MIN_RATE || responses_per_cycle < MIN_RATE)
      fail($sformatf("%0d beats accepted and %0d responses in %0d core cycles", measured_accepts,
                     measured_responses, WINDOW_CYCLES));
  endtask

  task automatic stop_core_clock();
    core_running = 1'b0;
    wait (!core_clk);
  endtask

  task automatic stop_host_clock();
    host_running = 1'b0;
    wait (!host_clk);
  endtask

  // Every owed, directed, timed and ordered response has come
  task automatic close_checks();
    idle();
    if (!finished && (outstanding.size() > 0 || owed_count > 0)) begin
      foreach (outstanding[tag]) if (outstanding[tag].owed == OWED && !finished)
        fail($sformatf("no response to %s", describe(outstanding[tag].data)));
    end
    if (!finished && case_response.size() > 0) fail($sformatf("%0d directed case responses missing", case_response.size()));
    if (!finished && (latency_floor.size() > 0 || ordered_tags.size() > 0))
      fail($sformatf("%0d timed and %0d ordered responses missing", latency_floor.size(), ordered_tags.size()));
    if (!finished) report_runs();
  endtask

  task automatic finish_run();
    close_checks();
    if (finished) return;
    if (drain_measured) $display("FIGURE mbist_start_to_last_response_ns %0.3f", drain_nearest_ns);
    $display("accepted %0d beats, checked %0d responses, %0d lost to resets", accepted_total, answered_total,
             accepted_total - answered_total);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // A case of a run starts from a reset of both domains, so it begins
  // between two edges and with the host accepting
  task automatic start_case(string name);
    if (checking) @(negedge core_clk);
    case_name     = name;
    case_accepted = accepted_total;
    case_answered = answered_total;
    host_mode     = HOST_READY;
    ready_percent = 100;
    gap_percent   = 0;
    ingress_hold  = 1'b0;
    $display("case %s", name);
  endtask

  task automatic finish_case();
    close_checks();
    if (finished) return;
    $display("case %s: accepted %0d beats, checked %0d responses, %0d lost to resets", case_name,
             accepted_total - case_accepted, answered_total - case_answered,
             (accepted_total - case_accepted) - (answered_total - case_answered));
    $display("CASE %s PASS", case_name);
    case_name = "";
  endtask

  // ==========================================================================
  // Directed cases from the reference model
  // ==========================================================================

  task automatic play_cases();
    logic [127:0] words [CASE_WORDS];
    int count;
    for (int number = 0; number < CASE_FILES; number++) begin
      string path = $sformatf("tests/cases/directed_%02d.hex", number);
      foreach (words[i]) words[i] = '1;
      $readmemh(path, words);
      if (words[0] > 128'((CASE_WORDS - 1) / 2)) begin
        fail($sformatf("%s is missing or has no beat count", path));
        return;
      end
      count = int'(words[0]);
      for (int i = 0; i < count; i++) begin
        case_response[words[2 * i + 1][95:64]] = words[2 * i + 2];
        send(words[2 * i + 1]);
      end
      drain();
    end
    $display("directed cases: %0d files played", CASE_FILES);
  endtask

  // ==========================================================================
  // Protocol model cases
  // ==========================================================================

  // Wait until the ingress queue is empty, then stay idle
  task automatic pause(int cycles);
    while (!finished && (stimulus.size() > 0 || s_axis_tvalid)) @(posedge core_clk);
    core_cycles(cycles);
    @(negedge core_clk);
  endtask

  // Each case runs on fresh counters: first and first + 8 share a bank,
  // first + 1 is in another. A probe is a fetch-add of 0 after 20 idle
  // cycles.
  task automatic probe(int first);
    pause(20);
    send_event(ADD, first, 0, '0);
    send_event(ADD, first + 8, 0, '0);
    send_event(ADD, first + 1, 0, '0);
    drain();
  endtask

  task automatic play_protocol_cases();
    int first = 1024;

    // PM-1 closing order
    host_mode = HOST_STALL;
    send_event(XOR, first, 0, 64'd1);
    send_event(XOR, first, 0, 64'd1);
    pause(40);
    send_event(ADD, first, 1, 64'd1);
    send_event(ADD, first, 0, 64'd1);
    pause(100);
    host_mode = HOST_READY;
    probe(first);
    first += 64;

    // PM-2 slot write
    for (int i = 0; i < 40; i++) send_event(ADD, first, 0, 64'd1);
    probe(first);
    first += 64;

    // PM-3 closed entry
    send_event(XOR, first, 0, 64'd3);
    send_event(ADD, first, 0, 64'd1);
    probe(first);
    first += 64;

    // PM-4 barrier behind an event
    send_event(ADD, first, 1, 64'd1);
    send_packet(HASH_SEED, 64'h5A5A);
    probe(first);
    first += 64;

    // PM-5 emit credit
    host_mode = HOST_STALL;
    send_event(XOR, first + 8, 0, 64'd1);
    send_event(ADD, first, 0, 64'd1);
    send_event(XOR, first, 0, 64'd1);
    send_event(ADD, first, 0, 64'd1);
    core_cycles(200);
    host_mode = HOST_READY;
    probe(first);
    first += 64;

    // PM-6 bypass
    send_event(ADD, first, 0, 64'd1);
    send_event(ADD, first, 0, 64'd2);
    send_event(ADD, first, 0, 64'd4);
    probe(first);
    first += 64;

    // PM-7 forwarding
    send_event(ADD, first, 0, 64'd5);
    send_event(XOR, first, 0, 64'd3);
    send_event(ADD, first, 0, 64'd5);
    probe(first);
    first += 64;

    // PM-8 aged entry
    for (int i = 0; i < 40; i++) send_event(XOR, first + 8, 0, 64'd1);
    probe(first);
    first += 64;

    // PM-9 bank port, one run for each gap
    for (int gap = 0; gap <= 6; gap++) begin
      send_event(XOR, first + 8, 0, 64'd1);
      if (gap > 0) pause(gap);
      send_event(ADD, first, 0, 64'd1);
      probe(first);
      first += 64;
    end

    // PM-10 write-back that is not superseded
    send_event(ADD, first, 0, 64'd1);
    send_event(XOR, first, 0, 64'd2);
    pause(10);
    probe(first);
    first += 64;

    // PM-11 missing cancellation
    send_event(ADD, first + 8, 0, 64'd1);
    send_event(ADD, first, 0, 64'd1);
    send_event(XOR, first, 0, 64'd1);
    send_event(ADD, first, 0, 64'd1);
    probe(first);
    first += 64;

    // PM-12 barrier with the egress held
    host_mode = HOST_STALL;
    send_event(ADD, first, 0, 64'd1);
    send_packet(HASH_SEED, 64'h0);
    core_cycles(50);
    host_mode = HOST_READY;
    probe(first);
    $display("protocol model cases: PM-1 to PM-12 played, PM-13 in the mbist run");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_smoke();
    power_up();
    play_cases();
    play_protocol_cases();
    for (int opcode = 0; opcode < 8; opcode++) begin
      send_event(opcode, 17 + opcode, 1, 64'h1111_0000_0000_0001 * (opcode + 1));
      send_event(opcode, 17 + opcode, 1, 64'hFFFF_FFFF_FFFF_FFF0);
      send_event(opcode, 1000 + opcode, opcode, 64'h8000_0000_0000_0000);
    end
    send_read_back(17, 8, 2);
    send_read_back(1000, 8, 3);
    finish_run();
  endtask

  task automatic run_random();
    logic [63:0] value;
    int counter;
    int hot [16];
    power_up();
    foreach (hot[i]) hot[i] = (i < 8) ? 8 * i + 3 : below(COUNTERS);
    gap_percent   = 15;
    host_mode     = HOST_RANDOM;
    ready_percent = 85;
    for (int i = 0; i < 4000; i++) begin
      value = draw();
      if (below(100) < 3) begin
        case (below(4))
          0: send_packet(HASH_SEED, value);
          1: send_packet(OPCODE_ENABLE, below(3) == 0 ? value : {value[63:6], 6'h3F});
          2: send_packet(BANK_MAP, below(4) == 0 ? value : {value[63:24], random_map()});
          default: send_packet(3 + below(5), value);
        endcase
      end else begin
        counter = below(2) == 0 ? hot[below(16)] : below(COUNTERS);
        send_event(below(100) < 6 ? 6 + below(2) : below(6), counter, below(8), operand());
      end
    end
    drain();
    host_mode = HOST_READY;
    send_packet(OPCODE_ENABLE, ENABLE_ALL);
    foreach (hot[i]) send_event(ADD, hot[i], 9, '0);
    drain();
    fill_table();
    finish_run();
  endtask

  // Five context and counter pairs in every table set, each taking short
  // bursts of one opcode, so that every way holds an entry with several
  // records while other ways allocate
  task automatic fill_table();
    int pair_context [40];
    int pair_counter [40];
    int pair_opcode [40];
    int pick;
    foreach (pair_context[i]) begin
      pair_counter[i] = 700 + 3 * i;
      pair_opcode[i]  = below(6);
      pair_context[i] = 500;
      while (table_set(pair_context[i], pair_counter[i], '0) != i % 8) pair_context[i]++;
    end
    ready_percent = 90;
    host_mode = HOST_RANDOM;
    for (int burst = 0; burst < 1200; burst++) begin
      pick = below(40);
      if (below(10) == 0) pair_opcode[pick] = below(6);
      repeat (1 + below(4)) send_event(pair_opcode[pick], pair_counter[pick], pair_context[pick], operand());
    end
    drain();
    host_mode = HOST_READY;
    foreach (pair_counter[i]) send_event(ADD, pair_counter[i], 9, '0);
  endtask

  function automatic void record_pattern(string name, real events_per_cycle, real responses_per_cycle);
    pattern_names.push_back(name);
    pattern_events.push_back(events_per_cycle);
    pattern_responses.push_back(responses_per_cycle);
    $display("FIGURE %s_events_per_cycle %0.4f", name, events_per_cycle);
    $display("FIGURE %s_responses_per_cycle %0.4f", name, responses_per_cycle);
  endfunction

  // The run's figures are the lowest over its patterns, and every pattern
  // must reach the rate
  function automatic void report_patterns();
    real   lowest_events    = pattern_events[0];
    real   lowest_responses = pattern_responses[0];
    string slow             = "";
    foreach (pattern_names[i]) begin
      if (pattern_events[i] < lowest_events) lowest_events = pattern_events[i];
      if (pattern_responses[i] < lowest_responses) lowest_responses = pattern_responses[i];
      if (pattern_events[i] < MIN_RATE || pattern_responses[i] < MIN_RATE)
        slow = {slow, slow == "" ? "" : ", ", $sformatf("%s %0.4f and %0.4f", pattern_names[i], pattern_events[i],
                                                         pattern_responses[i])};
    end
    $display("FIGURE events_per_cycle %0.4f", lowest_events);
    $display("FIGURE responses_per_cycle %0.4f", lowest_responses);
    if (slow != "") fail($sformatf("beats and responses a cycle below %0.3f: %s", MIN_RATE, slow));
  endfunction

  // Several contexts in turn on counter 333 or on every counter in turn,
  // with adds or with any operation, and the rest of the stream dropped
  // after the window
  task automatic sustained_pattern(string name, int contexts, int stride, bit any_opcode, bit all_counters = 1'b0);
    for (int i = 0; i < PATTERN_BEATS; i++)
      send_event(any_opcode ? below(6) : ADD, all_counters ? i % COUNTERS : PATTERN_COUNTER,
                 (stride * (i % contexts)) % 65536, operand());
    finish_pattern(name);
  endtask

  // Adds from 300 new contexts in turn, on counter 333 or on the banks in
  // turn, mixed with beats that repeat the context and counter of one of
  // the last reach new events. A beat repeats when it is among the last
  // returning beats of every period, or when a one-in-chance draw picks it.
  task automatic mixed_pattern(string name, int stride, bit banks_in_turn, int period, int returning, int chance,
                               int reach);
    int fresh = 0;
    int pick;
    for (int i = 0; i < PATTERN_BEATS; i++) begin
      if (fresh > 0 && ((period > 0 && i % period >= period - returning) || (chance > 0 && below(chance) == 0)))
        pick = fresh - 1 - below(reach < fresh ? reach : fresh);
      else
        pick = fresh++;
      send_event(ADD, banks_in_turn ? pick % COUNTERS : PATTERN_COUNTER, (stride * (pick % 300)) % 65536, operand());
    end
    finish_pattern(name);
  endtask

  // New contexts on the banks in turn, with an add to counter 77 from
  // context 0x4321 in the first beat of every period
  task automatic hot_counter_pattern(string name, int stride, int period);
    int fresh = 0;
    for (int i = 0; i < PATTERN_BEATS; i++) begin
      if (i % period == 0) begin
        send_event(ADD, 77, 16'h4321, operand());
      end else begin
        send_event(ADD, fresh % COUNTERS, (stride * (fresh % 300)) % 65536, operand());
        fresh++;
      end
    end
    finish_pattern(name);
  endtask

  // Measure a queued pattern and drop the rest of its stream
  task automatic finish_pattern(string name);
    real events_per_cycle;
    real responses_per_cycle;
    measure_rates(PATTERN_WARM_UP, PATTERN_WINDOW, events_per_cycle, responses_per_cycle);
    record_pattern(name, events_per_cycle, responses_per_cycle);
    clear_stimulus();
    drain();
  endtask

  task automatic run_hot();
    real events_per_cycle;
    real responses_per_cycle;
    power_up();
    for (int i = 0; i < 5600; i++) send_event(ADD, 77, 5, operand());
    measure_rates(800, WINDOW_CYCLES, events_per_cycle, responses_per_cycle);
    record_pattern("hot_one_context", events_per_cycle, responses_per_cycle);
    send_read_back(77, 1, 5);
    drain();
    age_phases();
    feed_phases();

    // Contexts that come back near the entry age, and one new context in
    // every event
    sustained_pattern("hot_contexts32", 32, 1, 1'b0);
    sustained_pattern("hot_stride9_contexts32", 32, 9, 1'b0);
    sustained_pattern("hot_stride9_contexts1000", 1000, 9, 1'b0);
    sustained_pattern("hot_random_opcodes", 8, 1, 1'b1);
    send_read_back(PATTERN_COUNTER, 1, 5);
    drain();

    // A new context in nearly every event, which makes S2 close a victim of
    // its own in most cycles. The strides load the table sets unevenly (257
    // sends 271 of every 300 events to four sets), and the last two patterns
    // take the banks in turn.
    sustained_pattern("new_contexts_stride257", 300, 257, 1'b0);
    sustained_pattern("new_contexts_stride513", 1000, 513, 1'b0);
    sustained_pattern("new_contexts_stride129", 300, 129, 1'b0);
    sustained_pattern("new_contexts_random_opcodes", 1000, 7, 1'b1);
    sustained_pattern("new_contexts_banks_in_turn", 300, 1, 1'b0, 1'b1);
    sustained_pattern("new_contexts_stride257_banks_in_turn", 300, 257, 1'b0, 1'b1);
    send_read_back(0, COUNTERS, 5);
    drain();

    // New contexts mixed with returning events and hot counter updates
    mixed_pattern("mixed_stride257_every9th_returning", 257, 1'b0, 9, 1, 0, 1);
    mixed_pattern("mixed_stride257_returning_one_in8", 257, 1'b0, 0, 0, 8, 8);
    mixed_pattern("mixed_stride257_returning_bursts12", 257, 1'b0, 72, 12, 0, 8);
    mixed_pattern("mixed_stride1_returning_bursts9", 1, 1'b0, 72, 9, 0, 8);
    send_read_back(PATTERN_COUNTER, 1, 5);
    drain();
    mixed_pattern("mixed_stride1_banks_in_turn_returning_bursts12", 1, 1'b1, 72, 12, 0, 8);
    mixed_pattern("mixed_stride257_banks_in_turn_returning_one_in5", 257, 1'b1, 0, 0, 5, 8);
    hot_counter_pattern("mixed_stride257_banks_in_turn_hot_every4th", 257, 4);
    send_read_back(0, COUNTERS, 5);
    drain();
    report_patterns();
    finish_run();
  endtask

  // First context at or above start whose event to counter lands in set
  function automatic int context_in_set(int counter, int set, logic [15:0] seed, int start);
    int context_number = start;
    while (table_set(context_number, counter, seed) != set) context_number++;
    return context_number;
  endfunction

  // One tag at one event a cycle in each way of each set. Its entry takes
  // every event until it expires 32 cycles after allocation, since no other
  // close applies, so the first event cannot be answered sooner. Events to
  // other counters of the set first take the lower ways.
  task automatic age_phases();
    int counter = 1400;
    int context_number;
    int unsigned first_tag;
    for (int set = 0; set < 8; set++) begin
      for (int way = 0; way < 4; way++) begin
        for (int i = 0; i < way; i++) begin
          send_event(ADD, counter, context_in_set(counter, set, '0, 40), operand());
          counter++;
        end
        context_number = context_in_set(counter, set, '0, 40);
        first_tag = next_tag;
        latency_floor[first_tag] = AGE_CYCLES;
        latency_ceiling[first_tag] = 2 * AGE_CYCLES;
        latency_seen[first_tag] = -1;
        for (int i = 0; i < 40; i++) send_event(ADD, counter, context_number, operand());
        counter++;
        drain();
        $display("age phase set %0d way %0d: first event answered after %0d cycles", set, way, latency_seen[first_tag]);
      end
    end
  endtask

  // Feed close of every way of every set. A stream of one context and
  // counter puts a beat in S2 in every cycle. It changes opcode every second
  // beat, so its entries close at once and the builder is idle by the time
  // a probe closes. Its last entry opens one beat ahead of the probe group
  // and takes the rest of the stream, in the set opposite the probe's, so it
  // is too young for the feed close while the group passes S2 and is in S2's
  // set afterwards. Fillers take the ways below the probe. A probe beyond
  // the last way evicts the oldest filler and is timed all the same. Fixed
  // operands take nothing from the random stream of the later patterns.
  task automatic feed_phases();
    int stream_context;
    int counter;
    int unsigned timed;
    longint fastest;
    longint slowest;
    for (int set = 0; set < 8; set++) begin
      stream_context = context_in_set(FEED_STREAM, set ^ 4, '0, 800);
      fastest = LATENCY_BOUND;
      slowest = 0;
      for (int way = 0; way < FEED_WAYS; way++) begin
        for (int i = 0; i < FEED_LEAD; i++) send_event((i / 2) % 2 ? XOR : ADD, FEED_STREAM, stream_context, 64'(way + 1));
        send_event(ADD, FEED_STREAM, stream_context, 64'(way + 1));

        // Fillers, then the probe
        for (int i = 0; i <= way; i++) begin
          counter = FEED_COUNTER + i;
          timed = next_tag;
          send_event(ADD, counter, context_in_set(counter, set, '0, 900), 64'(way + 1));
        end
        latency_floor[timed] = FEED_FLOOR;
        latency_ceiling[timed] = FEED_CEILING;
        latency_seen[timed] = -1;

        repeat (FEED_TAIL) send_event(ADD, FEED_STREAM, stream_context, 64'(way + 1));
        drain();
        if (latency_seen[timed] < fastest) fastest = latency_seen[timed];
        if (latency_seen[timed] > slowest) slowest = latency_seen[timed];
      end
      $display("feed close set %0d: probes answered after %0d to %0d cycles", set, fastest, slowest);
    end
  endtask

  // Throughput, then the starvation probe (one event to counter 8 while
  // counter 0, in the same bank, takes an update every cycle), merging and
  // contention in one bank
  task automatic run_contexts();
    power_up();
    for (int i = 0; i < 5600; i++) send_event(ADD, 9, i % 64, operand());
    measure_throughput(800);
    drain();
    for (int i = 0; i < 2400; i++) begin
      if (i == 1200) begin
        probe_tag = next_tag;
        send_event(ADD, 8, 99, 64'h0000_0000_0000_0888);
      end
      send_event(ADD, 0, i % 64, operand());
    end
    drain();
    if (probe_latency < 0) fail("the starvation probe got no response");
    else $display("starvation probe: counter 8 answered after %0d core cycles", probe_latency);
    send_read_back(0, 16, 100);
    drain();
    bank_merging();
    bank_contention();
    bank_rotations();
    pass_limit();
    finish_run();
  endtask

  // Eight contexts, each on its own counter of bank 0 and in its own table
  // set, merge in the table, so the bank row keeps up at one beat a cycle
  task automatic bank_merging();
    int owner [8];
    longint taken;
    longint start;
    real rate;
    foreach (owner[set]) begin
      owner[set] = 200;
      while (table_set(owner[set], 8 * set, '0) != set) owner[set]++;
    end
    for (int i = 0; i < 3600; i++) send_event(i % 3 == 2 ? UMAX : ADD, 8 * (i % 8), owner[i % 8], operand());
    core_cycles(600);
    taken = accepted_total;
    start = core_cycle;
    core_cycles(2048);
    rate = real'(accepted_total - taken) / (core_cycle - start);
    $display("eight merging counters in one bank: %0.4f beats a cycle", rate);
    if (rate < MIN_RATE) fail($sformatf("%0.4f beats a cycle with eight merging counters in one bank", rate));
    drain();
  endtask

  // Three to six counters of bank 0 updated in turn, so that the bank is
  // written back in consecutive cycles, with events to other counters of
  // that bank; every response is held to the latency bound
  task automatic bank_contention();
    int width;
    for (int shape = 0; shape < 8; shape++) begin
      width = 3 + shape % 4;
      for (int i = 0; i < 900; i++) begin
        if (i % 150 == 75) send_event(ADD, 8 * (40 + shape), 300 + i, operand());
        if (shape < 4) send_event((i / width) % 2 ? XOR : ADD, 16 * (i % width), 7, operand());
        else send_event(below(3) == 0 ? SMAX : ADD, 16 * (i % width), i % 64, operand());
      end
      drain();
    end
    send_read_back(0, 512, 101);
  endtask

  // Counters of one bank updated in turn, each event closing the entry of
  // its counter by an opcode change, with a probe to another counter of the
  // probe bank. The probe's first event is closed at once by its second.
  task automatic bank_rotation(int width, int rotation_bank, int probe_bank, output longint latency [2]);
    int unsigned probe_first;
    for (int i = 0; i < 1600; i++) begin
      if (i == 100) begin
        probe_first = next_tag;
        latency_seen[probe_first] = -1;
        latency_seen[probe_first + 1] = -1;
        send_event(ADD, 8 * 90 + probe_bank, 12, operand());
        send_event(XOR, 8 * 90 + probe_bank, 12, operand());
      end
      send_event((i / width) % 2 ? XOR : ADD, 16 * (i % width) + rotation_bank, 7, operand());
    end
    drain();
    latency[0] = latency_seen[probe_first];
    latency[1] = latency_seen[probe_first + 1];
    $display("rotation of %0d counters in bank %0d: probe to bank %0d answered after %0d and %0d cycles", width,
             rotation_bank, probe_bank, latency[0], latency[1]);
  endtask

  // Four counters of one bank in turn keep it written every cycle, so only
  // the pass limit lets the probe in. Two counters in turn cancel their own
  // earlier write-backs and leave the bank free, so the probe is answered as
  // if they were in another bank, within the jitter of the host crossing.
  task automatic bank_rotations();
    longint apart [2];
    longint shared [2];
    bank_rotation(4, 0, 0, shared);
    bank_rotation(2, 1, 0, apart);
    bank_rotation(2, 0, 0, shared);
    foreach (shared[i]) begin
      if (shared[i] > apart[i] + CROSSING_SLACK || shared[i] < apart[i] - CROSSING_SLACK)
        fail($sformatf("probe answered after %0d cycles with two counters of its bank in turn, %0d with them in another",
                       shared[i], apart[i]));
    end
  endtask

  // Each event changes the opcode of its context and counter, so it closes
  // the entry of the event before it. Entries therefore enter the retire
  // queue in the arrival order of the events that close them.
  function automatic void send_in_turn(int opcode, int counter, int context_number);
    int unsigned pair = {16'(context_number), 16'(counter)};
    if (open_entry.exists(pair)) closing_order.push_back(open_entry[pair]);
    open_entry[pair] = next_tag;
    pass_checked[next_tag] = 1'b1;
    send_event(opcode, counter, context_number, operand());
  endfunction

  // Four to six counters of bank 0 in turn keep the bank written every
  // cycle, and one to three probe counters of bank 0 take an event every 6
  // to 17 beats, each of which needs a read. A probe held as the oldest entry
  // fills retire-queue slots 5 to 7 behind it. No counter waits 32 cycles
  // for its next event, so no entry closes by age. The rounds must reach the
  // pass limit and never exceed it.
  task automatic pass_limit();
    int width;
    int probes;
    int probe_counter [3];
    int probe_due [3];
    int probe_opcode [3];
    most_passes = 0;
    for (int round = 0; round < PASS_ROUNDS; round++) begin
      width  = 4 + below(3);
      probes = 1 + below(3);
      open_entry.delete();
      foreach (probe_counter[k]) begin
        probe_counter[k] = 8 * (100 + 10 * round + k);
        probe_due[k]     = below(16);
        probe_opcode[k]  = ADD;
      end
      for (int i = 0; i < 300; i++) begin
        for (int k = 0; k < probes; k++) begin
          if (i == probe_due[k]) begin
            send_in_turn(probe_opcode[k], probe_counter[k], 12);
            probe_opcode[k] = probe_opcode[k] == ADD ? XOR : ADD;
            probe_due[k]    = i + 6 + below(12);
          end
        end
        send_in_turn((i / width) % 2 ? XOR : ADD, 16 * (i % width), 7);
      end

      // The barrier closes the last entry of each counter
      send_packet(HASH_SEED, 64'h0);
      drain();
    end
    $display("pass limit: %0d rounds, most passes of an oldest entry %0d", PASS_ROUNDS, most_passes);
    if (!finished && most_passes != PASS_LIMIT) fail("no entry reached the pass limit");
  endtask

  task automatic run_alternate();
    power_up();
    for (int i = 0; i < 5600; i++) send_event(i % 2 == 0 ? ADD : XOR, 21, 3, operand());
    measure_throughput(800);
    send_read_back(21, 1, 3);
    finish_run();
  endtask

  // The virus is replayed from its generated beats, so that a chip-level
  // power flow drives exactly the stream simulated here. A missing file
  // stops the run rather than falling back to another stream.
  task automatic run_workload();
    localparam string VIRUS_FILE  = "tests/cases/virus_ingress.hex";
    localparam int    VIRUS_WORDS = 4096;
    localparam int    VIRUS_BEATS = 5600;
    logic [127:0] virus [VIRUS_WORDS];
    int count = 0;

    // Beats until the first unwritten word
    foreach (virus[i]) virus[i] = '1;
    $readmemh(VIRUS_FILE, virus);
    while (count < VIRUS_WORDS && virus[count] != '1) count++;
    if (count == 0) $fatal(1, "%s is missing or holds no beat", VIRUS_FILE);

    power_up();
    for (int i = 0; i < VIRUS_BEATS; i++) send(virus[i % count]);
    measure_throughput(800);
    $display("FIGURE window_start_ns %0.3f", measure_start_ns);
    $display("FIGURE window_end_ns %0.3f", measure_end_ns);
    finish_run();
  endtask

  // Configuration packets right behind events to the counters they affect
  task automatic run_config();
    logic [23:0] swapped = swap_banks(MAP_IDENTITY, 3, 4);
    logic [23:0] duplicate = MAP_IDENTITY;
    power_up();

    // Hash seed
    for (int i = 0; i < 40; i++) send_event(i % 3 == 0 ? XOR : ADD, 3, 1 + i % 2, operand());
    send_packet(HASH_SEED, 64'h1234);
    for (int i = 0; i < 40; i++) send_event(ADD, 3, 1 + i % 2, operand());
    send_packet(HASH_SEED, 64'hFFFF_FFFF_FFFF_FFFF);
    send_event(ADD, 3, 1, 64'd5);
    send_packet(HASH_SEED, 64'h0);

    // Opcode enables
    send_event(ADD, 5, 7, 64'd100);
    send_packet(OPCODE_ENABLE, 64'h3E);
    send_event(ADD, 5, 7, 64'd1);
    send_event(XOR, 5, 7, 64'hF);
    send_event(ADD, 5, 7, 64'd2);
    send_packet(OPCODE_ENABLE, 64'h1F);
    send_event(XOR, 5, 7, 64'hF0);
    send_event(ADD, 5, 7, 64'd3);
    send_packet(OPCODE_ENABLE, 64'hFFFF_FFFF_FFFF_FFFF);
    send_event(XOR, 5, 7, 64'hF00);

    // Bank map swap of banks 3 and 4 right behind an event to counter 3
    for (int i = 0; i < 64; i++) begin
      send_event(ADD, 3, 1, 64'd1);
      send_event(ADD, 4 + 8 * (i % 4), 2, 64'h100);
    end
    send_event(ADD, 3, 1, 64'h30);
    send_packet(BANK_MAP, {40'h0, swapped});
    send_event(ADD, 3, 1, '0);
    send_event(ADD, 4, 2, '0);
    send_event(ADD, 11, 3, '0);
    send_event(ADD, 12, 3, '0);
    for (int i = 0; i < 32; i++) send_event(ADD, 3 + (i % 2), 1 + (i % 2), 64'h7);
    send_event(ADD, 4, 2, 64'h40);
    send_packet(BANK_MAP, {40'hAB_CDEF_0123, MAP_IDENTITY});
    send_read_back(3, 10, 4);

    // A map with two equal fields is rejected
    duplicate[3 * 5 +: 3] = 3'd2;
    send_event(ADD, 3, 1, 64'h3);
    send_packet(BANK_MAP, {40'h0, duplicate});
    send_read_back(0, 8, 4);

    // Register selects 3 to 7
    for (int select = 3; select < 8; select++) begin
      send_event(ADD, 3, 1, 64'(select));
      send_packet(select, draw());
    end
    send_read_back(3, 1, 1);
    drain();

    // Random packets right behind bursts to a few counters
    for (int round = 0; round < 40; round++) begin
      for (int i = 0; i < 30; i++) send_event(below(6), below(2) == 0 ? 3 + 8 * below(4) : below(32), below(4), operand());
      case (below(5))
        0: send_packet(HASH_SEED, draw());
        1: send_packet(OPCODE_ENABLE, {58'h0, 6'h3F & ~(6'h1 << below(6))});
        2: send_packet(BANK_MAP, {40'h0, random_map()});
        3: send_packet(BANK_MAP, {40'h0, swap_banks(MAP_IDENTITY, below(8), below(8)) ^ 24'h000007});
        default: send_packet(3 + below(5), draw());
      endcase
      if (round % 8 == 7) send_packet(OPCODE_ENABLE, ENABLE_ALL);
    end
    send_packet(OPCODE_ENABLE, ENABLE_ALL);
    send_packet(BANK_MAP, {40'h0, MAP_IDENTITY});
    send_read_back(0, 32, 5);
    drain();

    // Barrier close order under the seed values that move each set bit
    barrier_order(16'h0000);
    barrier_order(16'hFFFF);
    for (int bit_number = 0; bit_number < 16; bit_number++) barrier_order(16'h1 << bit_number);
    send_packet(HASH_SEED, 64'h0);
    finish_run();
  endtask

  // One event in each table set, each to a counter of its own bank, offered
  // out of set order. A barrier closes the entries in set order, and with
  // no bank shared they issue, build and leave in that order.
  task automatic barrier_order(logic [15:0] seed);
    int set_order [8] = '{5, 2, 7, 0, 3, 6, 1, 4};
    int unsigned set_tag [8];
    int counter;
    send_packet(HASH_SEED, {48'h0, seed});
    foreach (set_order[i]) begin
      counter = 8 * (180 + i) + set_order[i];
      set_tag[set_order[i]] = next_tag;
      send_event(ADD, counter, context_in_set(counter, set_order[i], seed, 600), operand());
    end
    pause(6);
    foreach (set_tag[set]) ordered_tags.push_back(set_tag[set]);
    send_packet(HASH_SEED, {48'h0, seed});
    drain();
  endtask

  // Disabled and reserved opcodes between enabled events of one context and counter
  task automatic run_refuse();
    logic [5:0] mask;
    power_up();
    send_packet(OPCODE_ENABLE, 64'h15);
    for (int i = 0; i < 1500; i++) send_event(below(8), 50, 4, operand());
    for (int block = 0; block < 12; block++) begin
      mask = draw();
      send_packet(OPCODE_ENABLE, {58'h0, mask});
      for (int i = 0; i < 100; i++) send_event(below(8), 60 + below(4), below(8), operand());
    end
    send_packet(OPCODE_ENABLE, ENABLE_ALL);
    for (int i = 0; i < 600; i++) send_event(6 + below(2), 70, 4, operand());
    for (int i = 0; i < 200; i++) send_event(i % 3 == 0 ? 7 : ADD, 71, 4, 64'(i));
    send_read_back(50, 24, 6);
    finish_run();
  endtask

  // Long stretches of m_axis_tready low under virus and hot-counter traffic
  task automatic stall(int cycles);
    longint taken;
    stall_intake = 0;
    host_mode = HOST_STALL;
    core_cycles(cycles);
    if (stall_intake > STALL_INTAKE) fail($sformatf("%0d beats accepted while the host held m_axis_tready low", stall_intake));
    if (s_axis_tready && stimulus.size() > 0)
      fail($sformatf("s_axis_tready still high after %0d cycles of egress backpressure", cycles));
    host_mode = HOST_READY;
    taken = accepted_total;
    core_cycles(LATENCY_BOUND * 2);
    if (accepted_total == taken && stimulus.size() > 0) fail("ingress did not resume after the host accepted again");
  endtask

  task automatic run_backpressure();
    power_up();
    send_virus(9000);
    core_cycles(300);
    stall(3000);
    core_cycles(400);
    stall(2000);
    host_mode = HOST_RANDOM;
    ready_percent = 50;
    core_cycles(1000);
    host_mode = HOST_READY;
    drain();
    for (int i = 0; i < 6000; i++) send_event(i % 5 == 4 ? XOR : ADD, 555, i % 5 == 3 ? 9 : 2, operand());
    core_cycles(200);
    stall(2500);
    ready_percent = 20;
    host_mode = HOST_RANDOM;
    core_cycles(1500);
    host_mode = HOST_READY;
    drain();
    for (int i = 0; i < 9000; i++) begin
      case (i % 4)
        0: send_event(ADD, 600, 4, operand());
        1: send_event(XOR, 600, 4, operand());
        2: send_event(i % 8 == 2 ? UMAX : SMAX, 600, 5, operand());
        default: send_event(OR, 600 + 8 * (i % 3), 4, operand());
      endcase
    end
    core_cycles(100);
    for (int duty = 10; duty <= 70; duty += 20) begin
      ready_percent = duty;
      host_mode = HOST_RANDOM;
      core_cycles(800);
      stall(600);
    end
    host_mode = HOST_READY;
    drain();
    send_read_back(555, 1, 2);
    send_read_back(600, 24, 2);
    finish_run();
  endtask

  // Core reset in mid-traffic at each phase of an ingress handshake. Each
  // reset is followed by a read-back of all counters, whose first beat is
  // offered before the sweep ends and so is taken in the first ready cycle.
  task automatic run_core_reset();
    longint taken;
    power_up();
    for (int phase = 0; phase < 7; phase++) begin
      if (phase == 6) begin
        idle();
        test_mode = 1'b1;
      end
      send_packet(HASH_SEED, draw());
      send_packet(OPCODE_ENABLE, 64'h1F);
      send_packet(BANK_MAP, {40'h0, swap_banks(MAP_IDENTITY, 2, 5)});
      send_virus(400);
      for (int i = 0; i < 200; i++) send_event(i % 2 ? XOR : ADD, 1234, 7, draw());
      core_cycles(150);
      case (phase)
        0: begin
          wait_ingress(1'b1);
          #0.05 core_rst_n = 1'b0;
        end
        1: begin
          wait_ingress(1'b1);
          #(core_period - 0.05) core_rst_n = 1'b0;
        end
        2: begin
          ingress_hold = 1'b1;
          core_cycles(3);
          #(core_period * 0.4) core_rst_n = 1'b0;
        end
        3: begin
          host_mode = HOST_STALL;
          wait_ingress(1'b0);
          #(core_period * 0.7) core_rst_n = 1'b0;
        end
        4, 5: begin
          stop_host_clock();
          core_cycles(20);
          #(core_period * 0.3) core_rst_n = 1'b0;
        end
        default: begin
          wait_ingress(1'b1);
          #(core_period * 0.3) core_rst_n = 1'b0;
        end
      endcase
      core_cycles(POWER_UP_CYCLES + 4);
      host_mode = HOST_READY;
      clear_stimulus();
      ingress_hold = 1'b0;
      send_read_back(0, COUNTERS, 16'h0BAC);

      // Registers back at their reset values: XOR enabled, identity map
      send_event(XOR, 2, 9, 64'h22);
      send_event(ADD, 5, 9, 64'h55);
      send_packet(BANK_MAP, {40'h0, MAP_IDENTITY});
      send_read_back(0, 8, 9);
      #(core_period * 0.55) core_rst_n = 1'b1;
      if (phase == 5) begin
        core_cycles(300);
        host_running = 1'b1;
      end
      wait_ready(SWEEP_CYCLES + 2 * READY_SLACK);
      if (phase == 4) begin
        taken = accepted_total;
        core_cycles(600);
        if (accepted_total == taken) fail("no beat accepted after the core reset while host_clk was stopped");
        host_running = 1'b1;
      end
      drain();
      if (!finished && first_accept_after_release != ready_after_release)
        fail($sformatf("after the core reset the first beat was taken at cycle %0d, s_axis_tready rose at %0d",
                       first_accept_after_release, ready_after_release));
      $display("core reset phase %0d: ready %0d cycles after release", phase, ready_after_release - release_cycle);
      if (test_mode) begin
        idle();
        test_mode = 1'b0;
      end
    end
    finish_run();
  endtask

  // Host reset in mid-traffic. Every counter is used by one context here,
  // so the updates of lost responses are placed in arrival order.
  task automatic host_reset_phases();
    longint taken;
    longint window_start;
    send_packet(OPCODE_ENABLE, 64'h3D);
    for (int phase = 0; phase < 6; phase++) begin
      if (phase == 5) begin
        idle();
        test_mode = 1'b1;
      end
      if (phase % 2 == 0) send_virus(1500);
      else for (int i = 0; i < 1500; i++) send_event(i % 2 ? XOR : ADD, 1234, 7, draw());
      core_cycles(300);
      if (phase == 1) begin
        host_mode = HOST_STALL;
        core_cycles(400);
      end
      if (phase == 2) stop_core_clock();
      case (phase)
        3: begin
          wait_egress();
          #(HOST_PERIOD - 0.03);
        end
        4: begin
          @(posedge host_clk);
          #0.03;
        end
        default: #0.37;
      endcase
      host_rst_n = 1'b0;
      host_resetting = 1'b1;
      mark_dropped(DROP_HOST);
      host_mode = HOST_READY;
      if (phase == 2) begin
        host_cycles(30);
        #0.4 host_rst_n = 1'b1;
        host_cycles(30);
        core_running = 1'b1;
      end else begin
        core_cycles(64);
        taken = accepted_total;
        window_start = core_cycle;
        host_cycles(300);
        if (accepted_total - taken < (core_cycle - window_start) * 99 / 100)
          fail($sformatf("%0d beats accepted in %0d core cycles of host reset", accepted_total - taken,
                         core_cycle - window_start));
        clear_stimulus();
        for (int i = 0; i < 12; i++) send_event(6 + i % 2, 1234, 7, 64'(i));
        if (phase % 2 == 0) send_virus(400);
        else for (int i = 0; i < 400; i++) send_event(i % 2 ? XOR : ADD, 1234, 7, draw());
        #0.21 host_rst_n = 1'b1;
      end
      drain();
      send_packet(HASH_SEED, draw());
      send_read_back(0, COUNTERS, 16'h0BAC);
      send_event(SMAX, 3, 16'h0BAC, 64'h7);
      drain();
      $display("host reset phase %0d: %0d responses lost so far", phase, dropped_total);
      if (test_mode) begin
        idle();
        test_mode = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Short host resets
  // ==========================================================================

  // Time from t to the nearest rising edge of a running clock
  function automatic real edge_distance(realtime t, realtime last_edge, real period);
    real offset = t - last_edge;
    while (offset >= period) offset -= period;
    return offset < period - offset ? offset : period - offset;
  endfunction

  task automatic clear_of_core();
    while (edge_distance($realtime, core_edge_ns, core_period) < EDGE_CLEARANCE) #(EDGE_CLEARANCE / 2.0);
  endtask

  task automatic clear_of_host();
    while (edge_distance($realtime, host_edge_ns, host_period) < EDGE_CLEARANCE) #(EDGE_CLEARANCE / 2.0);
  endtask

  // A new host period takes effect at the next falling edge. At the core
  // period the host edges keep their offset to the core edges, so the
  // first one after the change is placed clear of them.
  task automatic set_host_period(real period);
    if (period == host_period) return;
    do @(posedge host_clk);
    while (period == core_period
           && edge_distance($realtime + (host_period + period) / 2.0, core_edge_ns, core_period) < 2 * EDGE_CLEARANCE);
    #(EDGE_CLEARANCE) host_period = period;
    host_cycles(2);
  endtask

  // Refused events at the even edges after the release, the fourth among
  // them, since their responses reach the FIFO first
  function automatic void send_alternating(int count);
    for (int i = 0; i < count; i++) begin
      if (i % 2 == 1) send_event(6 + (i / 2) % 2, SHORT_COUNTER, SHORT_CONTEXT, operand());
      else send_event(ADD, SHORT_COUNTER, SHORT_CONTEXT, operand());
    end
  endfunction

  task automatic lower_host_reset();
    host_rst_n = 1'b0;
    host_resetting = 1'b1;
    mark_dropped(DROP_HOST);
  endtask

  // The first beat goes on the bus together with the rise of host_rst_n,
  // so that a beat is offered in every core cycle from the release on
  task automatic release_host(int beats);
    send_alternating(beats);
    host_rst_n    = 1'b1;
    s_axis_tdata  = stimulus[0];
    s_axis_tvalid = 1'b1;
  endtask

  // A configuration packet taken a few cycles before the reset, whose
  // response may be lost
  task automatic packet_before_reset();
    send_packet(HASH_SEED, draw());
    pause(3);
  endtask

  // Every owed response once host_clk runs. Missing ones are listed by the
  // core edge of their acceptance, the first edge after host_rst_n rose
  // being +1.
  task automatic expect_owed(int limit);
    longint      last_progress = core_cycle;
    longint      last_count    = accepted_total + answered_total;
    int          missing       = 0;
    int          refused       = 0;
    longint      first_edge    = 0;
    longint      last_edge     = 0;
    int unsigned first_tag     = 0;

    while (!finished && (stimulus.size() > 0 || s_axis_tvalid || owed_count > 0)
           && core_cycle - last_progress <= limit) begin
      @(posedge core_clk);
      if (accepted_total + answered_total != last_count) begin
        last_count    = accepted_total + answered_total;
        last_progress = core_cycle;
      end
    end
    if (finished || (owed_count == 0 && stimulus.size() == 0 && !s_axis_tvalid)) return;
    if (owed_count == 0) begin
      fail($sformatf("%0d beats not taken in %0d cycles after the host reset", stimulus.size(), limit));
      return;
    end

    foreach (outstanding[tag]) begin
      if (outstanding[tag].owed != OWED) continue;
      last_edge = outstanding[tag].accepted_at - host_release_cycle + 1;
      if (missing == 0) begin
        first_edge = last_edge;
        first_tag  = tag;
      end
      missing++;
      if (outstanding[tag].status == REFUSED) refused++;
    end
    fail({$sformatf("%0d responses never offered, to beats taken at core edges +%0d to +%0d after host_rst_n rose",
                    missing, first_edge, last_edge),
          $sformatf(" (%0d refused, %0d adds), the first to %s", refused, missing - refused,
                    describe(outstanding[first_tag].data))});
  endtask

  // A packet then passes over the lost responses, and a read-back holds the
  // counter to every update
  task automatic settle_short_reset();
    expect_owed(2000);
    send_packet(HASH_SEED, 64'h0);
    send_event(ADD, SHORT_COUNTER, SHORT_CONTEXT, '0);
    drain();
    set_host_period(HOST_PERIOD);
  endtask

  // host_rst_n falls between two host edges and rises after the given
  // number of them has sampled it low. host_clk then stops for 1,000 core
  // cycles.
  task automatic stopped_pulse(real period, int edges, bit packet);
    set_host_period(period);
    idle();
    if (packet) packet_before_reset();
    clear_of_host();
    lower_host_reset();
    host_cycles(edges);
    stop_host_clock();
    clear_of_core();
    release_host(STOPPED_BEATS);
    core_cycles(STOP_CYCLES);
    host_running = 1'b1;
    settle_short_reset();
  endtask

  // host_clk slower than core_clk and running throughout, with host_rst_n
  // sampled low at exactly two edges
  task automatic slow_pulse(real period, bit packet);
    set_host_period(period);
    idle();
    if (packet) packet_before_reset();
    clear_of_host();
    lower_host_reset();
    host_cycles(2);
    #(host_period * 0.3);
    clear_of_core();
    release_host(SLOW_BEATS);
    settle_short_reset();
  endtask

  // After a pulse as in slow_pulse, the write side asks the host to go live
  // again. While that request waits for its answer, a second pulse that
  // falls and rises between two host edges reaches only the core's copy of
  // host_rst_n. The request stays open, and the beats taken after the
  // second rise are owed as after any other.
  task automatic second_pulse(real period);
    longint host_before;
    set_host_period(period);
    idle();
    clear_of_host();
    lower_host_reset();
    host_cycles(2);
    #(host_period * 0.3);
    clear_of_core();
    release_host(SLOW_BEATS);
    host_cycles(2);
    #(host_period * 0.2);
    clear_of_core();
    host_before = host_cycle;
    lower_host_reset();
    #(host_period * 0.2);
    clear_of_core();
    if (host_cycle != host_before)
      fail("the second host_rst_n pulse was sampled by a host edge");
    release_host(SLOW_BEATS);
    settle_short_reset();
  endtask

  // host_rst_n low for 40 ps around one host edge that is clear of core_clk,
  // so that no core edge samples it. host_clk then stops.
  task automatic glitch_pulse(bit packet);
    realtime     glitch_edge;
    longint      host_before;
    longint      core_before;
    set_host_period(HOST_PERIOD);
    idle();
    if (packet) packet_before_reset();
    do begin
      @(posedge host_clk);
      glitch_edge = $realtime + host_period;
    end while (edge_distance(glitch_edge, core_edge_ns, core_period) < EDGE_CLEARANCE);
    #(host_period - GLITCH_WIDTH / 2.0);
    host_before = host_cycle;
    core_before = core_cycle;
    lower_host_reset();
    #(GLITCH_WIDTH);
    host_running = 1'b0;
    if (host_cycle != host_before + 1 || !host_samples[0] || core_cycle != core_before)
      fail("the host_rst_n glitch was not sampled low by exactly one host edge and no core edge");
    release_host(STOPPED_BEATS);
    core_cycles(STOP_CYCLES);
    host_running = 1'b1;
    settle_short_reset();
  endtask

  // ==========================================================================
  // Host reset run
  // ==========================================================================

  // Every case in turn from one power-up, or only the one that +case=NAME
  // names. Each case after the first starts from an idle block.
  string host_cases [$] = '{"mid_traffic", "stopped_1000ps_2_edges", "stopped_1000ps_3_edges",
                            "stopped_1000ps_4_edges", "stopped_1176ps_2_edges", "stopped_1176ps_3_edges",
                            "stopped_1176ps_4_edges", "slow_14ns", "slow_20ns", "slow_50ns", "glitch",
                            "packet_stopped", "packet_slow", "packet_glitch", "second_pulse_50ns"};

  task automatic run_host_reset();
    logic [63:0] stimulus_start = stimulus_state;
    logic [63:0] host_start     = host_state;
    string       only           = "";
    int          played         = 0;
    void'($value$plusargs("case=%s", only));
    power_up();
    foreach (host_cases[i]) begin
      if (finished) return;
      if (only != "" && only != host_cases[i]) continue;
      start_case(host_cases[i]);
      stimulus_state = (stimulus_start ^ (64'(i) * 64'hBF58_476D_1CE4_E5B9)) | 64'd1;
      host_state     = (host_start ^ (64'(i) * 64'h94D0_49BB_1331_11EB)) | 64'd1;
      case (host_cases[i])
        "mid_traffic":            host_reset_phases();
        "stopped_1000ps_2_edges": stopped_pulse(1.0, 2, 1'b0);
        "stopped_1000ps_3_edges": stopped_pulse(1.0, 3, 1'b0);
        "stopped_1000ps_4_edges": stopped_pulse(1.0, 4, 1'b0);
        "stopped_1176ps_2_edges": stopped_pulse(1.176, 2, 1'b0);
        "stopped_1176ps_3_edges": stopped_pulse(1.176, 3, 1'b0);
        "stopped_1176ps_4_edges": stopped_pulse(1.176, 4, 1'b0);
        "slow_14ns":              slow_pulse(14.0, 1'b0);
        "slow_20ns":              slow_pulse(20.0, 1'b0);
        "slow_50ns":              slow_pulse(50.0, 1'b0);
        "glitch":                 glitch_pulse(1'b0);
        "packet_stopped":         stopped_pulse(1.0, 2, 1'b1);
        "packet_slow":            slow_pulse(20.0, 1'b1);
        "packet_glitch":          glitch_pulse(1'b1);
        default:                  second_pulse(50.0);
      endcase
      finish_case();
      played++;
    end
    if (played == 0) fail($sformatf("unknown case %s", only));
    finish_run();
  endtask

  // Requests on an idle block: a run that keeps the configuration, a run
  // cut off by a core reset with mbist_en held, and one ended by a core
  // reset sampled at a single edge
  task automatic run_mbist_idle();
    logic [23:0] swapped = swap_banks(MAP_IDENTITY, 1, 6);
    power_up();
    send_virus(600);
    send_packet(OPCODE_ENABLE, 64'h1F);
    send_packet(BANK_MAP, {40'h0, swapped});
    send_virus(600);
    idle();
    #(core_period * 0.3) mbist_en = 1'b1;
    while (!finished && mbist_phase != 2) core_cycles(64);
    core_cycles(20);
    #(core_period * 0.6) mbist_en = 1'b0;
    $display("memory test: mbist_done rose %0d cycles after mbist_en", mbist_length);
    wait_ready(READY_SLACK);
    send_event(ADD, 6, 1, 64'h6);
    send_read_back(0, COUNTERS, 16'h0BAC);
    send_event(XOR, 9, 1, 64'h9);
    send_event(ADD, 1, 1, 64'h11);
    send_event(ADD, 14, 1, 64'h66);
    send_packet(BANK_MAP, {40'h0, MAP_IDENTITY});
    send_read_back(1, 14, 2);
    send_packet(OPCODE_ENABLE, ENABLE_ALL);
    send_event(XOR, 9, 1, 64'h9);

    // mbist_en held high across a core reset. The run is cut off, and a new
    // one is requested as if mbist_en rose at the first edge out of reset.
    // Nothing is in flight and s_axis_tready is low, so it starts at the
    // fourth edge of that request.
    send_packet(OPCODE_ENABLE, 64'h1F);
    idle();
    #(core_period * 0.3) mbist_en = 1'b1;
    core_cycles(2000);
    #(core_period * 0.45) core_rst_n = 1'b0;
    core_cycles(POWER_UP_CYCLES + 4);
    #(core_period * 0.55) core_rst_n = 1'b1;
    while (!finished && mbist_phase != 2) core_cycles(64);
    core_cycles(20);
    #(core_period * 0.6) mbist_en = 1'b0;
    $display("memory test across a core reset: mbist_done rose %0d cycles after the domain left reset", mbist_length);
    wait_ready(READY_SLACK);
    send_event(XOR, 9, 1, 64'h9);
    send_read_back(0, 16, 3);

    // A core reset sampled at one edge ends a run, with mbist_en falling
    // before the domain leaves reset. No run follows, and the sweep clears
    // every word that the run had set.
    send_packet(OPCODE_ENABLE, 64'h1F);
    idle();
    #(core_period * 0.3) mbist_en = 1'b1;
    core_cycles(500);
    #(core_period * 0.7) core_rst_n = 1'b0;
    #(core_period * 0.6) core_rst_n = 1'b1;
    core_cycles(2);
    #(core_period * 0.5) mbist_en = 1'b0;
    wait_ready(SWEEP_CYCLES + 2 * READY_SLACK);
    core_cycles(1);
    $display("memory test ended by a core reset: s_axis_tready rose %0d cycles after release",
             ready_after_release - release_cycle);
    send_event(XOR, 9, 1, 64'h9);
    send_read_back(0, COUNTERS, 16'h0BAC);
    finish_case();
  endtask

  // ==========================================================================
  // Memory test requests under traffic
  // ==========================================================================

  // Raise mbist_en between two edges, and return once the core has seen it
  task automatic raise_mbist();
    #(core_period * (0.1 + 0.003 * below(100))) mbist_en = 1'b1;
    core_cycles(2);
  endtask

  task automatic wait_mbist_done();
    while (!finished && (mbist_phase == 1 || mbist_phase == MBIST_PENDING)) @(posedge core_clk);
    if (!finished && mbist_phase != 2) fail("the memory test request ended without mbist_done");
  endtask

  task automatic check_first_access();
    if (finished) return;
    if (ready_after_mbist < 0 || first_accept_after_mbist != ready_after_mbist)
      fail($sformatf("after the memory test request the first beat was taken at cycle %0d, s_axis_tready rose at %0d",
                     first_accept_after_mbist, ready_after_mbist));
    else
      $display("s_axis_tready rose %0d cycles after mbist_en fell, and the waiting beat was taken in that cycle",
               ready_after_mbist - mbist_lowered);
  endtask

  // Lower mbist_en after a passing run. The queued beats are offered from
  // before s_axis_tready rises, so the first is taken in the first ready
  // cycle.
  task automatic lower_mbist(int limit = READY_SLACK);
    wait_mbist_done();
    if (stimulus.size() == 0 && !s_axis_tvalid) fail("no beat waits for the end of the memory test");
    gap_percent = 0;
    core_cycles(8 + below(24));
    #(core_period * 0.6) mbist_en = 1'b0;
    wait_ready(limit);
    drain();
    check_first_access();
  endtask

  // A run with no beat in flight, after traffic that gave every counter a
  // value. Every counter reads zero after it.
  task automatic idle_run(int context_number);
    idle();
    raise_mbist();
    wait_mbist_done();
    send_event(ADD, 2, context_number, 64'h2222);
    send_read_back(0, COUNTERS, 16'h0BAC);
    lower_mbist();
  endtask

  // After the run the beat held at the head of the queue comes first, then
  // a read-back of every counter
  task automatic read_back_after_run();
    wait_mbist_done();
    clear_stimulus();
    if (!s_axis_tvalid) send_event(ADD, 2, 16'h0ACC, 64'h2222);
    send_read_back(0, COUNTERS, 16'h0BAC);
  endtask

  // Sustained traffic over every bank, with a hot counter, merging events
  // and refused opcodes
  function automatic void send_mix(int count);
    for (int i = 0; i < count; i++) begin
      case (below(8))
        0, 1:    send_event(ADD, (i * 263) % COUNTERS, i % 8, operand());
        2:       send_event(i % 2 ? XOR : ADD, 77, 5, operand());
        3:       send_event(6 + below(2), below(COUNTERS), below(8), operand());
        default: send_event(below(6), below(64), below(4), operand());
      endcase
    end
  endfunction

  // Short bursts of one opcode on forty context and counter pairs, five in
  // every table set, and longer bursts on one of them, so that many entries
  // hold merged records at any time
  function automatic void send_bursts(int count);
    int pair_context [40];
    int pair_counter [40];
    int pair_opcode [40];
    int pick;
    foreach (pair_context[i]) begin
      pair_counter[i] = 700 + 3 * i;
      pair_opcode[i]  = below(6);
      pair_context[i] = context_in_set(pair_counter[i], i % 8, seed_now, 500);
    end
    for (int burst = 0; burst < count; burst++) begin
      pick = below(5) == 0 ? 0 : below(40);
      if (below(10) == 0) pair_opcode[pick] = below(6);
      repeat (pick == 0 ? 8 : 1 + below(4))
        send_event(pair_opcode[pick], pair_counter[pick], pair_context[pick], operand());
    end
  endfunction

  // Virus traffic with the egress held, so that the queues fill and a
  // request meets a drain that cannot end while the host waits
  task automatic fill_egress();
    send_virus(4000);
    core_cycles(300);
    host_mode = HOST_STALL;
    core_cycles(300);
  endtask

  task automatic expect_drain(string what);
    if (!finished && owed_count <= EGRESS_WORDS)
      fail($sformatf("only %0d responses owed at %s, so the drain may have ended", owed_count, what));
  endtask

  task automatic run_mbist_traffic();
    power_up();
    send_virus(COUNTERS);
    idle_run(16'h0A01);
    send_mix(3000);
    core_cycles(1200 + below(400));
    raise_mbist();
    read_back_after_run();
    send_mix(1000);
    lower_mbist();
    finish_case();
  endtask

  task automatic run_mbist_merges();
    power_up();
    send_virus(COUNTERS);
    idle_run(16'h0A02);
    send_bursts(600);
    core_cycles(600 + below(200));
    raise_mbist();
    read_back_after_run();
    send_bursts(200);
    lower_mbist();
    finish_case();
  endtask

  // A request while the builder walks a long entry. 96 events to one
  // counter merge into entries that close by age with 32 records each, and
  // mbist_en rises when the response at the given position has left.
  task automatic walk_request(int position, int percent);
    int unsigned first = next_tag;
    longint      taken = accepted_total;
    int          answered;
    ready_percent = percent;
    host_mode = percent < 100 ? HOST_RANDOM : HOST_READY;
    for (int i = 0; i < 96; i++) send_event(ADD, 1500, 16'h0A03, operand());
    send_mix(300);
    do @(posedge core_clk); while (!finished && !outstanding.exists(first + position));
    do @(posedge core_clk); while (!finished && outstanding.exists(first + position));
    raise_mbist();
    answered = accepted_total - taken < 96 ? accepted_total - taken : 96;
    for (int i = 0; i < 96; i++) if (outstanding.exists(first + i)) answered--;
    $display("log walk: mbist_en rose after response %0d of 96 events to one counter, %0d answered two cycles later",
             position + 1, answered);
    wait_mbist_done();
    host_mode = HOST_READY;
    read_back_after_run();
    lower_mbist();
  endtask

  task automatic run_mbist_walk();
    power_up();
    send_virus(COUNTERS);
    drain();
    walk_request(1, 100);
    walk_request(20, 60);
    finish_case();
  endtask

  task automatic run_mbist_stall();
    mbist_run_c held;
    power_up();
    send_virus(COUNTERS);
    drain();

    // Six responses fit in the egress, so the run starts with the host
    // still holding m_axis_tready low
    host_mode = HOST_STALL;
    for (int i = 0; i < 6; i++) send_event(i % 2 ? XOR : ADD, 300 + 9 * i, 4, operand());
    core_cycles(150);
    raise_mbist();
    held = mbist_runs[$];
    core_cycles(400);
    held.resume = core_cycle;
    host_mode = HOST_READY;
    read_back_after_run();
    lower_mbist();

    // A full egress and full queues: the drain waits for the host
    fill_egress();
    raise_mbist();
    core_cycles(800);
    expect_drain("the end of the egress stall");
    ready_percent = 40;
    host_mode = HOST_RANDOM;
    wait_mbist_done();
    host_mode = HOST_READY;
    read_back_after_run();
    lower_mbist();
    finish_case();
  endtask

  // Core reset during the drain of a request. With mbist_en held across the
  // reset the request is seen again, and its run starts during the sweep.
  // With mbist_en low at the first edge out of reset no run follows.
  task automatic drain_reset(bit hold);
    fill_egress();
    raise_mbist();
    core_cycles(30 + below(20));
    expect_drain("the core reset");
    #(core_period * 0.45) core_rst_n = 1'b0;
    core_cycles(POWER_UP_CYCLES + 4);
    host_mode = HOST_READY;
    clear_stimulus();
    if (!hold) #(core_period * 0.2) mbist_en = 1'b0;
    send_event(ADD, 2, 16'h0A05, 64'h5);
    send_read_back(0, COUNTERS, 16'h0BAC);
    #(core_period * 0.3) core_rst_n = 1'b1;
    core_cycles(RELEASE_EDGES + 1);
    if (hold) begin
      lower_mbist();
    end else begin
      wait_ready(SWEEP_CYCLES + 2 * READY_SLACK);
      drain();
    end
    if (!finished && first_accept_after_release != ready_after_release)
      fail($sformatf("after the core reset the first beat was taken at cycle %0d, s_axis_tready rose at %0d",
                     first_accept_after_release, ready_after_release));
    $display("core reset during the drain, mbist_en %0s: s_axis_tready rose %0d cycles after release",
             hold ? "held" : "low at release", ready_after_release - release_cycle);
  endtask

  task automatic run_mbist_core_reset();
    power_up();
    drain_reset(1'b0);
    drain_reset(1'b1);
    idle_run(16'h0A05);
    finish_case();
  endtask

  task automatic run_mbist_host_reset();
    int lost = 0;
    power_up();
    send_virus(COUNTERS);
    idle_run(16'h0A06);
    fill_egress();
    raise_mbist();
    core_cycles(30 + below(20));
    expect_drain("the host reset");
    #0.37 host_rst_n = 1'b0;
    host_resetting = 1'b1;
    mark_dropped(DROP_HOST);
    host_mode = HOST_READY;
    host_cycles(40);
    #0.21 host_rst_n = 1'b1;
    read_back_after_run();
    lower_mbist();
    foreach (outstanding[tag]) if (outstanding[tag].owed == DROP_HOST) lost++;
    $display("host reset during the drain: %0d responses lost", dropped_total + lost);
    finish_case();
  endtask

  // mbist_en falls while the held egress keeps the drain going, which the
  // interface does not allow. No beat is offered from the request on. The
  // responses to the beats taken before it are still delivered, and a core
  // reset then clears the undefined counters.
  task automatic run_mbist_cancel();
    power_up();
    send_virus(COUNTERS);
    idle_run(16'h0A07);
    host_mode = HOST_STALL;
    send_virus(64);
    pause(100);
    raise_mbist();
    core_cycles(40 + below(20));
    expect_drain("the fall of mbist_en");
    #(core_period * 0.6) mbist_en = 1'b0;
    core_cycles(300);
    host_mode = HOST_READY;
    drain();
    #(core_period * 0.45) core_rst_n = 1'b0;
    core_cycles(POWER_UP_CYCLES + 4);
    send_event(ADD, 2, 16'h0A07, 64'h7);
    send_read_back(0, COUNTERS, 16'h0BAC);
    #(core_period * 0.3) core_rst_n = 1'b1;
    wait_ready(SWEEP_CYCLES + 2 * READY_SLACK);
    drain();
    if (!finished && first_accept_after_release != ready_after_release)
      fail($sformatf("after the core reset the first beat was taken at cycle %0d, s_axis_tready rose at %0d",
                     first_accept_after_release, ready_after_release));
    idle_run(16'h0A07);
    finish_case();
  endtask

  // mbist_en rises during the counter sweep after a core reset in
  // mid-traffic. s_axis_tready stays low until mbist_en falls after the run.
  task automatic run_mbist_sweep();
    power_up();
    send_virus(2000);
    send_mix(1000);
    core_cycles(600);
    #(core_period * 0.35) core_rst_n = 1'b0;
    core_cycles(POWER_UP_CYCLES + 4);
    clear_stimulus();
    send_event(ADD, 2, 16'h0A08, 64'h8);
    send_read_back(0, COUNTERS, 16'h0BAC);
    #(core_period * 0.55) core_rst_n = 1'b1;
    core_cycles(200 + below(400));
    raise_mbist();
    lower_mbist();
    if (!finished && ready_after_release < mbist_lowered)
      fail($sformatf("s_axis_tready rose at cycle %0d after the core reset, before mbist_en fell at cycle %0d",
                     ready_after_release, mbist_lowered));
    if (!finished && first_accept_after_release != ready_after_release)
      fail($sformatf("after the core reset the first beat was taken at cycle %0d, s_axis_tready rose at %0d",
                     first_accept_after_release, ready_after_release));
    idle_run(16'h0A08);
    finish_case();
  endtask

  // A bank map packet right behind events to the counters it moves, with
  // mbist_en rising as the packet is offered, so that it is accepted at the
  // first edge of the request and is still in flight when the core sees it
  task automatic run_mbist_config();
    logic [23:0]  swapped = swap_banks(MAP_IDENTITY, 3, 4);
    logic [127:0] map_packet;
    power_up();
    send_virus(COUNTERS);
    idle_run(16'h0A09);

    for (int i = 0; i < 60; i++)
      send_event(i % 3 == 2 ? XOR : ADD, 3 + (i % 2) + 8 * ((i / 2) % 2), 1 + i % 2, operand());
    map_packet = packet_beat(BANK_MAP, {40'h0, swapped});
    send(map_packet);
    send_event(ADD, 3, 1, 64'h30);
    send_packet(OPCODE_ENABLE, 64'h1F);
    send_event(XOR, 4, 2, 64'hF);
    send_event(ADD, 4, 2, 64'h40);
    send_event(XOR, 3, 1, 64'hF0);
    send_packet(HASH_SEED, 64'h1234);
    send_event(ADD, 11, 1, 64'h11);
    for (int i = 0; i < 40; i++) send_event(i % 2 ? XOR : ADD, 3 + (i % 2), 1 + i % 2, operand());
    do @(negedge core_clk); while (!finished && !(s_axis_tvalid && s_axis_tready && s_axis_tdata == map_packet));
    #(core_period * 0.2) mbist_en = 1'b1;
    core_cycles(2);
    if (!finished && !(outstanding.exists(map_packet[95:64]) && outstanding[map_packet[95:64]].accepted_at == mbist_start))
      fail("the bank map packet was not taken at the first edge of the request");
    wait_mbist_done();
    lower_mbist();

    // The map, enables and seed of the packets hold after the run
    send_event(ADD, 3, 1, 64'h33);
    send_event(ADD, 12, 1, 64'h44);
    send_event(XOR, 5, 1, 64'h55);
    send_packet(BANK_MAP, {40'h0, MAP_IDENTITY});
    send_read_back(0, 16, 16'h0BAC);
    send_packet(OPCODE_ENABLE, ENABLE_ALL);
    send_event(XOR, 5, 1, 64'h5);
    send_read_back(0, COUNTERS, 16'h0BAC);
    finish_case();
  endtask

  // Protocol model case PM-13, the builder's stage at the start of a run.
  // With m_axis_tready low, one entry of count records fills the egress and
  // its walk stops with read data in the builder. Over counts of 16 to 20
  // the log is empty at that moment in one of the runs. Up to 17 responses
  // fit in the egress, so the drain is over long before mbist_en rises and
  // the run starts at the sixth edge. With more, it waits for the host.
  task automatic stage_request(int count);
    logic [127:0] data;
    int unsigned  first = next_tag;
    longint       last;
    longint       offset;
    mbist_run_c   run;

    host_mode = HOST_STALL;
    core_cycles(4);
    for (int i = 0; i < count; i++) begin
      data = event_beat(ADD, 0, 0, 64'd1);
      case_response[data[95:64]] = {DONE, data[125:64], 64'(i)};
      ordered_tags.push_back(data[95:64]);
      send(data);
    end
    do @(negedge core_clk); while (!finished && !outstanding.exists(first + count - 1));
    if (finished) return;
    last = outstanding[first + count - 1].accepted_at;
    if (last - outstanding[first].accepted_at != count - 1) begin
      fail($sformatf("PM-13: %0d events to counter 0 taken over %0d cycles, not in consecutive cycles", count,
                     last - outstanding[first].accepted_at + 1));
      return;
    end

    // mbist_en high from the 100th edge after the last beat, and the host
    // ready 300 cycles after that
    while (!finished && core_cycle < last + 99) @(negedge core_clk);
    mbist_en = 1'b1;
    @(negedge core_clk);
    run = mbist_runs[$];
    while (!finished && core_cycle < run.request + 300) @(negedge core_clk);
    if (count <= EGRESS_WORDS) run.resume = core_cycle;
    host_mode = HOST_READY;

    // Probe of counter 0, which the passing run has cleared
    wait_mbist_done();
    if (finished) return;
    data = event_beat(ADD, 0, 0, '0);
    case_response[data[95:64]] = {DONE, data[125:64], 64'h0};
    send(data);
    offset = run.start - run.request;
    if (count <= EGRESS_WORDS && offset != MBIST_EDGES - 1) begin
      fail($sformatf("PM-13 with %0d events: the run started at edge %0d of the request, with every response %0s",
                     count, offset + 1, "in the egress since before the request, the sixth expected"));
      return;
    end
    $display("PM-13 with %0d events: the run started at edge %0d of the request, %0d responses owed then",
             count, offset + 1, run.owed[offset]);
    lower_mbist();
  endtask

  task automatic run_mbist_stage();
    power_up();
    for (int count = 16; count <= 20; count++) stage_request(count);
    if (!finished) $display("protocol model case PM-13: runs of 16 to 20 events played");
    finish_case();
  endtask

  // ==========================================================================
  // Memory test run
  // ==========================================================================

  // Every case in turn, or only the one that +case=NAME names
  string mbist_cases [$] = '{"mbist_idle", "mbist_traffic", "mbist_merges", "mbist_walk", "mbist_stall",
                             "mbist_core_reset", "mbist_host_reset", "mbist_cancel", "mbist_sweep", "mbist_config",
                             "mbist_stage"};

  task automatic run_mbist();
    logic [63:0] stimulus_start = stimulus_state;
    logic [63:0] host_start     = host_state;
    string       only           = "";
    int          played         = 0;
    void'($value$plusargs("case=%s", only));
    foreach (mbist_cases[i]) begin
      if (finished) return;
      if (only != "" && only != mbist_cases[i]) continue;
      start_case(mbist_cases[i]);

      // Each case draws from streams of its own, so that +case=NAME offers
      // the same beats
      stimulus_state = (stimulus_start ^ (64'(i) * 64'hBF58_476D_1CE4_E5B9)) | 64'd1;
      host_state     = (host_start ^ (64'(i) * 64'h94D0_49BB_1331_11EB)) | 64'd1;
      case (mbist_cases[i])
        "mbist_idle":       run_mbist_idle();
        "mbist_traffic":    run_mbist_traffic();
        "mbist_merges":     run_mbist_merges();
        "mbist_walk":       run_mbist_walk();
        "mbist_stall":      run_mbist_stall();
        "mbist_core_reset": run_mbist_core_reset();
        "mbist_host_reset": run_mbist_host_reset();
        "mbist_cancel":     run_mbist_cancel();
        "mbist_sweep":      run_mbist_sweep();
        "mbist_config":     run_mbist_config();
        default:            run_mbist_stage();
      endcase
      played++;
    end
    if (played == 0) fail($sformatf("unknown case %s", only));
    finish_run();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;
    longint limit_ns;
    ledgers[0] = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";

    // The low bit is forced, so that no seed leaves the xorshift state at zero
    if ($value$plusargs("seed=%d", seed))
      stimulus_state = (stimulus_state + 64'(seed) * 64'hBF58_476D_1CE4_E5B9) | 64'd1;
    case (test_name)
      "smoke":                    limit_ns = 20_000;
      "config", "refuse":         limit_ns = 25_000;
      "contexts":                 limit_ns = 80_000;
      "hot":                      limit_ns = 580_000;
      "mbist":                    limit_ns = 60_000 * mbist_cases.size();
      "core_reset":               limit_ns = 100_000;
      "host_reset":               limit_ns = 150_000;
      "backpressure":             limit_ns = 120_000;
      "random":                   limit_ns = 50_000;
      default:                    limit_ns = 40_000;
    endcase
    fork
      begin
        #(limit_ns * 1.0);
        fail($sformatf("watchdog: run not finished after %0d ns", limit_ns));
      end
    join_none
    case (test_name)
      "smoke":        run_smoke();
      "random":       run_random();
      "hot":          run_hot();
      "contexts":     run_contexts();
      "alternate":    run_alternate();
      "workload":     run_workload();
      "config":       run_config();
      "refuse":       run_refuse();
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "host_reset":   run_host_reset();
      "mbist":        run_mbist();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
  end

endmodule
