module mf_tile
  import mf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [8*CHUNK_BYTES-1:0] chunk_data,
  input  logic chunk_valid,
  input  logic chunk_active,
  input  logic chunk_first,
  input  logic [8*TILE_BYTES-1:0] blk_data,
  input  logic [TILE_BYTES-1:0] blk_valid,
  input  logic blk_load,
  output logic run_best_valid,
  output logic [EDGE_BITS-1:0] run_best_length,
  output logic [DIAGONAL_BITS-1:0] run_best_diagonal,
  output logic [ROW_BITS-1:0] run_best_row,
  output logic run_edge_valid,
  output logic [CHUNK_BYTES*EDGE_BITS-1:0] run_exit,
  output logic [CHUNK_BYTES*EDGE_BITS-1:0] run_lead,
  input  logic test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic scan_en,
  input  logic [3:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0] scan_out
);

  localparam int DIAGONALS = TILE_BYTES + CHUNK_BYTES - 1;

  logic reset_n_q;
  logic [8*CHUNK_BYTES-1:0] chunk_data_q;
  logic chunk_valid_q;
  logic chunk_active_q;
  logic chunk_first_q;
  logic run_valid_q;

  logic [8*TILE_BYTES-1:0] block_data;
  logic [TILE_BYTES-1:0] block_valid;
  logic [TILE_BYTES-1:0][CHUNK_BYTES-1:0] match;
  logic [TILE_BYTES-1:0][CHUNK_BYTES-1:0][EDGE_BITS-1:0] run;
  logic [DIAGONALS-1:0][TILE_BYTES-1:0] diagonal_ones;

  // input registers
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    chunk_data_q <= chunk_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      chunk_valid_q <= 1'b0;
      chunk_active_q <= 1'b0;
      chunk_first_q <= 1'b0;
      run_valid_q <= 1'b0;
    end else begin
      chunk_valid_q <= chunk_valid;
      chunk_active_q <= chunk_active;
      chunk_first_q <= chunk_first;
      run_valid_q <= chunk_active_q;
    end
  end

  // the current block is swapped in on the edge that captures chunk_first
  mf_tile_block u_block (
    .clk(clk),
    .test_mode(test_mode),
    .blk_data(blk_data),
    .blk_valid(blk_valid),
    .blk_load(blk_load),
    .chunk_first(chunk_first),
    .block_data(block_data),
    .block_valid(block_valid)
  );

  mf_tile_compare u_compare (
    .chunk_data(chunk_data_q),
    .chunk_valid(chunk_valid_q),
    .chunk_active(chunk_active_q),
    .block_data(block_data),
    .block_valid(block_valid),
    .match(match)
  );

  mf_tile_runs u_runs (
    .clk(clk),
    .match(match),
    .chunk_first(chunk_first_q),
    .run(run),
    .diagonal_ones(diagonal_ones)
  );

  mf_tile_edges u_edges (
    .clk(clk),
    .rst_n(reset_n_q),
    .run_valid(run_valid_q),
    .chunk_first(chunk_first_q),
    .run_last(run[TILE_BYTES-1]),
    .diagonal_ones(diagonal_ones),
    .run_edge_valid(run_edge_valid),
    .run_exit(run_exit),
    .run_lead(run_lead)
  );

  mf_tile_max u_max (
    .clk(clk),
    .rst_n(reset_n_q),
    .run_valid(run_valid_q),
    .run(run),
    .run_best_valid(run_best_valid),
    .run_best_length(run_best_length),
    .run_best_diagonal(run_best_diagonal),
    .run_best_row(run_best_row)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
