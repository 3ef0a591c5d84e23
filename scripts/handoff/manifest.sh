#!/bin/bash
set -euo pipefail
out=$1
handoff=$(dirname "$out")

hash() {
  sha256sum < "$1" | cut -d' ' -f1
}

commit=$(git rev-parse HEAD)
changed=$(git status --porcelain --untracked-files=no | wc -l)
{
  echo "Brixham-BSU hand-off views"
  echo
  if [[ $changed -eq 0 ]]; then
    echo "commit $commit"
  else
    echo "commit $commit with $changed tracked files changed"
  fi
  echo "FLOW_HOME $FLOW_HOME"
  echo
  echo "databases and stamps"
  for file in $SOURCES; do
    printf '%s  %s\n' "$(hash "$file")" "$file"
  done
  echo
  echo "read back"
  for file in $PASSES; do
    cat "$file"
  done
  echo
  echo "files (bytes, sha256)"
  for folder in $LEVELS; do
    for file in $(cd "$handoff" && find "$folder" -type f | sort); do
      printf '%12d  %s  %s\n' "$(stat -c %s "$handoff/$file")" "$(hash "$handoff/$file")" "$file"
    done
  done
} > "$out"
