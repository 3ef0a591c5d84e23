#!/bin/bash
set -uo pipefail
text=$1
shift

output=$("$@" 2>&1)
status=$?
line=$(grep -m1 "^FAIL.*$text" <<< "$output")
if [[ $status -ne 0 && -n $line ]]; then
  echo "rejected as it should: $line"
  exit 0
fi
tail -15 <<< "$output"
echo "FAIL: the bad input was not rejected with '$text' (exit status $status)"
exit 1
