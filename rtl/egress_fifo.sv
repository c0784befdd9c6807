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
  logic [4:0]              read_gray_synced;
  logic                    host_rst_n_synced;
  logic                    host_in_reset;
  logic                    reset_seen;

  logic [4:0]              occupancy;
  logic                    full;
  logic                    accept;
  logic                    write;
  logic                    stopped;

  logic                    read_ack;
  logic [4:0]              read_binary;
  logic [4:0]              read_gray;
  logic                    parked;
  logic                    write_open_synced;
  logic [4:0]              write_gray_synced;
  logic                    offer_held;
  logic                    closing;
  logic                    raise;
  logic                    load;
  logic [4:0]              host_occupancy;

  // ==========================================================================
  // Write side, core_clk
  // ==========================================================================

  // Host flag and pointer
  // These synchronizers take no core reset, because the write side must see
  // the host flags during a core reset.
  sync_2ff u_read_ack_sync (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in (read_ack),
    .sync_out (read_ack_synced)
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
  assign reset_seen    = core_rst || host_in_reset;

  // Occupancy
  assign occupancy  = write_binary - from_gray(read_gray_synced);
  assign full       = occupancy[4];
  assign write_open = write_state[1];

  // Responses are dropped only while the host is seen in reset. In every
  // other state but live they wait.
  assign accept   = write_state == WRITE_LIVE && !full;
  assign wr_ready = !core_rst && (host_in_reset || accept);
  assign write    = wr_valid && !core_rst && !host_in_reset && accept;

  assign stopped = write_state == WRITE_STOP && !read_ack_synced;

  // Handshake state
  // Either reset stops the write side, but a request that read_ack has not
  // answered yet stays open, because an answer may already be on its way
  // and would be taken for the answer to the next request. Only both
  // resets together withdraw it, which clears the state at power-up.
  always_ff @(posedge core_clk) begin
    if (reset_seen) begin
      if (write_state == WRITE_OPEN && !read_ack_synced && !(core_rst && host_in_reset))
        write_state <= WRITE_OPEN;
      else
        write_state <= WRITE_STOP;
    end else if (write_state == WRITE_OPEN) begin
      if (read_ack_synced)
        write_state <= WRITE_LIVE;
    end else if (write_state != WRITE_LIVE) begin
      write_state <= stopped ? WRITE_OPEN : WRITE_STOP;
    end
  end

  // Write pointer
  // Resets leave the pointer and the words as they are. The pointer is
  // zeroed once read_ack shows that the host has stopped loading.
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
  // its last stop, and only once it sees the zeroed write pointer itself. A
  // word still offered keeps the old round open until it is taken.
  assign offer_held = m_axis_tvalid && !m_axis_tready;
  assign closing    = !write_open_synced && !offer_held;
  assign raise      = write_open_synced && !read_ack && write_gray_synced == 5'd0;

  assign load = read_ack && write_open_synced && !host_rst && !parked
                && read_gray != write_gray_synced
                && (!m_axis_tvalid || m_axis_tready);

  // Handshake flag
  // No reset forces read_ack, so a host reset never restarts the FIFO.
  always_ff @(posedge host_clk) begin
    if (closing)
      read_ack <= 1'b0;
    else if (raise)
      read_ack <= 1'b1;
  end

  // Read pointer
  always_ff @(posedge host_clk) begin
    if (closing) begin
      read_binary <= 5'd0;
      read_gray   <= 5'd0;
    end else if (load) begin
      read_binary <= read_binary + 5'd1;
      read_gray   <= to_gray(read_binary + 5'd1);
    end
  end

  // Output register
  // A word that a host reset takes off m_axis is parked in the register and
  // offered again after the reset, unless the round closes first.
  always_ff @(posedge host_clk) begin
    if (load)
      m_axis_tdata <= word_bus[read_binary[3:0]];
  end

  always_ff @(posedge host_clk) begin
    if (closing)
      parked <= 1'b0;
    else if (host_rst)
      parked <= parked || offer_held;
    else
      parked <= 1'b0;
  end

  always_ff @(posedge host_clk) begin
    if (host_rst)
      m_axis_tvalid <= 1'b0;
    else if (load || (parked && !closing))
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
      assert (!(load && !(read_ack && write_open_synced)))
        else $error("egress_fifo: load while not live");
      assert (!(read_ack && write_open_synced) || host_occupancy <= 5'd16)
        else $error("egress_fifo: read pointer past the write pointer");
      assert (read_ack || read_binary == 5'd0)
        else $error("egress_fifo: read pointer not zero before the raise");
    end
  end

endmodule
