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

step make bsu_slice-gplace
if [[ $failed -eq 0 ]]; then
  step make check-constraints LEVELS=bsu_slice CHECK_STAGE=gplace
  step make check-floorplan LEVELS=bsu_slice CHECK_STAGE=gplace
  step make check-floorplan-bad
fi

echo "flow: $passed passed, $failed failed"
test "$failed" -eq 0
