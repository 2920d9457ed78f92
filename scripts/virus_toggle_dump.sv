module virus_toggle_dump;

  timeunit 1ns;
  timeprecision 1ps;

  enschede_mf_tb bench ();

  string dump_file;
  longint from_ns;
  longint to_ns;

  // the dump opens at the window's start and the run stops 2 ns after its end,
  // because Verilator has no $dumpon or $dumpoff
  initial begin
    if ($value$plusargs("toggle_dump=%s", dump_file)) begin
      if (!$value$plusargs("toggle_from_ns=%d", from_ns) || !$value$plusargs("toggle_to_ns=%d", to_ns))
        $fatal(1, "toggle_dump needs toggle_from_ns and toggle_to_ns");
      #(from_ns * 1ns);
      $dumpfile(dump_file);
      $dumpvars;
      #((to_ns - from_ns + 2) * 1ns);
      $finish;
    end
  end

endmodule
