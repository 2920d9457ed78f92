module mf_block_best
  import mf_pkg::*;
#(
  parameter int BLOCK = 0
) (
  input  logic clk,
  input  logic test_mode,
  input  logic tile_load,
  input  logic [CHUNK_INDEX_BITS-1:0] chunk_index,
  input  logic [EDGE_BITS-1:0] tile_length,
  input  logic [DIAGONAL_BITS-1:0] tile_diagonal,
  input  logic [ROW_BITS-1:0] tile_row,
  input  logic [RUN_BITS-1:0] merge_length,
  input  logic [DISTANCE_BITS-1:0] merge_distance,
  input  logic [ROW_BITS-1:0] merge_offset,
  input  logic best_load,
  input  logic best_clear,
  input  logic [RUN_BITS-1:0] min_len,
  input  logic enable,
  output logic [RUN_BITS+DISTANCE_BITS+ROW_BITS-1:0] record_fields
);

  localparam int KEY_BITS = RUN_BITS + DISTANCE_BITS + ROW_BITS;

  localparam int DISTANCE_BASE = WINDOW_BYTES + TILE_BYTES * BLOCK - (CHUNK_BYTES - 1);

  logic [DISTANCE_BITS-1:0] chunk_base;
  logic tile_clk;
  logic [RUN_BITS-1:0] own_length;
  logic [DISTANCE_BITS-1:0] own_distance;
  logic [ROW_BITS-1:0] own_offset;

  logic [KEY_BITS-1:0] own_key;
  logic [KEY_BITS-1:0] merge_key;
  logic [KEY_BITS-1:0] best_key;
  logic merge_over_own;
  logic merge_over_best;
  logic own_over_best;
  logic own_keep;
  logic merge_keep;
  logic best_keep;

  logic [RUN_BITS-1:0] next_length;
  logic [DISTANCE_BITS-1:0] next_distance;
  logic [ROW_BITS-1:0] next_offset;
  logic next_keep;

  logic best_clk;
  logic [RUN_BITS-1:0] best_length;
  logic [DISTANCE_BITS-1:0] best_distance;
  logic [ROW_BITS-1:0] best_offset;

  // tile best of the chunk
  assign chunk_base = DISTANCE_BITS'(DISTANCE_BASE) - DISTANCE_BITS'(CHUNK_BYTES * chunk_index);

  mf_clock_gate u_tile_gate (
    .clk(clk),
    .enable(tile_load),
    .test_mode(test_mode),
    .gated_clk(tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    own_length <= RUN_BITS'(tile_length);
    own_distance <= chunk_base + DISTANCE_BITS'(tile_diagonal);
    own_offset <= tile_row;
  end

  // key compare, the larger key wins
  assign own_key = {own_length, ~own_distance, ~own_offset};
  assign merge_key = {merge_length, ~merge_distance, ~merge_offset};
  assign best_key = {best_length, ~best_distance, ~best_offset};

  assign merge_over_own = merge_key > own_key;
  assign merge_over_best = best_clear || merge_key > best_key;
  assign own_over_best = best_clear || own_key > best_key;

  // report flags
  // The length limit is checked on every candidate in parallel with the compare, because block 0 goes from here straight to the output queue.
  assign own_keep = enable && own_length != '0 && own_length >= min_len;
  assign merge_keep = enable && merge_length != '0 && merge_length >= min_len;
  assign best_keep = enable && best_length != '0 && best_length >= min_len;

  always_comb begin
    if (merge_over_own && merge_over_best) begin
      next_length = merge_length;
      next_distance = merge_distance;
      next_offset = merge_offset;
      next_keep = merge_keep;
    end else if (!merge_over_own && own_over_best) begin
      next_length = own_length;
      next_distance = own_distance;
      next_offset = own_offset;
      next_keep = own_keep;
    end else begin
      next_length = best_length;
      next_distance = best_distance;
      next_offset = best_offset;
      next_keep = best_keep;
    end
  end

  assign record_fields = next_keep ? {next_offset, next_distance, next_length} : '0;

  mf_clock_gate u_best_gate (
    .clk(clk),
    .enable(best_load),
    .test_mode(test_mode),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_length <= next_length;
    best_distance <= next_distance;
    best_offset <= next_offset;
  end

endmodule
