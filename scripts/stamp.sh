#!/bin/bash
# the stamp is rewritten only when its inputs' hashes change, so that make follows content, not dates
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(mktemp)
trap 'rm -f "$new"' EXIT
for file in "$@"; do
  if [[ ! -f $file ]]; then
    echo "stamp: $file is missing" >&2
    exit 1
  fi
  printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file" >> "$new"
done
echo "FLOW_HOME $FLOW_HOME" >> "$new"
if [[ ! -f $stamp ]] || ! cmp -s "$new" "$stamp"; then
  cp "$new" "$stamp"
fi
