module mf_input
  import mf_pkg::*;
#(
  localparam int SLOTS = STAGE_SLOTS,
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int USED_BITS = $clog2(SLOTS + 1),
  localparam int BEAT_BITS = $clog2(PASS_BEATS),
  localparam int COUNT_BITS = $clog2(PASS_BYTES + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_open,
  input  logic test_mode,

  input  logic [63:0] in_tdata,
  input  logic [7:0] in_tkeep,
  input  logic in_tlast,
  input  logic in_tvalid,
  output logic in_tready,

  // staging reads from pass control
  input  logic read_request_next,
  input  logic read_request,
  input  logic [7:0] read_address,
  output logic [63:0] stage_rdata,

  // pass slots
  output logic close_valid,
  output logic [SLOT_BITS-1:0] close_slot,
  output logic [COUNT_BITS-1:0] close_count,
  output logic close_end,
  output logic close_first,
  output logic close_marker,
  input  logic slot_release,

  // status
  input  logic pass_idle,
  output logic engine_idle,
  output logic busy,

  // mbist
  input  logic mbist_running,
  input  logic mbist_pending,
  input  logic mbist_done,
  input  logic bist_select,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic [63:0] bist_wdata
);

  logic ready_q;
  logic [BEAT_BITS-1:0] beat_q;
  logic [SLOT_BITS-1:0] slot_q;
  logic [7:0] slot_word_q;
  logic [USED_BITS-1:0] used_q;
  logic stream_open_q;
  logic stream_has_pass_q;
  logic busy_q;

  logic stage_ce_q;
  logic stage_we_q;
  logic [7:0] stage_addr_q;
  logic [63:0] stage_wdata_q;
  logic wdata_clk;

  logic keep_run;
  logic [3:0] keep_count;
  logic accept;
  logic beat_write;
  logic pass_full;
  logic close;
  logic [USED_BITS-1:0] used_d;
  logic stream_open_d;
  logic ready_d;
  logic staging_empty;

  // valid lanes of the last beat, counted from lane 0
  always_comb begin
    keep_run = 1'b1;
    keep_count = 4'd0;
    for (int k = 0; k < 8; k++) begin
      keep_run = keep_run & in_tkeep[k];
      keep_count = keep_count + 4'(keep_run);
    end
  end

  // beat acceptance
  assign in_tready = ready_q & port_open;
  assign accept = in_tvalid & in_tready;
  assign beat_write = accept & (~in_tlast | (keep_count != 4'd0));
  assign pass_full = (beat_q == BEAT_BITS'(PASS_BEATS - 1));
  assign close = accept & (in_tlast | pass_full);

  // pass slot closing
  assign close_valid = close;
  assign close_slot = slot_q;
  assign close_count = {beat_q, 3'b000} + (in_tlast ? COUNT_BITS'(keep_count) : COUNT_BITS'(8));
  assign close_end = in_tlast;
  assign close_first = ~stream_has_pass_q;
  assign close_marker = in_tlast & (keep_count == 4'd0) & (beat_q == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_done) begin
      beat_q <= '0;
      slot_q <= '0;
      slot_word_q <= '0;
    end else if (close) begin
      beat_q <= '0;
      slot_q <= (slot_q == SLOT_BITS'(SLOTS - 1)) ? '0 : slot_q + 1'b1;
      slot_word_q <= (slot_q == SLOT_BITS'(SLOTS - 1)) ? 8'd0 : slot_word_q + 8'(PASS_BEATS);
    end else if (beat_write) begin
      beat_q <= beat_q + 1'b1;
    end
  end

  // stream state
  assign stream_open_d = accept ? ~in_tlast : stream_open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_open_q <= 1'b0;
      stream_has_pass_q <= 1'b0;
    end else if (accept && in_tlast) begin
      stream_open_q <= 1'b0;
      stream_has_pass_q <= 1'b0;
    end else if (accept) begin
      stream_open_q <= 1'b1;
      stream_has_pass_q <= stream_has_pass_q | close;
    end
  end

  // slots closed and not yet released
  assign used_d = used_q + USED_BITS'(close) - USED_BITS'(slot_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
    end else begin
      used_q <= used_d;
    end
  end

  // ready is registered, so it is decided one cycle ahead from the next state
  assign ready_d = ~read_request_next & (used_d != USED_BITS'(SLOTS)) & ~mbist_running & ~(mbist_pending & ~stream_open_d);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ready_d;
    end
  end

  // staging port, one access a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_ce_q <= 1'b0;
      stage_we_q <= 1'b0;
      stage_addr_q <= 8'd0;
    end else begin
      stage_ce_q <= read_request | beat_write;
      stage_we_q <= beat_write;
      stage_addr_q <= read_request ? read_address : slot_word_q + 8'(beat_q);
    end
  end

  mf_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(beat_write),
    .test_mode(test_mode),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    stage_wdata_q <= in_tdata;
  end

  mf_sram_stage u_stage (
    .clk(clk),
    .ce(stage_ce_q),
    .we(stage_we_q),
    .addr(stage_addr_q),
    .wdata(stage_wdata_q),
    .rdata(stage_rdata),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  // idle and busy
  assign staging_empty = (used_q == '0) & ~stream_open_q & ~stage_ce_q;
  assign engine_idle = pass_idle & staging_empty & ~ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= ~(pass_idle & staging_empty);
    end
  end

  assign busy = busy_q;

endmodule
