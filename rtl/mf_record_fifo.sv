module mf_record_fifo
  import mf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic checks_armed,
  input  logic port_open,
  input  logic test_mode,
  input  logic record_valid,
  input  logic record_bypass_only,
  input  logic [31:0] record_data,
  output logic record_accept,
  output logic fifo_empty,
  output logic record_handshake,
  output logic [31:0] rec_tdata,
  output logic rec_tlast,
  output logic rec_tvalid,
  input  logic rec_tready,
  input  logic bist_select,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] bist_rdata
);

  localparam int ADDRESS_BITS = $clog2(RECORD_WORDS);
  localparam int COUNT_BITS = ADDRESS_BITS + 1;
  localparam int QUEUE_DEPTH = 3;
  localparam int END_BIT = 27;

  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] stored;
  logic read_pending;
  logic bypass;
  logic sram_write;
  logic sram_read;
  logic [31:0] sram_rdata;

  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic head_valid;
  logic pop;
  logic insert;
  logic [31:0] insert_data;
  (* keep *) logic [1:0] count_kept;
  (* keep *) logic [1:0] count_popped;
  (* keep *) logic valid_kept;
  (* keep *) logic valid_popped;
  (* keep *) logic [31:0] head_kept;
  (* keep *) logic [31:0] head_popped;
  (* keep *) logic [31:0] second_kept;
  (* keep *) logic [31:0] second_popped;
  (* keep *) logic head_load_kept;
  (* keep *) logic second_load_kept;
  (* keep *) logic third_load_kept;
  (* keep *) logic third_load_popped;
  logic head_load;
  logic second_load;
  logic third_load;
  logic [31:0] head_next;
  logic [31:0] second_next;
  logic head_clk;
  logic second_clk;
  logic third_clk;
  logic [31:0] head_data;
  logic [31:0] second_data;
  logic [31:0] third_data;

  // sram port
  // A record write always wins the single port, so staging empties before the next pass ends. Reads fill a three-entry output queue, which keeps the port at one record a cycle without using rec_tready.
  assign bypass = record_valid && stored == '0 && !read_pending && queue_count != 2'(QUEUE_DEPTH);
  assign sram_write = record_valid && !record_bypass_only && !bypass;
  assign sram_read = !sram_write && stored != '0 && 3'(queue_count) + 3'(read_pending) < 3'(QUEUE_DEPTH);
  assign record_accept = bypass || sram_write;
  assign fifo_empty = stored == '0 && !read_pending && queue_count == '0;

  mf_sram_record u_sram (
    .clk(clk),
    .ce(sram_write || sram_read),
    .we(sram_write),
    .addr(sram_write ? write_pointer : read_pointer),
    .wdata(record_data),
    .rdata(sram_rdata),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  assign bist_rdata = sram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_pending <= 1'b0;
    end else begin
      if (sram_write)
        write_pointer <= write_pointer + ADDRESS_BITS'(1);
      if (sram_read)
        read_pointer <= read_pointer + ADDRESS_BITS'(1);
      if (sram_write)
        stored <= stored + COUNT_BITS'(1);
      else if (sram_read)
        stored <= stored - COUNT_BITS'(1);
      read_pending <= sram_read;
    end
  end

  // output queue
  // The queue is updated for a kept and for a popped head alike, and rec_tready only selects
  // between the two, because its input budget leaves no time for the slot decode. Both updates
  // are kept as nets so that synthesis, which does not see the input delay, cannot merge them.
  assign insert = bypass || read_pending;
  assign insert_data = read_pending ? sram_rdata : record_data;

  assign count_kept = queue_count + 2'(insert);
  assign count_popped = count_kept - 2'd1;
  assign valid_kept = count_kept != '0;
  assign valid_popped = count_popped != '0;
  assign head_load_kept = insert && queue_count == 2'd0;
  assign second_load_kept = insert && queue_count == 2'd1;
  assign third_load_kept = insert && queue_count == 2'd2;
  assign third_load_popped = insert && queue_count == 2'd3;
  assign head_kept = head_load_kept ? insert_data : second_data;
  assign head_popped = second_load_kept ? insert_data : second_data;
  assign second_kept = second_load_kept ? insert_data : third_data;
  assign second_popped = third_load_kept ? insert_data : third_data;

  assign pop = rec_tvalid && rec_tready;
  assign queue_count_next = pop ? count_popped : count_kept;
  assign head_load = pop || head_load_kept;
  assign head_next = pop ? head_popped : head_kept;
  assign second_load = pop || second_load_kept;
  assign second_next = pop ? second_popped : second_kept;
  assign third_load = pop ? third_load_popped : third_load_kept;

  // The head is reset so that rec_tlast is defined before the first record.
  mf_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load || !rst_n),
    .test_mode(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n)
      head_data <= '0;
    else
      head_data <= head_next;
  end

  mf_clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load),
    .test_mode(test_mode),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= second_next;
  end

  mf_clock_gate u_third_gate (
    .clk(clk),
    .enable(third_load),
    .test_mode(test_mode),
    .gated_clk(third_clk)
  );

  always_ff @(posedge third_clk) begin
    third_data <= insert_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      head_valid <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      head_valid <= pop ? valid_popped : valid_kept;
    end
  end

  assign rec_tdata = head_data;
  assign rec_tlast = head_data[END_BIT];
  assign rec_tvalid = head_valid && port_open;

  always_ff @(posedge clk) begin
    record_handshake <= rst_n && pop;
  end

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      fifo_no_overflow: assert (!(sram_write && stored == COUNT_BITS'(RECORD_WORDS)));
      queue_no_overflow: assert (!(insert && !pop && queue_count == 2'(QUEUE_DEPTH)));
    end
  end

endmodule
