// ----------------------------------------------------------------------------
// katun_aoe.sv  Atomic read-modify-write coalescing engine, top level
// ----------------------------------------------------------------------------

module katun_aoe #(
  parameter int TABLE_WAYS = 5
) (
  input  logic         core_clk,
  input  logic         host_clk,
  input  logic         core_rst_n,
  input  logic         host_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  localparam int WAY_BITS   = (TABLE_WAYS > 1) ? $clog2(TABLE_WAYS) : 1;
  localparam int ENTRY_BITS = 3 + WAY_BITS;
  localparam int EMIT_DEPTH = 8;
  localparam int COUNT_BITS = $clog2(EMIT_DEPTH) + 1;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst;
  logic core_rst_early;
  logic host_rst;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst),
    .rst_early   (core_rst_early)
  );

  // Only the ingress uses an early tap
  reset_sync u_host_reset (
    .clk         (host_clk),
    .rst_n_async (host_rst_n),
    .test_mode   (test_mode),
    .rst         (host_rst),
    .rst_early   ()
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  logic         mbist_request;
  logic         mbist_active;
  logic         core_empty;
  logic [7:0]   mbist_bank_enable;
  logic         mbist_bank_write;
  logic [7:0]   mbist_bank_address;
  logic [63:0]  mbist_bank_write_data;
  logic [511:0] mbist_bank_read_data;
  logic         mbist_log_write;
  logic [6:0]   mbist_log_write_address;
  logic [63:0]  mbist_log_write_data;
  logic         mbist_log_read;
  logic [6:0]   mbist_log_read_address;
  logic [127:0] mbist_log_read_data;

  // Address register, macro access, read data at the macro pins
  mbist_ctrl #(
    .READ_LATENCY (2)
  ) u_mbist (
    .clk               (core_clk),
    .rst               (core_rst),
    .mbist_en_async    (mbist_en),
    .core_empty        (core_empty),
    .request           (mbist_request),
    .active            (mbist_active),
    .done              (mbist_done),
    .fail              (mbist_fail),
    .bank_enable       (mbist_bank_enable),
    .bank_write        (mbist_bank_write),
    .bank_address      (mbist_bank_address),
    .bank_write_data   (mbist_bank_write_data),
    .bank_read_data    (mbist_bank_read_data),
    .log_write         (mbist_log_write),
    .log_write_address (mbist_log_write_address),
    .log_write_data    (mbist_log_write_data),
    .log_read          (mbist_log_read),
    .log_read_address  (mbist_log_read_address),
    .log_read_data     (mbist_log_read_data)
  );

  // --------------------------------------------------------------------------
  // S0 ingress
  // --------------------------------------------------------------------------

  logic         accept_enable;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_ready;

  ingress_skid u_ingress (
    .clk           (core_clk),
    .rst           (core_rst),
    .rst_early     (core_rst_early),
    .accept_enable (accept_enable),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .out_valid     (skid_valid),
    .out_data      (skid_data),
    .out_ready     (skid_ready)
  );

  // --------------------------------------------------------------------------
  // S1 front end
  // --------------------------------------------------------------------------

  logic        drained;
  logic        barrier;
  logic        s1_valid;
  logic        s1_ready;
  logic [2:0]  s1_set;
  logic        s1_table;
  logic [63:0] s1_operand;
  logic [63:0] s1_info;
  logic [23:0] bank_map;

  front_end u_front_end (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .in_valid    (skid_valid),
    .in_data     (skid_data),
    .in_ready    (skid_ready),
    .drained     (drained),
    .barrier     (barrier),
    .out_valid   (s1_valid),
    .out_ready   (s1_ready),
    .out_set     (s1_set),
    .out_table   (s1_table),
    .out_operand (s1_operand),
    .out_info    (s1_info),
    .bank_map    (bank_map)
  );

  // --------------------------------------------------------------------------
  // S2 in-flight table
  // --------------------------------------------------------------------------

  logic                  s2_valid;
  logic                  s2_table;
  logic [ENTRY_BITS-1:0] s2_entry;
  logic                  s2_allocate;
  logic                  s2_bypass;
  logic [63:0]           s2_slot;
  logic [6:0]            s2_tail;
  logic [63:0]           s2_operand;
  logic [63:0]           s2_info;
  logic                  table_idle;

  logic                  s3_valid;
  logic                  s3_table;
  logic [ENTRY_BITS-1:0] s3_entry;
  logic                  s3_allocate;
  logic [63:0]           s3_result;
  logic [6:0]            s3_record;

  logic [3:0]            retire_count;
  logic [4:0]            backlog;
  logic                  retire_push;
  logic [10:0]           retire_counter;
  logic [2:0]            retire_opcode;
  logic [63:0]           retire_slot;
  logic [6:0]            retire_head;
  logic [6:0]            retire_tail;
  logic                  retire_done;

  inflight_table #(
    .TABLE_WAYS (TABLE_WAYS),
    .WAY_BITS   (WAY_BITS)
  ) u_table (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .in_valid       (s1_valid),
    .in_ready       (s1_ready),
    .in_set         (s1_set),
    .in_table       (s1_table),
    .in_operand     (s1_operand),
    .in_info        (s1_info),
    .barrier        (barrier),
    .out_valid      (s2_valid),
    .out_table      (s2_table),
    .out_entry      (s2_entry),
    .out_allocate   (s2_allocate),
    .out_bypass     (s2_bypass),
    .out_slot       (s2_slot),
    .out_tail       (s2_tail),
    .out_operand    (s2_operand),
    .out_info       (s2_info),
    .s3_table       (s3_table),
    .s3_entry       (s3_entry),
    .s3_allocate    (s3_allocate),
    .s3_result      (s3_result),
    .s3_record      (s3_record),
    .retire_count   (retire_count),
    .backlog        (backlog),
    .retire_push    (retire_push),
    .retire_counter (retire_counter),
    .retire_opcode  (retire_opcode),
    .retire_slot    (retire_slot),
    .retire_head    (retire_head),
    .retire_tail    (retire_tail),
    .retire_done    (retire_done),
    .idle           (table_idle)
  );

  // --------------------------------------------------------------------------
  // S3 combiner
  // --------------------------------------------------------------------------

  logic [63:0] log_prefix;
  logic [63:0] log_info;
  logic        log_append;
  logic [6:0]  log_append_from;

  combiner #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_combiner (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .in_valid        (s2_valid),
    .in_table        (s2_table),
    .in_entry        (s2_entry),
    .in_allocate     (s2_allocate),
    .in_bypass       (s2_bypass),
    .in_slot         (s2_slot),
    .in_tail         (s2_tail),
    .in_operand      (s2_operand),
    .in_info         (s2_info),
    .s3_valid        (s3_valid),
    .s3_table        (s3_table),
    .s3_entry        (s3_entry),
    .s3_allocate     (s3_allocate),
    .s3_result       (s3_result),
    .record          (s3_record),
    .log_prefix      (log_prefix),
    .log_info        (log_info),
    .log_append      (log_append),
    .log_append_from (log_append_from)
  );

  // --------------------------------------------------------------------------
  // Response log
  // --------------------------------------------------------------------------

  logic        sweeping;
  logic        log_empty;
  logic        builder_read;
  logic [6:0]  builder_record;
  logic [63:0] read_prefix;
  logic [63:0] read_info;
  logic [6:0]  read_next;

  response_log u_log (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .test_enable         (scan_en),
    .write               (s3_valid),
    .write_prefix        (log_prefix),
    .write_info          (log_info),
    .write_record        (s3_record),
    .append              (log_append),
    .append_from         (log_append_from),
    .read                (builder_read),
    .read_record         (builder_record),
    .read_prefix         (read_prefix),
    .read_info           (read_info),
    .read_next           (read_next),
    .beat_accepted       (s_axis_tvalid && s_axis_tready),
    .accept_block        (sweeping || mbist_request),
    .accept_enable       (accept_enable),
    .empty               (log_empty),
    .mbist_active        (mbist_active),
    .mbist_write         (mbist_log_write),
    .mbist_write_address (mbist_log_write_address),
    .mbist_write_data    (mbist_log_write_data),
    .mbist_read          (mbist_log_read),
    .mbist_read_address  (mbist_log_read_address),
    .mbist_read_data     (mbist_log_read_data)
  );

  // --------------------------------------------------------------------------
  // R0 to R4 counter store
  // --------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] emit_count;
  logic                  emit_push;
  logic [63:0]           emit_base;
  logic [6:0]            emit_head;
  logic [6:0]            emit_tail;
  logic [2:0]            emit_opcode;
  logic                  emit_done;
  logic                  store_idle;

  counter_store #(
    .EMIT_DEPTH (EMIT_DEPTH)
  ) u_store (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .test_enable           (scan_en),
    .push                  (retire_push),
    .push_counter          (retire_counter),
    .push_opcode           (retire_opcode),
    .push_slot             (retire_slot),
    .push_head             (retire_head),
    .push_tail             (retire_tail),
    .push_done             (retire_done),
    .retire_count          (retire_count),
    .bank_map              (bank_map),
    .emit_count            (emit_count),
    .backlog               (backlog),
    .emit_push             (emit_push),
    .emit_base             (emit_base),
    .emit_head             (emit_head),
    .emit_tail             (emit_tail),
    .emit_opcode           (emit_opcode),
    .emit_done             (emit_done),
    .idle                  (store_idle),
    .sweeping              (sweeping),
    .mbist_active          (mbist_active),
    .mbist_bank_enable     (mbist_bank_enable),
    .mbist_bank_write      (mbist_bank_write),
    .mbist_bank_address    (mbist_bank_address),
    .mbist_bank_write_data (mbist_bank_write_data),
    .mbist_bank_read_data  (mbist_bank_read_data)
  );

  assign drained = table_idle && !s3_valid && store_idle;

  // --------------------------------------------------------------------------
  // E0 to E2 response builder
  // --------------------------------------------------------------------------

  logic         response_valid;
  logic [127:0] response_data;
  logic         response_ready;
  logic         builder_idle;

  response_builder #(
    .EMIT_DEPTH (EMIT_DEPTH)
  ) u_builder (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .push        (emit_push),
    .push_base   (emit_base),
    .push_head   (emit_head),
    .push_tail   (emit_tail),
    .push_opcode (emit_opcode),
    .push_done   (emit_done),
    .emit_count  (emit_count),
    .log_read    (builder_read),
    .log_record  (builder_record),
    .log_prefix  (read_prefix),
    .log_info    (read_info),
    .log_next    (read_next),
    .out_valid   (response_valid),
    .out_data    (response_data),
    .out_ready   (response_ready),
    .idle        (builder_idle)
  );

  // Drain before memory test
  // The ingress is closed for good once the request, accept_enable and
  // s_axis_tready all show it, so no beat can follow the empty log.
  assign core_empty = mbist_request && !accept_enable && !s_axis_tready
                      && log_empty && builder_idle;

  // --------------------------------------------------------------------------
  // H egress
  // --------------------------------------------------------------------------

  egress_fifo u_egress (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .host_clk         (host_clk),
    .host_rst         (host_rst),
    .host_rst_n_async (host_rst_n),
    .wr_valid         (response_valid),
    .wr_data          (response_data),
    .wr_ready         (response_ready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .test_enable      (scan_en)
  );

endmodule
