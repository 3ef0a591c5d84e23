#!/bin/bash
set -uo pipefail
log=$1
limit=$2

cycles=$(sed -n 's/^FIGURE mbist_cycles \([0-9]*\)$/\1/p' "$log" 2>/dev/null | tail -1)
if ! grep -q "^BENCH PASS" "$log" 2>/dev/null || grep -q "BENCH FAIL" "$log"; then
  grep -m5 "BENCH FAIL\|Error\|error" "$log"
  echo "FAIL mbist: the bench's MBIST run failed on the netlists, see $log"
  exit 1
fi
if [[ -z $cycles ]]; then
  echo "FAIL mbist: the run printed no mbist_cycles, see $log"
  exit 1
fi
if (( cycles > limit )); then
  echo "FAIL mbist: $cycles cycles on the netlists (limit $limit)"
  exit 1
fi
echo "PASS mbist: the bench's MBIST run passes on the flat netlist of both levels in $cycles cycles (limit $limit)"
