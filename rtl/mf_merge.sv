module mf_merge
  import mf_pkg::*;
#(
  parameter int BOUNDARY = 0
) (
  input  logic clk,
  input  logic test_mode,
  input  logic [CHUNK_BYTES*EDGE_BITS-1:0] exit_value,
  input  logic [CHUNK_BYTES*EDGE_BITS-1:0] lead_value,
  input  logic edge_load,
  input  logic group_load,
  input  logic [CHUNK_INDEX_BITS-1:0] chunk_index,
  output logic [RUN_BITS-1:0] merge_length,
  output logic [DISTANCE_BITS-1:0] merge_distance,
  output logic [ROW_BITS-1:0] merge_offset
);

  localparam int COLUMNS = CHUNK_BYTES;
  localparam int PAIRS = COLUMNS / 2;
  localparam int GROUPS = COLUMNS / 4;
  localparam int COLUMN_BITS = $clog2(COLUMNS);
  localparam int GROUP_BITS = $clog2(GROUPS);

  // Distances are counted from column 31, so a column adds its inverted index.
  localparam int DISTANCE_BASE = WINDOW_BYTES + TILE_BYTES * (BOUNDARY + 1) - (COLUMNS - 1);

  logic [EDGE_BITS-1:0] column_exit [COLUMNS];
  logic [EDGE_BITS-1:0] column_lead [COLUMNS];
  logic [RUN_BITS-1:0] column_length [COLUMNS];
  logic pair_upper [PAIRS];
  logic [RUN_BITS-1:0] pair_length [PAIRS];
  logic [EDGE_BITS-1:0] pair_exit [PAIRS];
  logic group_upper [GROUPS];
  logic [RUN_BITS-1:0] group_length_d [GROUPS];
  logic [1:0] group_column_d [GROUPS];
  logic [EDGE_BITS-1:0] group_exit_d [GROUPS];

  logic edge_clk;
  // packed, since arrays of words become memories whose mapped registers take other names
  logic [GROUPS-1:0][RUN_BITS-1:0] group_length;
  logic [GROUPS-1:0][1:0] group_column;
  logic [GROUPS-1:0][EDGE_BITS-1:0] group_exit;

  logic [RUN_BITS-1:0] quad_length [4];
  logic [GROUP_BITS+1:0] quad_column [4];
  logic [EDGE_BITS-1:0] quad_exit [4];
  logic [RUN_BITS-1:0] half_length [2];
  logic [GROUP_BITS+1:0] half_column [2];
  logic [EDGE_BITS-1:0] half_exit [2];
  logic [RUN_BITS-1:0] best_length;
  logic [COLUMN_BITS-1:0] best_column;
  logic [EDGE_BITS-1:0] best_exit;
  logic [COLUMN_BITS-1:0] column_step;
  logic [DISTANCE_BITS-1:0] chunk_base;

  logic group_clk;

  // exit plus lead on every column
  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      column_exit[j] = exit_value[j*EDGE_BITS +: EDGE_BITS];
      column_lead[j] = lead_value[j*EDGE_BITS +: EDGE_BITS];
      if (column_exit[j] != '0)
        column_length[j] = RUN_BITS'(column_exit[j]) + RUN_BITS'(column_lead[j]);
      else
        column_length[j] = '0;
    end
  end

  // first two compare levels
  // Equal lengths go to the higher column because it has the smaller distance.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_upper[p] = column_length[2*p+1] >= column_length[2*p];
      pair_length[p] = pair_upper[p] ? column_length[2*p+1] : column_length[2*p];
      pair_exit[p] = pair_upper[p] ? column_exit[2*p+1] : column_exit[2*p];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_upper[g] = pair_length[2*g+1] >= pair_length[2*g];
      group_length_d[g] = group_upper[g] ? pair_length[2*g+1] : pair_length[2*g];
      group_exit_d[g] = group_upper[g] ? pair_exit[2*g+1] : pair_exit[2*g];
      group_column_d[g] = {group_upper[g], group_upper[g] ? pair_upper[2*g+1] : pair_upper[2*g]};
    end
  end

  mf_clock_gate u_edge_gate (
    .clk(clk),
    .enable(edge_load),
    .test_mode(test_mode),
    .gated_clk(edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_length[g] <= group_length_d[g];
      group_column[g] <= group_column_d[g];
      group_exit[g] <= group_exit_d[g];
    end
  end

  // remaining three levels
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (group_length[2*q+1] >= group_length[2*q]) begin
        quad_length[q] = group_length[2*q+1];
        quad_column[q] = {GROUP_BITS'(2*q+1), group_column[2*q+1]};
        quad_exit[q] = group_exit[2*q+1];
      end else begin
        quad_length[q] = group_length[2*q];
        quad_column[q] = {GROUP_BITS'(2*q), group_column[2*q]};
        quad_exit[q] = group_exit[2*q];
      end
    end
    for (int h = 0; h < 2; h++) begin
      if (quad_length[2*h+1] >= quad_length[2*h]) begin
        half_length[h] = quad_length[2*h+1];
        half_column[h] = quad_column[2*h+1];
        half_exit[h] = quad_exit[2*h+1];
      end else begin
        half_length[h] = quad_length[2*h];
        half_column[h] = quad_column[2*h];
        half_exit[h] = quad_exit[2*h];
      end
    end
    if (half_length[1] >= half_length[0]) begin
      best_length = half_length[1];
      best_column = half_column[1];
      best_exit = half_exit[1];
    end else begin
      best_length = half_length[0];
      best_column = half_column[0];
      best_exit = half_exit[0];
    end
  end

  assign column_step = ~best_column;
  assign chunk_base = DISTANCE_BITS'(DISTANCE_BASE) - DISTANCE_BITS'(CHUNK_BYTES * chunk_index);

  mf_clock_gate u_group_gate (
    .clk(clk),
    .enable(group_load),
    .test_mode(test_mode),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    merge_length <= best_length;
    merge_distance <= chunk_base + DISTANCE_BITS'(column_step);
    merge_offset <= ROW_BITS'(TILE_BYTES) - ROW_BITS'(best_exit);
  end

endmodule
