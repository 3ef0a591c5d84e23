#!/bin/bash
set -uo pipefail
rtl=$1
out=$2
mkdir -p "$out"

# packages first, bsu_pkg ahead of the others
files="$rtl/bsu_pkg.sv"
for file in "$rtl"/*_pkg.sv; do
  [[ $file == "$rtl/bsu_pkg.sv" ]] || files="$files $file"
done
for file in "$rtl"/*.sv; do
  [[ $file == *_pkg.sv ]] || files="$files $file"
done

# the clock gate is the kit's own cell, from its Verilog model; Icarus leaves out the concurrent
# assertions that it cannot read, which the Verilator benches run
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if ! iverilog -g2012 -gsupported-assertions -Iscripts/checks -s reset_tb -o "$out/reset.vvp" \
    $files tb/bsu_fault_pkg.sv model/fakeregfile_128x64.sv "$cells" scripts/checks/reset_tb.sv > "$out/build.log" 2>&1; then
  grep -v "sorry:" "$out/build.log" | head -5
  echo "FAIL reset: the testbench does not build, see $out/build.log"
  exit 1
fi

vvp -n "$out/reset.vvp" > "$out/reset.log" 2>&1
grep -v "^\S*: \$finish" "$out/reset.log" | grep "unknown in\|^PASS\|^FAIL"
grep -q "^PASS reset" "$out/reset.log" && exit 0
grep -q "^FAIL reset" "$out/reset.log" || echo "FAIL reset: the simulation gave no verdict, see $out/reset.log"
exit 1
