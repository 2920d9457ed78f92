module mf_pass_control
  import mf_pkg::*;
#(
  localparam int SLOTS = STAGE_SLOTS,
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int USED_BITS = $clog2(SLOTS + 1),
  localparam int BEAT_BITS = $clog2(PASS_BEATS),
  localparam int COUNT_BITS = $clog2(PASS_BYTES + 1),
  localparam int QUADS = TILE_BYTES / 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // pass slots from the input
  input  logic close_valid,
  input  logic [SLOT_BITS-1:0] close_slot,
  input  logic [COUNT_BITS-1:0] close_count,
  input  logic close_end,
  input  logic close_first,
  input  logic close_marker,
  output logic slot_release,

  // staging port
  output logic read_request_next,
  output logic read_request,
  output logic [7:0] read_address,
  input  logic [63:0] stage_rdata,

  // window
  output logic read_next_en,
  output logic [6:0] read_next_slot,
  output logic write_next_en,
  output logic [6:0] write_next_slot,
  output logic chunk_shift,
  output logic window_clear,

  // broadcast to the tiles and the result path
  output logic bcast_active,
  output logic bcast_first,
  output logic [6:0] bcast_index,
  output pass_tag_t bcast_tag,
  output logic marker_request,

  // block loads
  output logic [8*TILE_BYTES-1:0] blk_data,
  output logic [TILE_BYTES-1:0] blk_valid,
  output logic [TILES-1:0] blk_load,

  // result path
  input  logic result_room,
  input  logic result_idle,
  input  logic record_sent,

  // configuration
  input  logic cfg_enable,
  input  logic [5:0] cfg_min_len,

  // status
  input  logic mbist_done,
  output logic pass_idle,
  output logic [31:0] pass_count,
  output logic [31:0] record_count
);

  // pass slot records
  // packed, because as a memory its read port takes an unnamed copy of head_slot_q
  logic [SLOTS-1:0][COUNT_BITS-1:0] slot_count_q;
  logic [SLOTS-1:0] slot_end_q;
  logic [SLOTS-1:0] slot_first_q;
  logic [SLOTS-1:0] slot_marker_q;

  logic [SLOT_BITS-1:0] head_slot_q;
  logic [7:0] head_word_q;
  logic [USED_BITS-1:0] start_pending_q;
  logic [SLOT_BITS-1:0] load_slot_q;
  logic [7:0] load_word_q;
  logic [USED_BITS-1:0] load_pending_q;

  // pass schedule
  logic read_active_q;
  logic [6:0] read_chunk_q;
  logic [6:0] read_slot_q;
  logic [6:0] base_q;
  logic [6:0] pass_base_q;
  logic [7:0] pass_word_q;
  pass_tag_t pass_tag_q;
  logic [1:0] hold_q;
  logic bcast_active_q;
  logic bcast_first_q;
  logic [6:0] bcast_index_q;
  logic marker_request_q;

  // window writes
  logic ww_active_q;
  logic [2:0] ww_chunk_q;
  logic [2:0] ww_reads_q;

  // block loads
  logic load_active_q;
  logic load_done_q;
  logic next_full_q;
  logic [2:0] load_tile_q;
  logic [BEAT_BITS-1:0] load_beat_q;
  logic [COUNT_BITS-1:0] load_count_q;
  logic [7:0] load_base_q;

  // staging read pipeline: request, port, data
  logic req_valid_q;
  logic [7:0] req_address_q;
  logic req_ww_q;
  logic req_load_q;
  logic [2:0] req_tile_q;
  logic [BEAT_BITS-1:0] req_beat_q;
  logic req_tile_last_q;
  logic op_ww_q;
  logic op_load_q;
  logic [2:0] op_tile_q;
  logic [BEAT_BITS-1:0] op_beat_q;
  logic op_tile_last_q;
  logic dat_ww_q;
  logic dat_load_q;
  logic [2:0] dat_tile_q;
  logic [BEAT_BITS-1:0] dat_beat_q;
  logic dat_tile_last_q;

  logic [8*TILE_BYTES-1:0] blk_data_q;
  logic [TILE_BYTES-1:0] blk_valid_q;
  logic [TILES-1:0] blk_load_q;

  logic head_valid;
  logic head_marker;
  logic [COUNT_BITS-1:0] head_count;
  logic [3:0] head_blocks;
  logic chain_ok;
  logic start_pass;
  logic issue_marker;
  logic [6:0] ww_slot;
  logic ww_last;
  logic ww_write_go;
  logic ww_read;
  logic [2:0] ww_read_chunk;
  logic [1:0] ww_read_beat;
  logic load_begin;
  logic load_skip;
  logic load_read;
  logic load_tile_end;
  logic blk_valid_load;
  logic [TILE_BYTES-1:0] blk_valid_d;
  logic [QUADS-1:0] quad_load;
  logic [5:0] quad_index [QUADS];
  logic blk_valid_clk;

  function automatic logic [SLOT_BITS-1:0] slot_next(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  function automatic logic [7:0] word_next(input logic [SLOT_BITS-1:0] slot, input logic [7:0] word);
    return (slot == SLOT_BITS'(SLOTS - 1)) ? 8'd0 : word + 8'(PASS_BEATS);
  endfunction

  function automatic logic [BEAT_BITS-1:0] tile_first_beat(input logic [2:0] tile);
    return BEAT_BITS'((32'(tile) * TILE_BYTES) / 8);
  endfunction

  function automatic logic [BEAT_BITS-1:0] tile_last_beat(input logic [2:0] tile);
    return BEAT_BITS'((32'(tile) * TILE_BYTES + TILE_BYTES - 1) / 8);
  endfunction

  // pass slot records, written when the input closes a slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_count_q[s] <= '0;
      end
      slot_end_q <= '0;
      slot_first_q <= '0;
      slot_marker_q <= '0;
    end else if (close_valid) begin
      slot_count_q[close_slot] <= close_count;
      slot_end_q[close_slot] <= close_end;
      slot_first_q[close_slot] <= close_first;
      slot_marker_q[close_slot] <= close_marker;
    end
  end

  // head of the slot ring
  assign head_valid = (start_pending_q != '0);
  assign head_marker = slot_marker_q[head_slot_q];
  assign head_count = slot_count_q[head_slot_q];

  always_comb begin
    head_blocks = 4'd0;
    for (int b = 0; b < TILES; b++) begin
      if (head_count > COUNT_BITS'(b * TILE_BYTES)) begin
        head_blocks = head_blocks + 4'd1;
      end
    end
  end

  // pass start and marker
  assign chain_ok = ~read_active_q | (read_chunk_q == 7'd127);
  assign start_pass = head_valid & ~head_marker & next_full_q & result_room & ~ww_active_q & (hold_q == 2'd0) & chain_ok;
  assign issue_marker = head_valid & head_marker & ~read_active_q & ~bcast_active_q & result_room & (hold_q == 2'd0);

  assign read_next_en = start_pass | (read_active_q & (read_chunk_q != 7'd127));
  assign read_next_slot = start_pass ? base_q : read_slot_q + 7'd1;
  assign window_clear = (start_pass & slot_first_q[head_slot_q]) | mbist_done;

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_done) begin
      head_slot_q <= '0;
      head_word_q <= 8'd0;
    end else if (start_pass || issue_marker) begin
      head_slot_q <= slot_next(head_slot_q);
      head_word_q <= word_next(head_slot_q, head_word_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending_q <= '0;
      load_pending_q <= '0;
    end else begin
      start_pending_q <= start_pending_q + USED_BITS'(close_valid) - USED_BITS'(start_pass | issue_marker);
      load_pending_q <= load_pending_q + USED_BITS'(close_valid) - USED_BITS'(load_begin | load_skip);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      read_chunk_q <= 7'd0;
      read_slot_q <= 7'd0;
    end else begin
      read_active_q <= read_next_en;
      read_chunk_q <= start_pass ? 7'd0 : read_chunk_q + 7'd1;
      read_slot_q <= read_next_slot;
    end
  end

  // the window base advances by the chunks a pass appends, across streams too
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_q <= 7'd0;
      pass_base_q <= 7'd0;
      pass_word_q <= 8'd0;
      pass_tag_q <= '0;
    end else if (start_pass) begin
      base_q <= base_q + 7'(PASS_CHUNKS);
      pass_base_q <= base_q;
      pass_word_q <= head_word_q;
      pass_tag_q.min_len <= cfg_min_len;
      pass_tag_q.enable <= cfg_enable;
      pass_tag_q.stream_end <= slot_end_q[head_slot_q];
      pass_tag_q.marker <= 1'b0;
      pass_tag_q.blocks <= head_blocks;
    end
  end

  // the result path sees a marker only after its outstanding count has caught up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 2'd0;
      marker_request_q <= 1'b0;
    end else begin
      hold_q <= issue_marker ? 2'd2 : hold_q - 2'(hold_q != 2'd0);
      marker_request_q <= issue_marker;
    end
  end

  // broadcast stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_active_q <= 1'b0;
      bcast_first_q <= 1'b0;
      bcast_index_q <= 7'd0;
    end else begin
      bcast_active_q <= read_active_q;
      bcast_first_q <= read_active_q & (read_chunk_q == 7'd0);
      bcast_index_q <= read_chunk_q;
    end
  end

  assign bcast_active = bcast_active_q;
  assign bcast_first = bcast_first_q;
  assign bcast_index = bcast_index_q;
  assign bcast_tag = pass_tag_q;
  assign marker_request = marker_request_q;

  // window writes of the running pass, each into a free bank cycle after the pass read the slot
  assign ww_slot = pass_base_q + 7'(ww_chunk_q);
  assign ww_last = (ww_chunk_q == 3'(PASS_CHUNKS - 1));
  assign ww_write_go = ww_active_q & (ww_reads_q == 3'd4) & ~req_ww_q & ~op_ww_q & read_active_q & (read_chunk_q >= 7'(ww_chunk_q)) & ~(read_next_en & (read_next_slot[0] == ww_slot[0]));
  assign ww_read = ww_active_q & ((ww_reads_q != 3'd4) | (ww_write_go & ~ww_last));
  assign ww_read_chunk = ww_write_go ? ww_chunk_q + 3'd1 : ww_chunk_q;
  assign ww_read_beat = ww_write_go ? 2'd0 : ww_reads_q[1:0];

  assign write_next_en = ww_write_go;
  assign write_next_slot = ww_slot;
  assign slot_release = (ww_write_go & ww_last) | issue_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ww_active_q <= 1'b0;
      ww_chunk_q <= 3'd0;
      ww_reads_q <= 3'd0;
    end else if (start_pass) begin
      ww_active_q <= 1'b1;
      ww_chunk_q <= 3'd0;
      ww_reads_q <= 3'd0;
    end else if (ww_write_go) begin
      ww_active_q <= ~ww_last;
      ww_chunk_q <= ww_chunk_q + 3'd1;
      ww_reads_q <= 3'(ww_read);
    end else begin
      ww_reads_q <= ww_reads_q + 3'(ww_read);
    end
  end

  // block loads of the next pass, skipping marker slots
  assign load_begin = ~load_active_q & ~load_done_q & (load_pending_q != '0) & ~slot_marker_q[load_slot_q];
  assign load_skip = ~load_active_q & (load_pending_q != '0) & slot_marker_q[load_slot_q];
  assign load_read = load_active_q & ~ww_read;
  assign load_tile_end = (load_beat_q == tile_last_beat(load_tile_q));

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_done) begin
      load_slot_q <= '0;
      load_word_q <= 8'd0;
    end else if (load_begin || load_skip) begin
      load_slot_q <= slot_next(load_slot_q);
      load_word_q <= word_next(load_slot_q, load_word_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active_q <= 1'b0;
      load_done_q <= 1'b0;
      load_tile_q <= 3'd0;
      load_beat_q <= '0;
      load_count_q <= '0;
      load_base_q <= 8'd0;
    end else if (load_begin) begin
      load_active_q <= 1'b1;
      load_tile_q <= 3'd0;
      load_beat_q <= '0;
      load_count_q <= slot_count_q[load_slot_q];
      load_base_q <= load_word_q;
    end else if (load_read && load_tile_end) begin
      load_active_q <= (load_tile_q != 3'(TILES - 1));
      load_done_q <= (load_tile_q == 3'(TILES - 1));
      load_tile_q <= load_tile_q + 3'd1;
      load_beat_q <= tile_first_beat(load_tile_q + 3'd1);
    end else if (load_read) begin
      load_beat_q <= load_beat_q + 1'b1;
    end else if (start_pass) begin
      load_done_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_full_q <= 1'b0;
    end else if (start_pass) begin
      next_full_q <= 1'b0;
    end else if (blk_load_q[TILES-1]) begin
      next_full_q <= 1'b1;
    end
  end

  // staging reads, window writes first
  assign read_request_next = ww_read | load_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_address_q <= 8'd0;
      req_ww_q <= 1'b0;
      req_load_q <= 1'b0;
      req_tile_q <= 3'd0;
      req_beat_q <= '0;
      req_tile_last_q <= 1'b0;
      op_ww_q <= 1'b0;
      op_load_q <= 1'b0;
      op_tile_q <= 3'd0;
      op_beat_q <= '0;
      op_tile_last_q <= 1'b0;
      dat_ww_q <= 1'b0;
      dat_load_q <= 1'b0;
      dat_tile_q <= 3'd0;
      dat_beat_q <= '0;
      dat_tile_last_q <= 1'b0;
    end else begin
      req_valid_q <= read_request_next;
      req_address_q <= ww_read ? pass_word_q + 8'({ww_read_chunk, ww_read_beat}) : load_base_q + 8'(load_beat_q);
      req_ww_q <= ww_read;
      req_load_q <= load_read;
      req_tile_q <= load_tile_q;
      req_beat_q <= load_beat_q;
      req_tile_last_q <= load_tile_end;
      op_ww_q <= req_ww_q;
      op_load_q <= req_load_q;
      op_tile_q <= req_tile_q;
      op_beat_q <= req_beat_q;
      op_tile_last_q <= req_tile_last_q;
      dat_ww_q <= op_ww_q;
      dat_load_q <= op_load_q;
      dat_tile_q <= op_tile_q;
      dat_beat_q <= op_beat_q;
      dat_tile_last_q <= op_tile_last_q;
    end
  end

  assign read_request = req_valid_q;
  assign read_address = req_address_q;
  assign chunk_shift = dat_ww_q;

  // block bus, assembled a quad at a time
  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    logic quad_clk;
    logic [31:0] quad_q;

    assign quad_index[q] = 6'(dat_tile_q) * 6'(QUADS) + 6'(q);
    assign quad_load[q] = dat_load_q & (quad_index[q][5:1] == 5'(dat_beat_q));

    mf_clock_gate u_quad_gate (
      .clk(clk),
      .enable(quad_load[q]),
      .test_mode(test_mode),
      .gated_clk(quad_clk)
    );

    always_ff @(posedge quad_clk) begin
      quad_q <= quad_index[q][0] ? stage_rdata[63:32] : stage_rdata[31:0];
    end

    assign blk_data_q[32*q +: 32] = quad_q;
  end

  assign blk_valid_load = dat_load_q & dat_tile_last_q;

  always_comb begin
    for (int r = 0; r < TILE_BYTES; r++) begin
      blk_valid_d[r] = (load_count_q > COUNT_BITS'(32'(dat_tile_q) * TILE_BYTES + r));
    end
  end

  mf_clock_gate u_blk_valid_gate (
    .clk(clk),
    .enable(blk_valid_load),
    .test_mode(test_mode),
    .gated_clk(blk_valid_clk)
  );

  always_ff @(posedge blk_valid_clk) begin
    blk_valid_q <= blk_valid_d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_load_q <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        blk_load_q[t] <= blk_valid_load & (dat_tile_q == 3'(t));
      end
    end
  end

  assign blk_data = blk_data_q;
  assign blk_valid = blk_valid_q;
  assign blk_load = blk_load_q;

  // counters for the register file
  mf_event_counter u_pass_counter (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .event_pulse(start_pass),
    .count(pass_count)
  );

  mf_event_counter u_record_counter (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .event_pulse(record_sent),
    .count(record_count)
  );

  // idle when nothing is staged, loaded, read, broadcast or outstanding
  assign pass_idle = ~read_active_q & ~bcast_active_q & ~ww_active_q & ~load_active_q & ~load_done_q & ~next_full_q & (start_pending_q == '0) & (load_pending_q == '0) & result_idle & (hold_q == 2'd0) & ~marker_request_q & ~req_valid_q & ~op_ww_q & ~op_load_q & ~dat_ww_q & ~dat_load_q & (blk_load_q == '0);

endmodule
