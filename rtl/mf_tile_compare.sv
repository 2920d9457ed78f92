module mf_tile_compare
  import mf_pkg::*;
(
  input  logic [8*CHUNK_BYTES-1:0] chunk_data,
  input  logic chunk_valid,
  input  logic chunk_active,
  input  logic [8*TILE_BYTES-1:0] block_data,
  input  logic [TILE_BYTES-1:0] block_valid,
  output logic [TILE_BYTES-1:0][CHUNK_BYTES-1:0] match
);

  logic [TILE_BYTES-1:0] row_enable;

  assign row_enable = block_valid & {TILE_BYTES{chunk_valid & chunk_active}};

  for (genvar r = 0; r < TILE_BYTES; r++) begin : g_row
    for (genvar j = 0; j < CHUNK_BYTES; j++) begin : g_column
      assign match[r][j] = row_enable[r] & (block_data[8*r +: 8] == chunk_data[8*j +: 8]);
    end
  end

endmodule
