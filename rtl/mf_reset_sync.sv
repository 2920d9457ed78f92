module mf_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic port_open,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // assertion and release both pass through the chain, so every flop here is a plain one
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // ports close one edge before the logic enters reset and open with its release
  assign port_open = stage2 & stage3;
  assign rst_n = stage3;

endmodule
