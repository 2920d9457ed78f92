module mf_tile_edges
  import mf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic run_valid,
  input  logic chunk_first,
  input  logic [CHUNK_BYTES-1:0][EDGE_BITS-1:0] run_last,
  input  logic [TILE_BYTES+CHUNK_BYTES-2:0][TILE_BYTES-1:0] diagonal_ones,
  output logic run_edge_valid,
  output logic [CHUNK_BYTES*EDGE_BITS-1:0] run_exit,
  output logic [CHUNK_BYTES*EDGE_BITS-1:0] run_lead
);

  localparam int ROWS = TILE_BYTES;
  localparam int COLUMNS = CHUNK_BYTES;

  logic [COLUMNS-1:0][EDGE_BITS-1:0] lead_start_q;
  logic [ROWS-1:1] lead_open_q;
  logic [EDGE_BITS-1:0] exit_wrap_q;
  logic [COLUMNS-1:0][EDGE_BITS-1:0] lead;

  // number of leading ones, plus a constant offset
  function automatic logic [EDGE_BITS-1:0] leading_count(input logic [ROWS-1:0] ones, input int offset);
    logic [EDGE_BITS-1:0] count;
    logic last;
    count = ones[0] ? '0 : EDGE_BITS'(offset);
    for (int p = 0; p < ROWS; p++) begin
      last = ones[p];
      if (p + 1 < ROWS) begin
        last = ones[p] & ~ones[p+1];
      end
      count = count | (last ? EDGE_BITS'(offset + p + 1) : '0);
    end
    return count;
  endfunction

  // leads of the chunk under compare, open where they reach column 31
  for (genvar j = 0; j < COLUMNS; j++) begin : g_start
    always_ff @(posedge clk) begin
      lead_start_q[j] <= leading_count(diagonal_ones[COLUMNS-1-j], 0);
    end
  end

  for (genvar s = 1; s < ROWS; s++) begin : g_open
    always_ff @(posedge clk) begin
      lead_open_q[s] <= diagonal_ones[s-1][s-1];
    end
  end

  always_ff @(posedge clk) begin
    exit_wrap_q <= chunk_first ? '0 : run_last[COLUMNS-1];
  end

  // lead of column 32 - s continues at row s, column 0 of the next chunk
  for (genvar j = 0; j < COLUMNS; j++) begin : g_lead
    if (j > COLUMNS - ROWS) begin : g_continued
      localparam int ENTRY_ROW = COLUMNS - j;
      logic [ROWS-1:0] continued;
      assign continued = diagonal_ones[ENTRY_ROW+COLUMNS-1] & {ROWS{~chunk_first}};
      assign lead[j] = lead_open_q[ENTRY_ROW] ? leading_count(continued, ENTRY_ROW) : lead_start_q[j];
    end else begin : g_closed
      assign lead[j] = lead_start_q[j];
    end
  end

  // edge outputs
  // Some exit and lead bits hold the same value, and merged they would drive pins at both
  // ends of the tile edge from one flop, so synthesis keeps every register.
  (* keep *) always_ff @(posedge clk) begin
    run_lead <= lead;
    run_exit <= {run_last[COLUMNS-2:0], exit_wrap_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_edge_valid <= 1'b0;
    end else begin
      run_edge_valid <= run_valid;
    end
  end

endmodule
