#!/bin/sh
# four-state check: no control output of the top is unknown after reset; the same run
# without reset must fail, or the check proves nothing
set -e
out=build/xcheck
mkdir -p $out

# the revision's tie cells take the kit's own models
sed -n '/^module TIE[HL][IO]x1_ASAP7_75t_R /,/^endmodule/p' \
  ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v > $out/tie_cells.v

iverilog -g2012 -o $out/xcheck.vvp -s enschede_mf_xcheck_tb \
  rtl/mf_pkg.sv $(ls rtl/*.sv | grep -v mf_pkg.sv) tb/models/*.sv $out/tie_cells.v tb/enschede_mf_xcheck_tb.sv 2> $out/compile.log
vvp -n $out/xcheck.vvp > $out/reset.log
vvp -n $out/xcheck.vvp +skip_reset > $out/no_reset.log
cat $out/reset.log $out/no_reset.log
grep -q "^XCHECK PASS" $out/reset.log
grep -q "^XCHECK FAIL" $out/no_reset.log
