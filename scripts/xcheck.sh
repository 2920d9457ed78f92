#!/bin/sh
# four-state check: no control output of the top is unknown after reset; the same run
# without reset must fail, or the check proves nothing
set -e
out=build/xcheck
mkdir -p $out
iverilog -g2012 -o $out/xcheck.vvp -s enschede_mf_xcheck_tb \
  rtl/mf_pkg.sv $(ls rtl/*.sv | grep -v mf_pkg.sv) tb/models/*.sv tb/enschede_mf_xcheck_tb.sv 2> $out/compile.log
vvp -n $out/xcheck.vvp > $out/reset.log
vvp -n $out/xcheck.vvp +skip_reset > $out/no_reset.log
cat $out/reset.log $out/no_reset.log
grep -q "^XCHECK PASS" $out/reset.log
grep -q "^XCHECK FAIL" $out/no_reset.log
