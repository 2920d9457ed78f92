module mf_tile_max
  import mf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic run_valid,
  input  logic [TILE_BYTES-1:0][CHUNK_BYTES-1:0][EDGE_BITS-1:0] run,
  output logic run_best_valid,
  output logic [EDGE_BITS-1:0] run_best_length,
  output logic [DIAGONAL_BITS-1:0] run_best_diagonal,
  output logic [ROW_BITS-1:0] run_best_row
);

  localparam int ROWS = TILE_BYTES;
  localparam int COLUMNS = CHUNK_BYTES;
  localparam int DIAGONALS = ROWS + COLUMNS - 1;
  localparam int CELLS = ROWS * COLUMNS;
  localparam int LEVELS = $clog2(CELLS);
  localparam int LEAVES = 1 << LEVELS;
  localparam int QUADS = (LEVELS - 1) / 2;
  localparam int FIRST_QUADS = (QUADS + 1) / 2;
  localparam int SECOND_QUADS = QUADS / 2;
  localparam int FIRST_LEVELS = 2 + FIRST_QUADS + (LEVELS - 1) % 2;
  localparam int MIDDLE = 1 << (2 * SECOND_QUADS);

  typedef struct packed {
    logic [EDGE_BITS-1:0] length;
    logic [DIAGONAL_BITS-1:0] diagonal;
    logic [ROW_BITS-1:0] row;
  } candidate_t;

  // leaves are ordered by diagonal, then by row, and a tie keeps the left
  // input, so the tree needs to compare lengths only
  function automatic candidate_t pick(input candidate_t left, input candidate_t right);
    return (right.length > left.length) ? right : left;
  endfunction

  // four-way pick with all comparisons in parallel, one level deep
  function automatic candidate_t pick4(
    input candidate_t first,
    input candidate_t second,
    input candidate_t third,
    input candidate_t fourth
  );
    logic first_second;
    logic first_third;
    logic first_fourth;
    logic second_third;
    logic second_fourth;
    logic third_fourth;
    logic [3:0] win;
    first_second = first.length >= second.length;
    first_third = first.length >= third.length;
    first_fourth = first.length >= fourth.length;
    second_third = second.length >= third.length;
    second_fourth = second.length >= fourth.length;
    third_fourth = third.length >= fourth.length;
    win[0] = first_second & first_third & first_fourth;
    win[1] = ~first_second & second_third & second_fourth;
    win[2] = ~first_third & ~second_third & third_fourth;
    win[3] = ~first_fourth & ~second_fourth & ~third_fourth;
    return ({$bits(candidate_t){win[0]}} & first)
         | ({$bits(candidate_t){win[1]}} & second)
         | ({$bits(candidate_t){win[2]}} & third)
         | ({$bits(candidate_t){win[3]}} & fourth);
  endfunction

  // a matching cell always beats the cell above it on its diagonal
  function automatic candidate_t pick_below(input candidate_t above, input candidate_t below);
    return (below.length != '0) ? below : above;
  endfunction

  // the start row replaces the row once the tree order is fixed
  function automatic candidate_t start_of(input candidate_t entry);
    candidate_t start;
    start = '0;
    if (entry.length != '0) begin
      start.length = entry.length;
      start.diagonal = entry.diagonal;
      start.row = entry.row - ROW_BITS'(entry.length) + ROW_BITS'(1);
    end
    return start;
  endfunction

  function automatic int first_width(input int level);
    int width;
    width = LEAVES;
    for (int l = 1; l <= level; l++) begin
      width = width / ((l == 1 || l > 1 + FIRST_QUADS) ? 2 : 4);
    end
    return width;
  endfunction

  function automatic int first_row(input int diagonal);
    return (diagonal > COLUMNS - 1) ? diagonal - (COLUMNS - 1) : 0;
  endfunction

  function automatic int diagonal_length(input int diagonal);
    int last_row;
    last_row = (diagonal < ROWS - 1) ? diagonal : ROWS - 1;
    return last_row - first_row(diagonal) + 1;
  endfunction

  function automatic int leaf_diagonal(input int index);
    int start;
    int found;
    start = 0;
    found = 0;
    for (int d = 0; d < DIAGONALS; d++) begin
      if (index >= start) begin
        found = d;
      end
      start = start + diagonal_length(d);
    end
    return found;
  endfunction

  function automatic int leaf_row(input int index);
    int start;
    int found;
    start = 0;
    found = 0;
    for (int d = 0; d < DIAGONALS; d++) begin
      if (index >= start) begin
        found = first_row(d) + index - start;
      end
      start = start + diagonal_length(d);
    end
    return found;
  endfunction

  candidate_t middle_q [MIDDLE];
  candidate_t best;
  logic middle_valid_q;

  // first half: leaves, pairs, four-way levels, and a last pair level when
  // the leaf count is an odd power of two
  for (genvar level = 0; level < FIRST_LEVELS; level++) begin : g_first
    candidate_t node [first_width(level)];
    for (genvar i = 0; i < first_width(level); i++) begin : g_node
      if (level == 0 && i < CELLS) begin : g_cell
        localparam int DIAGONAL = leaf_diagonal(i);
        localparam int ROW = leaf_row(i);
        localparam int COLUMN = ROW + COLUMNS - 1 - DIAGONAL;
        assign node[i] = {run[ROW][COLUMN], DIAGONAL_BITS'(DIAGONAL), ROW_BITS'(ROW)};
      end else if (level == 0) begin : g_pad
        assign node[i] = '0;
      end else if (level == 1 && 2 * i + 1 < CELLS && leaf_diagonal(2 * i) == leaf_diagonal(2 * i + 1)) begin : g_below
        assign node[i] = pick_below(g_first[0].node[2*i], g_first[0].node[2*i+1]);
      end else if (level == 1 || level > 1 + FIRST_QUADS) begin : g_pair
        assign node[i] = pick(g_first[level-1].node[2*i], g_first[level-1].node[2*i+1]);
      end else begin : g_quad
        assign node[i] = pick4(g_first[level-1].node[4*i], g_first[level-1].node[4*i+1], g_first[level-1].node[4*i+2], g_first[level-1].node[4*i+3]);
      end
    end
  end

  for (genvar i = 0; i < MIDDLE; i++) begin : g_middle_register
    always_ff @(posedge clk) begin
      middle_q[i] <= g_first[FIRST_LEVELS-1].node[i];
    end
  end

  // second half
  for (genvar level = 0; level <= SECOND_QUADS; level++) begin : g_second
    candidate_t node [MIDDLE>>(2*level)];
    for (genvar i = 0; i < (MIDDLE >> (2 * level)); i++) begin : g_node
      if (level > 0) begin : g_quad
        assign node[i] = pick4(g_second[level-1].node[4*i], g_second[level-1].node[4*i+1], g_second[level-1].node[4*i+2], g_second[level-1].node[4*i+3]);
      end else begin : g_middle
        assign node[i] = start_of(middle_q[i]);
      end
    end
  end

  assign best = g_second[SECOND_QUADS].node[0];

  // best outputs, all zero when nothing matched
  always_ff @(posedge clk) begin
    run_best_length <= best.length;
    run_best_diagonal <= best.diagonal;
    run_best_row <= best.row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid_q <= 1'b0;
      run_best_valid <= 1'b0;
    end else begin
      middle_valid_q <= run_valid;
      run_best_valid <= middle_valid_q;
    end
  end

endmodule
