// ----------------------------------------------------------------------------
// mbist_ctrl.sv  March C- controller for banks and log
// ----------------------------------------------------------------------------

module mbist_ctrl #(
  parameter int READ_LATENCY = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               mbist_en_async,
  input  logic               core_empty,
  output logic               request,
  output logic               active,
  output logic               done,
  output logic               fail,
  output logic [7:0]         bank_enable,
  output logic               bank_write,
  output logic [7:0]         bank_address,
  output logic [63:0]        bank_write_data,
  input  logic [8*64-1:0]    bank_read_data,
  output logic               log_write,
  output logic [6:0]         log_write_address,
  output logic [63:0]        log_write_data,
  output logic               log_read,
  output logic [6:0]         log_read_address,
  input  logic [2*64-1:0]    log_read_data
);

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
  // up r0. Ones and zeros are whole-word backgrounds.
  localparam logic [2:0] ELEMENT_LAST = 3'd5;
  localparam logic [1:0] PAIR_LAST    = 2'd3;

  typedef struct packed {
    logic       bank;
    logic       log;
    logic       expected;
    logic [1:0] pair;
    logic       last;
  } compare_t;

  logic       mbist_en_synced;
  logic       start;
  logic       running;
  logic [2:0] element;
  logic [7:0] count;
  logic       second_op;
  logic [1:0] pair;

  logic       two_ops;
  logic       read_op;
  logic       descending;
  logic       write_value;
  logic       read_value;
  logic [7:0] address;
  logic       log_active;
  logic       last_op;

  compare_t   compare_pipe [READ_LATENCY];
  compare_t   compare_in;
  compare_t   compare_out;
  logic [127:0] bank_pair_data;
  logic       mismatch;

  // Run request
  sync_2ff u_mbist_en_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (mbist_en_async),
    .sync_out (mbist_en_synced)
  );

  // Current operation
  assign two_ops     = (element != 3'd0) && (element != ELEMENT_LAST);
  assign read_op     = (element != 3'd0) && !second_op;
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign read_value  = (element == 3'd2) || (element == 3'd4);
  assign address     = descending ? ~count : count;
  assign log_active  = running && (pair == 2'd0) && !address[7];
  assign last_op     = (pair == PAIR_LAST) && (element == ELEMENT_LAST) && (count == 8'hFF);

  // Memory ports
  assign bank_enable       = running ? (8'b0000_0011 << {pair, 1'b0}) : 8'b0;
  assign bank_write        = running && !read_op;
  assign bank_address      = address;
  assign bank_write_data   = {64{write_value}};
  assign log_write         = log_active && !read_op;
  assign log_write_address = address[6:0];
  assign log_write_data    = {64{write_value}};
  assign log_read          = log_active && read_op;
  assign log_read_address  = address[6:0];

  // Sequencer
  // The request closes the ingress at once and clears the flags. The
  // memories are taken, and the run starts, only when the core has drained
  // every beat accepted before.
  assign start = mbist_en_synced && core_empty && !active;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      active  <= 1'b0;
      running <= 1'b0;
    end else begin
      request <= mbist_en_synced;
      active  <= mbist_en_synced && (active || core_empty);
      if (start)
        running <= 1'b1;
      else if (!mbist_en_synced || last_op)
        running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      element   <= 3'd0;
      count     <= 8'd0;
      second_op <= 1'b0;
      pair      <= 2'd0;
    end else if (two_ops && !second_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      count     <= count + 8'd1;
      if (count == 8'hFF) begin
        if (element == ELEMENT_LAST) begin
          element <= 3'd0;
          pair    <= pair + 2'd1;
        end else begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // Read compare
  // Reads are checked READ_LATENCY cycles after the request leaves here,
  // which covers the bank-side registers that the core puts in the path.
  assign compare_in.bank     = running && read_op;
  assign compare_in.log      = log_active && read_op;
  assign compare_in.expected = read_value;
  assign compare_in.pair     = pair;
  assign compare_in.last     = last_op;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      for (int k = 0; k < READ_LATENCY; k++)
        compare_pipe[k] <= '0;
    end else begin
      compare_pipe[0] <= compare_in;
      for (int k = 1; k < READ_LATENCY; k++)
        compare_pipe[k] <= compare_pipe[k - 1];
    end
  end

  assign compare_out = compare_pipe[READ_LATENCY - 1];

  assign bank_pair_data = bank_read_data[{compare_out.pair, 7'd0} +: 128];

  assign mismatch = (compare_out.bank && (bank_pair_data != {128{compare_out.expected}}))
                    || (compare_out.log && (log_read_data != {128{compare_out.expected}}));

  // Result
  // Both flags clear on a new request and hold otherwise.
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (mbist_en_synced && !request) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (mismatch)
        fail <= 1'b1;
      if (compare_out.last)
        done <= 1'b1;
    end
  end

endmodule
