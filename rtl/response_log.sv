// ----------------------------------------------------------------------------
// response_log.sv  Log macros, record links, free list and credit
// ----------------------------------------------------------------------------

module response_log
  import katun_pkg::*;
#(
  parameter int ACCEPT_MARGIN = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         write,
  input  logic [63:0]  write_prefix,
  input  logic [63:0]  write_info,
  output logic [6:0]   write_record,
  input  logic         append,
  input  logic [6:0]   append_from,

  input  logic         read,
  input  logic [6:0]   read_record,
  output logic [63:0]  read_prefix,
  output logic [63:0]  read_info,
  output logic [6:0]   read_next,

  input  logic         beat_accepted,
  input  logic         accept_block,
  output logic         accept_enable,
  output logic         empty,

  input  logic         mbist_active,
  input  logic         mbist_write,
  input  logic [6:0]   mbist_write_address,
  input  logic [63:0]  mbist_write_data,
  input  logic         mbist_read,
  input  logic [6:0]   mbist_read_address,
  output logic [127:0] mbist_read_data
);

  // --------------------------------------------------------------------------
  // Free list
  // --------------------------------------------------------------------------

  // Records are handed out in index order after reset and from a list linked
  // through the record links afterwards, so the links need no reset
  logic [LOG_RECORDS-1:0][6:0] links;
  logic [7:0] fresh;
  logic [6:0] list_head;
  logic [6:0] list_tail;
  logic [7:0] list_count;
  logic [7:0] free_count;
  logic       fresh_left;
  logic       pop;
  logic       push;
  logic       link_free;

  assign fresh_left   = !fresh[7];
  assign write_record = fresh_left ? fresh[6:0] : list_head;
  assign pop          = write && !fresh_left;
  assign push         = read && !mbist_active;

  // The freed record links behind the tail unless the list empties this cycle
  assign link_free = push && (list_count != {7'd0, pop});

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh      <= '0;
      list_count <= '0;
      free_count <= 8'(LOG_RECORDS);
    end else begin
      if (write && fresh_left) begin
        fresh <= fresh + 8'd1;
      end
      list_count <= list_count + {7'd0, push} - {7'd0, pop};
      free_count <= free_count + {7'd0, push} - {7'd0, write};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      list_tail <= read_record;
    end
    if (pop) begin
      list_head <= (list_count == 8'd1) ? read_record : links[list_head];
    end else if (push && list_count == 8'd0) begin
      list_head <= read_record;
    end
  end

  // --------------------------------------------------------------------------
  // Record links
  // --------------------------------------------------------------------------

  // Two writers never meet on one record: the append names the tail of an
  // open entry, the free list names a record that no entry holds
  for (genvar r = 0; r < LOG_RECORDS; r++) begin : gen_link
    logic       append_here;
    logic       free_here;
    logic       link_clk;
    logic [6:0] link;

    assign append_here = write && append && append_from == 7'(r);
    assign free_here   = link_free && list_tail == 7'(r);

    clock_gate u_link_gate (
      .clk         (clk),
      .enable      (append_here || free_here),
      .test_enable (test_enable),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link <= append_here ? write_record : read_record;
    end

    assign links[r] = link;
  end

  assign read_next = links[read_record];

  // --------------------------------------------------------------------------
  // Ingress credit
  // --------------------------------------------------------------------------

  // Beats past S0 that have no record yet. s_axis_tready follows this
  // register two edges later, so the margin covers the beats accepted meanwhile.
  logic [3:0] beats_ahead;
  logic [8:0] records_needed;

  assign records_needed = {5'd0, beats_ahead} + 9'(ACCEPT_MARGIN);

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_ahead   <= '0;
      accept_enable <= 1'b0;
    end else begin
      beats_ahead   <= beats_ahead + {3'd0, beat_accepted} - {3'd0, write};
      accept_enable <= !accept_block && ({1'b0, free_count} >= records_needed);
    end
  end

  // Every record free and no beat on its way. free_count never exceeds
  // LOG_RECORDS, so its top bit alone marks a free log.
  assign empty = free_count[7] && (beats_ahead == '0);

  // --------------------------------------------------------------------------
  // Log-side registers
  // --------------------------------------------------------------------------

  logic        macro_write;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_prefix;
  logic [63:0] macro_info;
  logic        write_load;
  logic        write_clk;
  logic        test_read;
  logic [6:0]  test_read_address;
  logic        macro_read;
  logic [6:0]  macro_read_address;

  assign write_load = mbist_active ? mbist_write : write;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_write <= 1'b0;
      test_read   <= 1'b0;
    end else begin
      macro_write <= write_load;
      test_read   <= mbist_active && mbist_read;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    macro_write_address <= mbist_active ? mbist_write_address : write_record;
    macro_prefix        <= mbist_active ? mbist_write_data : write_prefix;
    macro_info          <= mbist_active ? mbist_write_data : write_info;
  end

  // The builder's walk pointer is itself a register, so only the test port
  // needs one of its own here
  always_ff @(posedge clk) begin
    if (mbist_active) begin
      test_read_address <= mbist_read_address;
    end
  end

  assign macro_read         = mbist_active ? test_read : read;
  assign macro_read_address = mbist_active ? test_read_address : read_record;

  // --------------------------------------------------------------------------
  // Log macros
  // --------------------------------------------------------------------------

  sram_log u_log_prefix (
    .clk           (clk),
    .test_enable   (test_enable),
    .write         (macro_write),
    .write_address (macro_write_address),
    .write_data    (macro_prefix),
    .read          (macro_read),
    .read_address  (macro_read_address),
    .read_data     (read_prefix)
  );

  sram_log u_log_info (
    .clk           (clk),
    .test_enable   (test_enable),
    .write         (macro_write),
    .write_address (macro_write_address),
    .write_data    (macro_info),
    .read          (macro_read),
    .read_address  (macro_read_address),
    .read_data     (read_info)
  );

  assign mbist_read_data = {read_info, read_prefix};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic [LOG_RECORDS-1:0] held;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      if (write) begin
        held[write_record] <= 1'b1;
      end
      if (push) begin
        held[read_record] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write && held[write_record]))
        else $error("record %0d allocated twice", write_record);
      assert (!(push && !held[read_record]))
        else $error("record %0d freed while free", read_record);
      assert (!(write && free_count == 8'd0))
        else $error("record allocated with none free");
      assert (!(pop && list_count == 8'd0))
        else $error("free list popped while empty");
      assert (free_count <= 8'(LOG_RECORDS))
        else $error("free count %0d above the log size", free_count);
      assert (!(write && append && link_free && append_from == list_tail))
        else $error("append and free link meet on record %0d", append_from);
    end
  end

endmodule
