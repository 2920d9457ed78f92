#!/bin/sh
# cycles from each pass's last window read to its last record at the port, on a sustained
# stream without backpressure; the bad limit in tests/cases must fail, or the check proves nothing
set -e
out=build/latency
mkdir -p $out
verilator --binary --timing -j 4 -Wno-fatal -Mdir $out/obj --top-module enschede_mf_latency_tb \
  rtl/mf_pkg.sv $(ls rtl/*.sv | grep -v mf_pkg.sv) tb/models/*.sv tb/enschede_mf_latency_tb.sv > $out/build.log 2>&1
$out/obj/Venschede_mf_latency_tb > $out/latency.log
$out/obj/Venschede_mf_latency_tb $(cat tests/cases/latency_bad_limit.args) > $out/bad_limit.log
cat $out/latency.log $out/bad_limit.log
grep -q "^LATENCY PASS" $out/latency.log
grep -q "^LATENCY FAIL" $out/bad_limit.log
