// ----------------------------------------------------------------------------
// egress_fifo.sv  Response FIFO into host_clk with reset handshake
// ----------------------------------------------------------------------------

module egress_fifo (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         host_clk,
  input  logic         host_rst,
  input  logic         host_rst_n_async,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  output logic         wr_ready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         test_enable
);

  localparam int WORDS = 16;

  // Write side states. Bit 1 is write_open, the flag sent to the host.
  localparam logic [1:0] WRITE_STOP = 2'b00;
  localparam logic [1:0] WRITE_OPEN = 2'b10;
  localparam logic [1:0] WRITE_LIVE = 2'b11;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    from_gray[4] = value[4];
    for (int position = 3; position >= 0; position--)
      from_gray[position] = from_gray[position + 1] ^ value[position];
  endfunction

  logic [1:0]              write_state;
  logic                    write_open;
  logic [4:0]              write_binary;
  logic [4:0]              write_gray;
  logic [WORDS-1:0][127:0] word_bus;

  logic                    read_ack_synced;
  logic                    restart_request_synced;
  logic [4:0]              read_gray_synced;
  logic                    host_rst_n_synced;
  logic                    host_in_reset;

  logic [4:0]              occupancy;
  logic                    full;
  logic                    accept;
  logic                    write;
  logic                    stopped;

  logic                    read_ack;
  logic                    restart_request;
  logic                    read_live;
  logic [4:0]              read_binary;
  logic [4:0]              read_gray;
  logic                    write_open_synced;
  logic [4:0]              write_gray_synced;
  logic                    raise;
  logic                    load;
  logic [4:0]              host_occupancy;

  // ==========================================================================
  // Write side, core_clk
  // ==========================================================================

  // Host flags and pointer
  // These synchronizers take no core reset, because the write side must see
  // the host flags during a core reset. restart_request is set by the host
  // reset and gives every flop here a known value at power-up.
  sync_2ff u_read_ack_sync (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in (read_ack),
    .sync_out (read_ack_synced)
  );

  sync_2ff u_restart_request_sync (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in (restart_request),
    .sync_out (restart_request_synced)
  );

  sync_2ff #(.WIDTH(5)) u_read_pointer_sync (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  sync_2ff u_host_reset_sync (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in (host_rst_n_async),
    .sync_out (host_rst_n_synced)
  );

  assign host_in_reset = !host_rst_n_synced;

  // Occupancy
  assign occupancy  = write_binary - from_gray(read_gray_synced);
  assign full       = occupancy[4];
  assign write_open = write_state[1];

  // Responses are dropped only while the host is seen in reset. In every
  // other state but live they wait.
  assign accept   = write_state == WRITE_LIVE && !full && !restart_request_synced;
  assign wr_ready = !core_rst && (host_in_reset || accept);
  assign write    = wr_valid && !core_rst && !host_in_reset && accept;

  assign stopped = !core_rst && write_state == WRITE_STOP && !read_ack_synced;

  // Handshake state
  // write_open is withdrawn only once read_ack has answered it, or while
  // restart_request stands, during which the host answers nothing. A core
  // reset therefore leaves an unanswered request standing.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      if (write_state == WRITE_OPEN && !read_ack_synced && !restart_request_synced)
        write_state <= WRITE_OPEN;
      else
        write_state <= WRITE_STOP;
    end else if (write_state == WRITE_OPEN) begin
      if (restart_request_synced)
        write_state <= WRITE_STOP;
      else if (read_ack_synced)
        write_state <= WRITE_LIVE;
    end else if (write_state == WRITE_LIVE) begin
      if (restart_request_synced)
        write_state <= WRITE_STOP;
    end else if (stopped && !restart_request_synced) begin
      write_state <= WRITE_OPEN;
    end else begin
      write_state <= WRITE_STOP;
    end
  end

  // Write pointer
  // A core reset leaves the pointer and the words as they are. The pointer
  // is zeroed once read_ack shows that the host has stopped loading.
  always_ff @(posedge core_clk) begin
    if (stopped) begin
      write_binary <= 5'd0;
      write_gray   <= 5'd0;
    end else if (write) begin
      write_binary <= write_binary + 5'd1;
      write_gray   <= to_gray(write_binary + 5'd1);
    end
  end

  // Words
  for (genvar slot = 0; slot < WORDS; slot++) begin : g_word
    logic         word_enable;
    logic         word_clk;
    logic [127:0] word;

    assign word_enable = write && write_binary[3:0] == slot;

    clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (word_enable),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= wr_data;
    end

    assign word_bus[slot] = word;
  end

  // ==========================================================================
  // Read side, host_clk
  // ==========================================================================

  sync_2ff u_write_open_sync (
    .clk      (host_clk),
    .rst      (1'b0),
    .async_in (write_open),
    .sync_out (write_open_synced)
  );

  sync_2ff #(.WIDTH(5)) u_write_pointer_sync (
    .clk      (host_clk),
    .rst      (1'b0),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  // The host goes live only on an open request that it has seen arrive after
  // its last stop, and only once it sees the zeroed write pointer itself.
  assign raise = !host_rst && write_open_synced && !read_ack && !restart_request
                 && write_gray_synced == 5'd0;

  assign load = read_live && write_open_synced && !host_rst
                && read_gray != write_gray_synced
                && (!m_axis_tvalid || m_axis_tready);

  // Handshake flags
  // No reset forces read_ack. A host reset raises restart_request instead,
  // which asks the write side for a new round and falls once the host, out
  // of reset, sees write_open low.
  always_ff @(posedge host_clk) begin
    if (!write_open_synced)
      read_ack <= 1'b0;
    else if (raise)
      read_ack <= 1'b1;
  end

  always_ff @(posedge host_clk) begin
    if (host_rst)
      restart_request <= 1'b1;
    else if (!write_open_synced)
      restart_request <= 1'b0;
  end

  always_ff @(posedge host_clk) begin
    if (host_rst || !write_open_synced)
      read_live <= 1'b0;
    else if (raise)
      read_live <= 1'b1;
  end

  // Read pointer
  always_ff @(posedge host_clk) begin
    if (!write_open_synced) begin
      read_binary <= 5'd0;
      read_gray   <= 5'd0;
    end else if (load) begin
      read_binary <= read_binary + 5'd1;
      read_gray   <= to_gray(read_binary + 5'd1);
    end
  end

  // Output register
  always_ff @(posedge host_clk) begin
    if (load)
      m_axis_tdata <= word_bus[read_binary[3:0]];
  end

  always_ff @(posedge host_clk) begin
    if (host_rst)
      m_axis_tvalid <= 1'b0;
    else if (load)
      m_axis_tvalid <= 1'b1;
    else if (m_axis_tready)
      m_axis_tvalid <= 1'b0;
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  assign host_occupancy = from_gray(write_gray_synced) - read_binary;

  always @(posedge core_clk) begin
    if (!core_rst) begin
      assert (!(write && full))
        else $error("egress_fifo: write while full");
      assert (!(write_state == WRITE_LIVE) || occupancy <= 5'd16)
        else $error("egress_fifo: write pointer past the read pointer");
    end
  end

  always @(posedge host_clk) begin
    if (!host_rst) begin
      assert (!(load && !(read_live && write_open_synced)))
        else $error("egress_fifo: load while not live");
      assert (!read_live || host_occupancy <= 5'd16)
        else $error("egress_fifo: read pointer past the write pointer");
      assert (read_ack || read_binary == 5'd0)
        else $error("egress_fifo: read pointer not zero before the raise");
    end
  end

endmodule
