#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
  echo "== $*"
  if "$@"; then
    passed=$((passed + 1))
  else
    echo "FAILED: $*"
    failed=$((failed + 1))
  fi
}

# four threads here, beside the two sign-off runs of four
step make bsu_slice-gplace THREADS_bsu_slice=4
if [[ $failed -eq 0 ]]; then
  step make check-constraints LEVELS=bsu_slice CHECK_STAGE=gplace
  step make check-floorplan LEVELS=bsu_slice CHECK_STAGE=gplace
  step make check-floorplan-bad
fi

echo "flow: $passed passed, $failed failed"
test "$failed" -eq 0
