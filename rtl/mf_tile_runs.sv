module mf_tile_runs
  import mf_pkg::*;
(
  input  logic clk,
  input  logic [TILE_BYTES-1:0][CHUNK_BYTES-1:0] match,
  input  logic chunk_first,
  output logic [TILE_BYTES-1:0][CHUNK_BYTES-1:0][EDGE_BITS-1:0] run,
  output logic [TILE_BYTES+CHUNK_BYTES-2:0][TILE_BYTES-1:0] diagonal_ones
);

  localparam int ROWS = TILE_BYTES;
  localparam int COLUMNS = CHUNK_BYTES;
  localparam int DIAGONALS = ROWS + COLUMNS - 1;
  localparam int LEVELS = $clog2(ROWS);

  logic [ROWS-1:0][COLUMNS-1:0][EDGE_BITS-1:0] run_next;
  logic [ROWS-2:0][EDGE_BITS-1:0] carry;

  // diagonal carry from column 31 of the previous chunk
  for (genvar r = 0; r < ROWS - 1; r++) begin : g_carry
    assign carry[r] = chunk_first ? '0 : run[r][COLUMNS-1];
  end

  // diagonal d holds cells (r, r + 31 - d), top row first
  for (genvar d = 0; d < DIAGONALS; d++) begin : g_diagonal
    localparam int FIRST_ROW = (d > COLUMNS - 1) ? d - (COLUMNS - 1) : 0;
    localparam int LAST_ROW = (d < ROWS - 1) ? d : ROWS - 1;
    localparam int LENGTH = LAST_ROW - FIRST_ROW + 1;

    logic [LENGTH-1:0] bits;
    logic [LENGTH-1:0] ones;
    logic [LENGTH-1:0][LEVELS:0] trailing;

    // trailing ones by doubling: at level k a cell whose last 2^k bits are set
    // takes 2^k plus the count of the cell 2^k above, so no adder is needed
    function automatic logic [LENGTH*(LEVELS+2)-1:0] scan(input logic [LENGTH-1:0] cells);
      logic [LENGTH-1:0] prefix;
      logic [LENGTH-1:0] prefix_next;
      logic [LENGTH*(LEVELS+1)-1:0] count;
      logic [LENGTH*(LEVELS+1)-1:0] count_next;
      logic here;
      logic back;
      logic [LEVELS:0] back_count;
      prefix = cells;
      count = '0;
      for (int k = 0; k < LEVELS; k++) begin
        for (int p = 0; p < LENGTH; p++) begin
          here = 1'b0;
          back = 1'b0;
          back_count = '0;
          prefix_next[p] = prefix[p];
          if (p >= (1 << k) - 1) begin
            here = prefix[p];
          end
          if (p >= (1 << k)) begin
            back_count = count[(p-(1<<k))*(LEVELS+1) +: LEVELS+1];
            prefix_next[p] = prefix[p] & prefix[p-(1<<k)];
          end
          if (p >= (2 << k) - 1) begin
            back = prefix[p-(1<<k)];
          end
          count_next[p*(LEVELS+1) +: LEVELS+1] = here ? back_count : count[p*(LEVELS+1) +: LEVELS+1];
          count_next[p*(LEVELS+1)+k] = here & ~back;
        end
        prefix = prefix_next;
        count = count_next;
      end
      for (int p = 0; p < LENGTH; p++) begin
        if (p >= (1 << LEVELS) - 1) begin
          count[p*(LEVELS+1)+LEVELS] = prefix[p];
        end
      end
      return {prefix, count};
    endfunction

    for (genvar p = 0; p < LENGTH; p++) begin : g_bit
      assign bits[p] = match[FIRST_ROW+p][FIRST_ROW+p+COLUMNS-1-d];
    end

    assign {ones, trailing} = scan(bits);

    assign diagonal_ones[d] = ROWS'(ones);

    // leading-ones detect, add and select
    for (genvar p = 0; p < LENGTH; p++) begin : g_cell
      localparam int ROW = FIRST_ROW + p;
      localparam int COLUMN = ROW + COLUMNS - 1 - d;
      if (FIRST_ROW == 0) begin : g_top
        assign run_next[ROW][COLUMN] = EDGE_BITS'(trailing[p]);
      end else begin : g_wrap
        logic [EDGE_BITS-1:0] extended;
        assign extended = EDGE_BITS'(p + 1) + carry[FIRST_ROW-1];
        assign run_next[ROW][COLUMN] = ones[p] ? extended : EDGE_BITS'(trailing[p]);
      end
    end
  end

  // run register, sized by row because a run ends at row r with at most r + 1
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    localparam int WIDTH = $clog2(r + 2);
    for (genvar j = 0; j < COLUMNS; j++) begin : g_column
      logic [WIDTH-1:0] value_q;
      always_ff @(posedge clk) begin
        value_q <= run_next[r][j][WIDTH-1:0];
      end
      assign run[r][j] = EDGE_BITS'(value_q);
    end
  end

endmodule
