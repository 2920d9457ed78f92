module mf_result
  import mf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_open,
  input  logic test_mode,
  input  logic [7:0] run_best_valid,
  input  logic [8*5-1:0] run_best_length,
  input  logic [8*6-1:0] run_best_diagonal,
  input  logic [8*5-1:0] run_best_row,
  input  logic [7:0] run_edge_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8*160-1:0] run_exit,
  input  logic [8*160-1:0] run_lead,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic bcast_active,
  input  logic bcast_first,
  input  logic [6:0] bcast_index,
  input  pass_tag_t bcast_tag,
  input  logic marker_request,
  output logic result_room,
  output logic result_idle,
  output logic record_sent,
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

  localparam int EDGE_WIDTH = CHUNK_BYTES * EDGE_BITS;
  localparam int FIELD_BITS = RUN_BITS + DISTANCE_BITS + ROW_BITS;
  localparam int COUNT_BITS = $clog2(RECORD_WORDS) + 1;
  localparam int ROOM_LIMIT = RECORD_WORDS - TILES - 1;
  localparam logic [CHUNK_INDEX_BITS-1:0] LAST_CHUNK = '1;

  // broadcast delay to the tile outputs
  // Exit and lead of a chunk arrive three cycles after its broadcast and its tile best four cycles after.
  logic [3:0] reset_history;
  logic [15:0] reset_mark;
  logic checks_armed;
  logic [5:1] active_pipe;
  logic [5:1] first_pipe;
  logic [5:1] marker_pipe;
  logic [4:1][CHUNK_INDEX_BITS-1:0] index_pipe;
  logic last_chunk;
  /* verilator lint_off UNUSEDSIGNAL */
  pass_tag_t pass_tag;
  pass_tag_t record_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [RUN_BITS-1:0] merge_length [TILES];
  logic [DISTANCE_BITS-1:0] merge_distance [TILES];
  logic [ROW_BITS-1:0] merge_offset [TILES];
  logic [TILES*FIELD_BITS-1:0] block_fields;

  logic pass_done;
  logic record_valid;
  logic record_bypass_only;
  logic [31:0] record_data;
  logic record_accept;
  logic record_idle;
  logic fifo_empty;
  logic record_handshake;

  logic [COUNT_BITS-1:0] outstanding;
  logic [COUNT_BITS-1:0] outstanding_next;
  logic [COUNT_BITS-1:0] reserved;
  (* keep *) logic [COUNT_BITS-1:0] outstanding_kept;
  (* keep *) logic [COUNT_BITS-1:0] outstanding_sent;
  (* keep *) logic room_kept;
  (* keep *) logic room_sent;
  (* keep *) logic idle_kept;
  (* keep *) logic idle_sent;
  logic record_leaves;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_pipe <= '0;
      first_pipe <= '0;
      marker_pipe <= '0;
      last_chunk <= 1'b0;
    end else begin
      active_pipe <= {active_pipe[4:1], bcast_active};
      first_pipe <= {first_pipe[4:1], bcast_active && bcast_first};
      marker_pipe <= {marker_pipe[4:1], marker_request};
      last_chunk <= active_pipe[4] && index_pipe[4] == LAST_CHUNK;
    end
  end

  always_ff @(posedge clk) begin
    index_pipe[1] <= bcast_index;
    for (int s = 2; s <= 4; s++) begin
      index_pipe[s] <= index_pipe[s-1];
    end
  end

  // pass tag
  // The tag is copied again when chunk 0 reaches the best update, because the next pass may overwrite it before the records are formed.
  always_ff @(posedge clk) begin
    if (bcast_active && bcast_first)
      pass_tag <= bcast_tag;
    if (first_pipe[4])
      record_tag <= pass_tag;
  end

  // run merge for the seven block boundaries
  for (genvar b = 0; b < TILES - 1; b++) begin : g_merge
    mf_merge #(
      .BOUNDARY(b)
    ) u_merge (
      .clk(clk),
      .test_mode(test_mode),
      .exit_value(run_exit[b*EDGE_WIDTH +: EDGE_WIDTH]),
      .lead_value(run_lead[(b+1)*EDGE_WIDTH +: EDGE_WIDTH]),
      .edge_load(active_pipe[3]),
      .group_load(active_pipe[4]),
      .chunk_index(index_pipe[4]),
      .merge_length(merge_length[b]),
      .merge_distance(merge_distance[b]),
      .merge_offset(merge_offset[b])
    );
  end

  // Block 7 has no boundary below it. An all-zero key never wins the compare.
  assign merge_length[TILES-1] = '0;
  assign merge_distance[TILES-1] = '1;
  assign merge_offset[TILES-1] = '1;

  for (genvar b = 0; b < TILES; b++) begin : g_block
    mf_block_best #(
      .BLOCK(b)
    ) u_block_best (
      .clk(clk),
      .test_mode(test_mode),
      .tile_load(active_pipe[4]),
      .chunk_index(index_pipe[4]),
      .tile_length(run_best_length[b*EDGE_BITS +: EDGE_BITS]),
      .tile_diagonal(run_best_diagonal[b*DIAGONAL_BITS +: DIAGONAL_BITS]),
      .tile_row(run_best_row[b*ROW_BITS +: ROW_BITS]),
      .merge_length(merge_length[b]),
      .merge_distance(merge_distance[b]),
      .merge_offset(merge_offset[b]),
      .best_load(active_pipe[5]),
      .best_clear(first_pipe[5]),
      .min_len(record_tag.min_len),
      .enable(record_tag.enable),
      .record_fields(block_fields[b*FIELD_BITS +: FIELD_BITS])
    );
  end

  // records
  assign pass_done = active_pipe[5] && last_chunk;

  mf_record u_record (
    .clk(clk),
    .rst_n(rst_n),
    .checks_armed(checks_armed),
    .test_mode(test_mode),
    .pass_done(pass_done),
    .block_fields(block_fields),
    .pass_blocks(record_tag.blocks),
    .pass_stream_end(record_tag.stream_end),
    .marker_arrival(marker_pipe[5]),
    .record_accept(record_accept),
    .record_valid(record_valid),
    .record_bypass_only(record_bypass_only),
    .record_data(record_data),
    .record_idle(record_idle)
  );

  mf_record_fifo u_record_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .checks_armed(checks_armed),
    .port_open(port_open),
    .test_mode(test_mode),
    .record_valid(record_valid),
    .record_bypass_only(record_bypass_only),
    .record_data(record_data),
    .record_accept(record_accept),
    .fifo_empty(fifo_empty),
    .record_handshake(record_handshake),
    .rec_tdata(rec_tdata),
    .rec_tlast(rec_tlast),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata)
  );

  // record reservation
  // Both outcomes of the port handshake are formed from registered state, and rec_tready only
  // selects between them in front of each register, because its input budget leaves no time
  // for the count and the compares. The outcomes are kept as nets so that synthesis, which does
  // not see the input delay, cannot fold the select back into the compares.
  assign reserved = (bcast_active && bcast_first) ? COUNT_BITS'(bcast_tag.blocks) : '0;
  assign outstanding_kept = outstanding + reserved + COUNT_BITS'(marker_request);
  assign outstanding_sent = outstanding_kept - COUNT_BITS'(1);
  assign room_kept = outstanding_kept <= COUNT_BITS'(ROOM_LIMIT);
  assign room_sent = outstanding_sent <= COUNT_BITS'(ROOM_LIMIT);
  assign idle_kept = outstanding_kept == '0;
  assign idle_sent = outstanding_sent == '0;

  assign record_leaves = rec_tvalid && rec_tready;
  assign outstanding_next = record_leaves ? outstanding_sent : outstanding_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      result_room <= 1'b1;
      result_idle <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      result_room <= record_leaves ? room_sent : room_kept;
      result_idle <= record_leaves ? idle_sent : idle_kept;
    end
  end

  assign record_sent = record_handshake;

  // latency bound on the last record of a pass
  logic latency_watch;
  logic [3:0] latency_cycles;
  logic [2:0] latency_block;
  logic last_at_port;

  assign last_at_port = rec_tvalid && !rec_tdata[28] && rec_tdata[26:24] == latency_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_watch <= 1'b0;
    end else if (bcast_active && bcast_index == LAST_CHUNK) begin
      latency_watch <= fifo_empty && record_idle && rec_tready && port_open;
      latency_cycles <= 4'd1;
      latency_block <= 3'(pass_tag.blocks - 4'd1);
    end else if (latency_watch) begin
      latency_watch <= !last_at_port && rec_tready && port_open;
      latency_cycles <= latency_cycles + 4'd1;
    end
  end

  // The assertions are armed only once a reset has been seen. The mark is 16 bits, so that a
  // random power-up state in gate simulation does not arm them before reset has acted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_mark <= 16'hA5C3;
    end
  end

  assign checks_armed = rst_n && reset_mark == 16'hA5C3;

  // The tiles' reset comes two registers later, so after a short reset their pipelines may still
  // empty out a chunk for a few cycles; the alignment checks wait for that.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst_n};
  end

  always_ff @(posedge clk) begin
    if (checks_armed && &reset_history) begin
      edge_alignment: assert (run_edge_valid == {TILES{active_pipe[3]}});
      best_alignment: assert (run_best_valid == {TILES{active_pipe[4]}});
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      latency_bound: assert (!(latency_watch && port_open && latency_cycles == 4'd13) || last_at_port);
      reserve_blocks: assert (!(bcast_active && bcast_first) || (bcast_tag.blocks != '0 && bcast_tag.blocks <= 4'(TILES)));
      marker_outside_pass: assert (!(marker_request && bcast_active));
      outstanding_bounded: assert (outstanding_next <= COUNT_BITS'(RECORD_WORDS));
      outstanding_released: assert (!(record_leaves && outstanding == '0));
    end
  end

endmodule
