module enschede_mf
  import mf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [63:0] in_tdata,
  input  logic [7:0] in_tkeep,
  input  logic in_tlast,
  input  logic in_tvalid,
  output logic in_tready,

  output logic [31:0] rec_tdata,
  output logic rec_tlast,
  output logic rec_tvalid,
  input  logic rec_tready,

  input  logic s_axil_aclk,
  input  logic s_axil_aresetn,
  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,

  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en,

  input  logic test_mode,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0] scan_out
);

  localparam int SLOTS = STAGE_SLOTS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(PASS_BYTES + 1);

  // resets
  logic clk_port_open;
  logic clk_rst_n;
  logic lite_port_open;
  logic lite_rst_n;
  logic tile_rst_n_q;

  // input to pass control
  logic close_valid;
  logic [SLOT_BITS-1:0] close_slot;
  logic [COUNT_BITS-1:0] close_count;
  logic close_end;
  logic close_first;
  logic close_marker;
  logic slot_release;
  logic read_request_next;
  logic read_request;
  logic [7:0] read_address;
  logic [63:0] stage_rdata;
  logic pass_idle;
  logic engine_idle;
  logic status_busy;

  // window
  logic read_next_en;
  logic [6:0] read_next_slot;
  logic write_next_en;
  logic [6:0] write_next_slot;
  logic chunk_shift;
  logic window_clear;
  logic [8*CHUNK_BYTES-1:0] chunk_data;
  logic chunk_valid;
  logic [255:0] rdata_window0;
  logic [255:0] rdata_window1;

  // broadcast and block loads
  logic bcast_active;
  logic bcast_first;
  logic [6:0] bcast_index;
  pass_tag_t bcast_tag;
  logic marker_request;
  logic [8*TILE_BYTES-1:0] blk_data;
  logic [TILE_BYTES-1:0] blk_valid;
  logic [TILES-1:0] blk_load;

  // tile outputs, tile t in slice t
  logic [TILES-1:0] run_best_valid;
  logic [TILES*EDGE_BITS-1:0] run_best_length;
  logic [TILES*DIAGONAL_BITS-1:0] run_best_diagonal;
  logic [TILES*ROW_BITS-1:0] run_best_row;
  logic [TILES-1:0] run_edge_valid;
  logic [TILES*CHUNK_BYTES*EDGE_BITS-1:0] run_exit;
  logic [TILES*CHUNK_BYTES*EDGE_BITS-1:0] run_lead;

  // result path
  logic result_room;
  logic result_idle;
  logic record_sent;
  logic [31:0] rdata_record;

  // configuration and status
  logic cfg_enable;
  logic [5:0] cfg_min_len;
  logic [31:0] pass_count;
  logic [31:0] record_count;

  // mbist and tap
  logic mbist_request_tck;
  logic mbist_request_clk;
  logic [7:0] mbist_status;
  logic [8:0] status_word;
  logic [8:0] mbist_status_tck;
  logic mbist_running;
  logic mbist_done;
  logic bist_select;
  logic bist_ce_window0;
  logic bist_ce_window1;
  logic bist_ce_stage;
  logic bist_ce_record;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_data_ones;

  // revision
  logic [7:0] id_version;
  logic [3:0] idcode_version;

  // reset synchronizers
  mf_reset_sync u_clk_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .port_open(clk_port_open),
    .rst_n(clk_rst_n)
  );

  mf_reset_sync u_lite_reset (
    .clk(s_axil_aclk),
    .reset_in_n(s_axil_aresetn),
    .port_open(lite_port_open),
    .rst_n(lite_rst_n)
  );

  // tiles take the core reset one register later
  always_ff @(posedge clk) begin
    tile_rst_n_q <= clk_rst_n;
  end

  mf_input u_input (
    .clk(clk),
    .rst_n(clk_rst_n),
    .port_open(clk_port_open),
    .test_mode(test_mode),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tlast(in_tlast),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .read_request_next(read_request_next),
    .read_request(read_request),
    .read_address(read_address),
    .stage_rdata(stage_rdata),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .close_count(close_count),
    .close_end(close_end),
    .close_first(close_first),
    .close_marker(close_marker),
    .slot_release(slot_release),
    .pass_idle(pass_idle),
    .engine_idle(engine_idle),
    .busy(status_busy),
    .mbist_running(mbist_running),
    .mbist_pending(mbist_status[7]),
    .mbist_done(mbist_done),
    .bist_select(bist_select),
    .bist_ce(bist_ce_stage),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({64{bist_data_ones}})
  );

  mf_pass_control u_pass_control (
    .clk(clk),
    .rst_n(clk_rst_n),
    .test_mode(test_mode),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .close_count(close_count),
    .close_end(close_end),
    .close_first(close_first),
    .close_marker(close_marker),
    .slot_release(slot_release),
    .read_request_next(read_request_next),
    .read_request(read_request),
    .read_address(read_address),
    .stage_rdata(stage_rdata),
    .read_next_en(read_next_en),
    .read_next_slot(read_next_slot),
    .write_next_en(write_next_en),
    .write_next_slot(write_next_slot),
    .chunk_shift(chunk_shift),
    .window_clear(window_clear),
    .bcast_active(bcast_active),
    .bcast_first(bcast_first),
    .bcast_index(bcast_index),
    .bcast_tag(bcast_tag),
    .marker_request(marker_request),
    .blk_data(blk_data),
    .blk_valid(blk_valid),
    .blk_load(blk_load),
    .result_room(result_room),
    .result_idle(result_idle),
    .record_sent(record_sent),
    .cfg_enable(cfg_enable),
    .cfg_min_len(cfg_min_len),
    .mbist_done(mbist_done),
    .pass_idle(pass_idle),
    .pass_count(pass_count),
    .record_count(record_count)
  );

  mf_window u_window (
    .clk(clk),
    .rst_n(clk_rst_n),
    .test_mode(test_mode),
    .read_next_en(read_next_en),
    .read_next_slot(read_next_slot),
    .write_next_en(write_next_en),
    .write_next_slot(write_next_slot),
    .chunk_shift(chunk_shift),
    .stage_rdata(stage_rdata),
    .window_clear(window_clear),
    .chunk_data(chunk_data),
    .chunk_valid(chunk_valid),
    .bist_select(bist_select),
    .bist_ce_window0(bist_ce_window0),
    .bist_ce_window1(bist_ce_window1),
    .bist_we(bist_we),
    .bist_addr(bist_addr[5:0]),
    .bist_wdata({256{bist_data_ones}}),
    .rdata_window0(rdata_window0),
    .rdata_window1(rdata_window1)
  );

  // tiles, tile t holds block t
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    mf_tile u_tile (
      .clk(clk),
      .rst_n(tile_rst_n_q),
      .chunk_data(chunk_data),
      .chunk_valid(chunk_valid),
      .chunk_active(bcast_active),
      .chunk_first(bcast_first),
      .blk_data(blk_data),
      .blk_valid(blk_valid),
      .blk_load(blk_load[tile]),
      .run_best_valid(run_best_valid[tile]),
      .run_best_length(run_best_length[tile*EDGE_BITS +: EDGE_BITS]),
      .run_best_diagonal(run_best_diagonal[tile*DIAGONAL_BITS +: DIAGONAL_BITS]),
      .run_best_row(run_best_row[tile*ROW_BITS +: ROW_BITS]),
      .run_edge_valid(run_edge_valid[tile]),
      .run_exit(run_exit[tile*CHUNK_BYTES*EDGE_BITS +: CHUNK_BYTES*EDGE_BITS]),
      .run_lead(run_lead[tile*CHUNK_BYTES*EDGE_BITS +: CHUNK_BYTES*EDGE_BITS]),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[4*tile +: 4]),
      .scan_out(scan_out[4*tile +: 4])
    );
  end

  // the top's own chains are stitched in layout
  assign scan_out[35:32] = 4'd0;

  mf_result u_result (
    .clk(clk),
    .rst_n(clk_rst_n),
    .port_open(clk_port_open),
    .test_mode(test_mode),
    .run_best_valid(run_best_valid),
    .run_best_length(run_best_length),
    .run_best_diagonal(run_best_diagonal),
    .run_best_row(run_best_row),
    .run_edge_valid(run_edge_valid),
    .run_exit(run_exit),
    .run_lead(run_lead),
    .bcast_active(bcast_active),
    .bcast_first(bcast_first),
    .bcast_index(bcast_index),
    .bcast_tag(bcast_tag),
    .marker_request(marker_request),
    .result_room(result_room),
    .result_idle(result_idle),
    .record_sent(record_sent),
    .rec_tdata(rec_tdata),
    .rec_tlast(rec_tlast),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .bist_select(bist_select),
    .bist_ce(bist_ce_record),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({32{bist_data_ones}}),
    .bist_rdata(rdata_record)
  );

  mf_config u_config (
    .lite_clk(s_axil_aclk),
    .rst_n(lite_rst_n),
    .port_open(lite_port_open),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .cfg_enable(cfg_enable),
    .cfg_min_len(cfg_min_len),
    .status_mbist(status_word),
    .status_busy(status_busy),
    .pass_count(pass_count),
    .record_count(record_count),
    .id_version(id_version)
  );

  // mbist request into clk, status back into tck
  assign status_word = {mbist_status, status_busy};

  mf_sync u_mbist_request_sync (
    .clk(clk),
    .data_in(mbist_request_tck),
    .data_out(mbist_request_clk)
  );

  mf_word_sync #(
    .WIDTH(9)
  ) u_mbist_status_sync (
    .source_clk(clk),
    .data_in(status_word),
    .target_clk(tck),
    .target_rst_n(trst_n),
    .data_out(mbist_status_tck)
  );

  mf_mbist u_mbist (
    .clk(clk),
    .rst_n(clk_rst_n),
    .request_pulse(mbist_request_clk),
    .engine_idle(engine_idle),
    .running(mbist_running),
    .done_pulse(mbist_done),
    .status(mbist_status),
    .bist_select(bist_select),
    .bist_ce_window0(bist_ce_window0),
    .bist_ce_window1(bist_ce_window1),
    .bist_ce_stage(bist_ce_stage),
    .bist_ce_record(bist_ce_record),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data_ones(bist_data_ones),
    .rdata_window0(rdata_window0),
    .rdata_window1(rdata_window1),
    .rdata_stage(stage_rdata),
    .rdata_record(rdata_record)
  );

  mf_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .mbist_request(mbist_request_tck),
    .mbist_status_sync(mbist_status_tck),
    .idcode_version(idcode_version)
  );

  mf_revision u_revision (
    .id_version(id_version),
    .idcode_version(idcode_version)
  );

endmodule
