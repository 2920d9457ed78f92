#!/bin/sh
# cycles from each pass's last window read to its last record at the port, on a sustained
# stream without backpressure; the bad limit in tests/cases must fail, or the check proves nothing
set -e
out=build/latency
mkdir -p $out

# the revision's tie cells take the kit's own models
sed -n '/^module TIE[HL][IO]x1_ASAP7_75t_R /,/^endmodule/p' \
  ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v > $out/tie_cells.v

verilator --binary --timing -j 4 -Wno-fatal -Mdir $out/obj --top-module enschede_mf_latency_tb \
  rtl/mf_pkg.sv $(ls rtl/*.sv | grep -v mf_pkg.sv) tb/models/*.sv $out/tie_cells.v tb/enschede_mf_latency_tb.sv > $out/build.log 2>&1
$out/obj/Venschede_mf_latency_tb > $out/latency.log
$out/obj/Venschede_mf_latency_tb $(cat tests/cases/latency_bad_limit.args) > $out/bad_limit.log
cat $out/latency.log $out/bad_limit.log
grep -q "^LATENCY PASS" $out/latency.log
grep -q "^LATENCY FAIL" $out/bad_limit.log
