module mf_event_counter (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic event_pulse,
  output logic [31:0] count
);

  logic count_clk;

  mf_clock_gate u_gate (
    .clk(clk),
    .enable(event_pulse | ~rst_n),
    .test_mode(test_mode),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= 32'd0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
