module mf_word_sync #(
  parameter int WIDTH = 1
) (
  input  logic source_clk,
  input  logic [WIDTH-1:0] data_in,
  input  logic target_clk,
  input  logic target_rst_n,
  output logic [WIDTH-1:0] data_out
);

  logic request;
  logic request_source;
  logic acknowledge;
  logic acknowledge_target;
  logic [WIDTH-1:0] hold;

  // source side
  // The word is copied when a new request arrives and then stands until the next one, which
  // the target sends only after it has taken this copy. Every bit that the target takes
  // therefore comes from one source cycle.
  mf_sync u_request_sync (
    .clk(source_clk),
    .data_in(request),
    .data_out(request_source)
  );

  always_ff @(posedge source_clk) begin
    acknowledge <= request_source;
    if (request_source != acknowledge) begin
      hold <= data_in;
    end
  end

  // target side
  mf_sync u_acknowledge_sync (
    .clk(target_clk),
    .data_in(acknowledge),
    .data_out(acknowledge_target)
  );

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      request <= 1'b0;
      data_out <= '0;
    end else if (acknowledge_target == request) begin
      request <= ~request;
      data_out <= hold;
    end
  end

endmodule
