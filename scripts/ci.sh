#!/bin/bash
# checks of every landing: sign-off of the sources at both levels, the slice's flow through
# global placement with its floorplan checks, and the early constraint checks of both levels
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# one sign-off run; SIGNOFF FAIL or ERROR, or no verdict at all, fails the step
signoff_step() {
  local name=$1
  shift
  signoff run "$@" --out build/ci/$name > build/ci/$name.log 2>&1
  local status=$?
  grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^ +fail" build/ci/$name.log
  test $status -eq 0 && grep -q "^SIGNOFF \(PARTIAL\|OPEN\|PASS\)" build/ci/$name.log
}

# sources: both levels side by side, four cores each
signoff_step bsu_function signoff/bsu.toml --only lock,design,bench,coverage,mutants -j 4 &
top_function=$!
signoff_step bsu_slice_function signoff/bsu_slice.toml --only lock,design,bench,coverage,mutants -j 4 &
slice_function=$!

# the slice through global placement, with its checks, beside them
scripts/ci_place.sh > build/ci/place.log 2>&1
place_status=$?
grep -E "^(==|FAILED|flow:)" build/ci/place.log

passed=0
failed=0
count() {
  if [[ $2 -eq 0 ]]; then
    echo "ok: $1"
    passed=$((passed + 1))
  else
    echo "FAILED: $1"
    failed=$((failed + 1))
  fi
}
count "slice flow through global placement and floorplan checks" $place_status

signoff_step bsu_slice_early signoff/bsu_slice.toml --early build/flow/bsu_slice/gplace.odb -j 4
count "early constraints of bsu_slice on its placed database" $?

make bsu-synth > build/ci/bsu_synth.log 2>&1 && signoff_step bsu_early signoff/bsu.toml --early build/flow/bsu/synth.v -j 4
count "early constraints of bsu on its synthesised netlist" $?

{ make --no-print-directory check-request-path && make --no-print-directory check-request-path-bad; } > build/ci/request_path.log 2>&1
status=$?
grep -E "^(PASS|FAIL|rejected)" build/ci/request_path.log
count "request path proved equal to release 1.3's, and two bad copies rejected" $status

wait $top_function
count "lock, design, bench, coverage and mutants of bsu" $?
wait $slice_function
count "lock, design, bench, coverage and mutants of bsu_slice" $?

echo "$passed passed, $failed failed"
test $failed -eq 0
