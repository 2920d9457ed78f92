module mf_window
  import mf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // bank requests for the next cycle
  input  logic read_next_en,
  input  logic [6:0] read_next_slot,
  input  logic write_next_en,
  input  logic [6:0] write_next_slot,

  // chunk assembly from staging
  input  logic chunk_shift,
  input  logic [63:0] stage_rdata,

  // slot valid bits
  input  logic window_clear,

  // broadcast
  output logic [8*CHUNK_BYTES-1:0] chunk_data,
  output logic chunk_valid,

  // mbist
  input  logic bist_select,
  input  logic bist_ce_window0,
  input  logic bist_ce_window1,
  input  logic bist_we,
  input  logic [5:0] bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] rdata_window0,
  output logic [255:0] rdata_window1
);

  logic [1:0] bank_ce_q;
  logic [1:0] bank_we_q;
  logic [1:0][5:0] bank_addr_q;

  logic read_en_q;
  logic [6:0] read_slot_q;
  logic write_en_q;
  logic [6:0] write_slot_q;
  logic [CHUNK_BYTES-1:0] select_q;
  logic chunk_valid_q;
  logic [WINDOW_CHUNKS-1:0] slot_valid_q;

  logic [255:0] chunk_q;
  logic chunk_clk;

  // bank registers, so the macro address and enables come straight from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce_q <= 2'b00;
      bank_we_q <= 2'b00;
      bank_addr_q[0] <= 6'd0;
      bank_addr_q[1] <= 6'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_ce_q[b] <= (read_next_en & (read_next_slot[0] == b[0])) | (write_next_en & (write_next_slot[0] == b[0]));
        bank_we_q[b] <= ~(read_next_en & (read_next_slot[0] == b[0])) & write_next_en & (write_next_slot[0] == b[0]);
        bank_addr_q[b] <= (read_next_en & (read_next_slot[0] == b[0])) ? read_next_slot[6:1] : write_next_slot[6:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en_q <= 1'b0;
      read_slot_q <= 7'd0;
      write_en_q <= 1'b0;
      write_slot_q <= 7'd0;
    end else begin
      read_en_q <= read_next_en;
      read_slot_q <= read_next_slot;
      write_en_q <= write_next_en;
      write_slot_q <= write_next_slot;
    end
  end

  // slot valid bits, a clear wins over a write in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      slot_valid_q <= '0;
    end else if (write_en_q) begin
      slot_valid_q[write_slot_q] <= 1'b1;
    end
  end

  // broadcast stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid_q <= 1'b0;
    end else begin
      chunk_valid_q <= read_en_q & slot_valid_q[read_slot_q];
    end
  end

  assign chunk_valid = chunk_valid_q;

  // One bank select register a byte lane, each in its own kept module so that synthesis does not
  // merge them: a single register would drive all 256 multiplexers on the broadcast path into
  // the far tiles.
  for (genvar lane = 0; lane < CHUNK_BYTES; lane++) begin : g_lane
    mf_lane_select u_select (
      .clk(clk),
      .rst_n(rst_n),
      .select_d(read_slot_q[0]),
      .select_q(select_q[lane])
    );
  end

  always_comb begin
    for (int lane = 0; lane < CHUNK_BYTES; lane++) begin
      chunk_data[8*lane +: 8] = select_q[lane] ? rdata_window1[8*lane +: 8] : rdata_window0[8*lane +: 8];
    end
  end

  // write chunk, four staging words shifted in from the top
  mf_clock_gate u_chunk_gate (
    .clk(clk),
    .enable(chunk_shift),
    .test_mode(test_mode),
    .gated_clk(chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_q <= {stage_rdata, chunk_q[255:64]};
  end

  mf_sram_window u_window0 (
    .clk(clk),
    .ce(bank_ce_q[0]),
    .we(bank_we_q[0]),
    .addr(bank_addr_q[0]),
    .wdata(chunk_q),
    .rdata(rdata_window0),
    .bist_select(bist_select),
    .bist_ce(bist_ce_window0),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  mf_sram_window u_window1 (
    .clk(clk),
    .ce(bank_ce_q[1]),
    .we(bank_we_q[1]),
    .addr(bank_addr_q[1]),
    .wdata(chunk_q),
    .rdata(rdata_window1),
    .bist_select(bist_select),
    .bist_ce(bist_ce_window1),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

endmodule
