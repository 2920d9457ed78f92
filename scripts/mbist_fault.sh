#!/bin/bash
# MBIST fault check: four-state Icarus runs of the top in which one SRAM model reads one bit
# as a constant (tb/mf_sram_fault_model.sv). Every run of tests/cases/mbist_faults.txt must
# read its status word after MBIST, at the TAP and in STATUS. The bad inputs are copies of
# the RTL whose MBIST engine makes no SRAM access (tests/cases/mbist_access_*.sed); on each,
# the first fault run must fail, or the check proves nothing.
set -euo pipefail
out=build/mbist_fault
rm -rf $out
mkdir -p $out/rtl_bad
jobs=${MBIST_FAULT_JOBS:-4}

# the revision's tie cells take the kit's own models
sed -n '/^module TIE[HL][IO]x1_ASAP7_75t_R /,/^endmodule/p' \
  ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v > $out/tie_cells.v
test -s $out/tie_cells.v

# the bench's SRAM model, renamed, inside the faulty one
sed 's/^module mf_sram_model /module mf_sram_cell /' tb/models/mf_sram_model.sv > $out/mf_sram_cell.sv
grep -q '^module mf_sram_cell ' $out/mf_sram_cell.sv

models=$(ls tb/models/*.sv | grep -v '/mf_sram_model\.sv$')
rtl_rest=$(ls rtl/*.sv | grep -v -e '/mf_pkg\.sv$' -e '/mf_mbist\.sv$')

# one bench build: name, the file of the MBIST engine
build() {
  iverilog -g2012 -o $out/$1.vvp -s enschede_mf_mbist_fault_tb rtl/mf_pkg.sv $2 $rtl_rest $models \
    tb/mf_sram_fault_model.sv $out/mf_sram_cell.sv $out/tie_cells.v tb/enschede_mf_mbist_fault_tb.sv > $out/$1.compile.log 2>&1
}

# each bad input must change the engine's file in exactly one line
bad_inputs=""
for script in tests/cases/mbist_access_*.sed; do
  name=$(basename $script .sed)
  sed -f $script rtl/mf_mbist.sv > $out/rtl_bad/$name.sv
  changed=$(diff rtl/mf_mbist.sv $out/rtl_bad/$name.sv | grep -c '^[<>]' || true)
  if [ "$changed" -lt 1 ] || [ "$changed" -gt 2 ]; then
    echo "MBIST_FAULT ERROR: $script changes $changed lines of rtl/mf_mbist.sv, not one"
    exit 1
  fi
  bad_inputs="$bad_inputs $name"
done
test -n "$bad_inputs"

build good rtl/mf_mbist.sv &
for name in $bad_inputs; do
  build $name $out/rtl_bad/$name.sv &
done
wait

# the runs: build, run name, expected word, plusargs; a trailing blank would join two lines in xargs
grep -v -e '^#' -e '^[[:space:]]*$' tests/cases/mbist_faults.txt > $out/cases.txt
first=$(grep -v -e '^none ' $out/cases.txt | head -1)
{
  sed 's/^/good /' $out/cases.txt
  for bad in $bad_inputs; do
    echo "$bad $first"
  done
} | sed 's/[[:space:]]*$//' > $out/runs.txt

run() {
  build=$1 name=$2 expect=$3
  shift 3
  vvp -n $out/$build.vvp +expect=$expect "$@" > $out/$build.$name.log 2>&1 || true
}
export -f run
export out
xargs -P $jobs -L 1 bash -c 'run "$@"' _ < $out/runs.txt

status=0
while read -r build name expect args; do
  log=$out/$build.$name.log
  verdict=$(grep -E '^MBIST_FAULT (PASS|FAIL)' $log | tail -1 || true)
  echo "$build $name: ${verdict:-no verdict}"
  grep -E '^(ERROR|fault|FAULT)' $log | sed 's/^/    /' || true
  if [ "$build" = good ]; then
    [ "$verdict" = "MBIST_FAULT PASS" ] || status=1
  else
    case "$verdict" in
      "MBIST_FAULT FAIL"*) ;;
      *) echo "    the bad input $build was not caught"; status=1 ;;
    esac
  fi
done < $out/runs.txt
exit $status
