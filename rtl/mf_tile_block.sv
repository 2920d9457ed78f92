module mf_tile_block
  import mf_pkg::*;
(
  input  logic clk,
  input  logic test_mode,
  input  logic [8*TILE_BYTES-1:0] blk_data,
  input  logic [TILE_BYTES-1:0] blk_valid,
  input  logic blk_load,
  input  logic chunk_first,
  output logic [8*TILE_BYTES-1:0] block_data,
  output logic [TILE_BYTES-1:0] block_valid
);

  logic next_clk;
  logic current_clk;
  logic [8*TILE_BYTES-1:0] next_data;
  logic [TILE_BYTES-1:0] next_valid;

  // next block
  mf_clock_gate u_next_gate (
    .clk(clk),
    .enable(blk_load),
    .test_mode(test_mode),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_data <= blk_data;
    next_valid <= blk_valid;
  end

  // current block
  mf_clock_gate u_current_gate (
    .clk(clk),
    .enable(chunk_first),
    .test_mode(test_mode),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    block_data <= next_data;
    block_valid <= next_valid;
  end

endmodule
