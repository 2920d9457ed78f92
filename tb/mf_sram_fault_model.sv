// The SRAM model of the bench with one stuck bit, for the MBIST fault check. It takes the
// place of mf_sram_model around a copy of that model renamed mf_sram_cell, which
// scripts/mbist_fault.sh makes at run time, and the chosen instance reads one bit of one
// word as a constant. The plusargs choose the fault:
//   +fault=window0|window1|stage|record   the SRAM (none if absent)
//   +word=N +bit=N +stuck=0|1              the word, the bit and its value
module mf_sram_model #(
  parameter int WORDS = 64,
  parameter int BITS = 256
) (
  output logic [BITS-1:0] rd_out,
  input  logic [$clog2(WORDS)-1:0] addr_in,
  input  logic we_in,
  input  logic [BITS-1:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [BITS-1:0] cell_out;
  logic [BITS-1:0] mask = '0;
  logic [BITS-1:0] value = '0;
  logic fault_read = 1'b0;
  bit faulty = 1'b0;
  int fault_word = 0;

  mf_sram_cell #(.WORDS(WORDS), .BITS(BITS)) u_cell (
    .rd_out(cell_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

  // the instance is known by its width, and a window bank by its wrapper's name
  initial begin
    string path;
    string name;
    string target;
    int fault_bit;
    int stuck;
    path = $sformatf("%m");
    name = BITS == 64 ? "stage" : BITS == 32 ? "record" : "window?";
    for (int i = 0; i + 9 <= path.len(); i++) begin
      if (path.substr(i, i + 8) == "u_window0")
        name = "window0";
      else if (path.substr(i, i + 8) == "u_window1")
        name = "window1";
    end
    if ($value$plusargs("fault=%s", target) && target == name) begin
      fault_bit = 0;
      stuck = 0;
      void'($value$plusargs("word=%d", fault_word));
      void'($value$plusargs("bit=%d", fault_bit));
      void'($value$plusargs("stuck=%d", stuck));
      faulty = 1'b1;
      mask[fault_bit] = 1'b1;
      value[fault_bit] = stuck[0];
      $display("FAULT %s: word %0d bit %0d stuck at %0d", name, fault_word, fault_bit, stuck);
    end
  end

  // the read data of the faulty word, in the cycle after its read
  always_ff @(posedge clk)
    fault_read <= faulty && ce_in === 1'b1 && we_in === 1'b0 && int'(addr_in) == fault_word;

  assign rd_out = fault_read ? (cell_out & ~mask) | value : cell_out;

endmodule
