(* keep_hierarchy *)
module mf_lane_select (
  input  logic clk,
  input  logic rst_n,
  input  logic select_d,
  output logic select_q
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
    end else begin
      select_q <= select_d;
    end
  end

endmodule
