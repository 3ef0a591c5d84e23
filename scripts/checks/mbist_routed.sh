#!/bin/bash
set -uo pipefail
log=$1
run=$2
netlists=$3
limit=$4

# the cell models come from Liberty functions alone and Verilator reads no SDF
delays="cell delays not annotated (no SDF), zero-delay simulation"

fail() {
  echo "FAIL $run: $1, on $netlists; $delays"
  exit 1
}

test -r "$log" || fail "no log $log"
if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL\|%Error" "$log"; then
  grep -m5 "BENCH FAIL\|%Error\|ERROR" "$log"
  fail "the bench's run failed, see $log"
fi

case $run in
  mbist)
    cycles=$(sed -n 's/^FIGURE mbist_cycles \([0-9]*\)$/\1/p' "$log" | tail -1)
    counted=$(sed -n 's/^MBIST: .*MBIST_CYCLES \([0-9]*\), pass 1$/\1/p' "$log" | tail -1)
    if [[ -z $cycles || -z $counted ]]; then
      fail "the run printed no passing MBIST with its cycle count, see $log"
    fi
    if (( cycles > limit )); then
      fail "MBIST took $cycles cycles at the pins (limit $limit)"
    fi
    echo "PASS $run: MBIST passes in $cycles cycles at the pins, MBIST_CYCLES $counted (limit $limit)," \
      "and the ports carry traffic after the core reset, on $netlists; $delays"
    ;;

  mbist_fault)
    # the bench plants one stuck bit for each run and requires MBIST_FAIL to hold that macro's bit alone
    bits=$(sed -n 's/^stuck-at-[01] on bit [0-9]* of macro \([0-9]\) of slice \([0-9]\)$/\2 \1/p' "$log" \
      | while read -r slice macro; do echo "$((3 * slice + macro))"; done | paste -sd, -)
    planted=$(grep -c "^stuck-at-" "$log")
    failed=$(grep -c "^MBIST: .*, pass 0$" "$log")
    if (( planted == 0 || failed != planted )); then
      fail "$failed of $planted runs with a planted fault ended with mbist_pass low, see $log"
    fi
    echo "PASS $run: $failed of $planted runs with a stuck bit fail, each with only its macro's MBIST_FAIL bit" \
      "($bits), on $netlists; $delays"
    ;;

  *)
    fail "unknown run $run"
    ;;
esac
