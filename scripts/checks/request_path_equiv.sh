#!/bin/bash
# The request path of release 1.3 and that of RTL_DIR (default rtl) are the same sequential machine:
# every output and every register of the request crossbar (with its arbiters and the unchanged merge
# registers) and of a port's ingress, proved by yosys's equiv_make, equiv_simple -seq 2 and
# equiv_induct -seq 2, then equiv_status -assert. The reference is tests/cases/request_path_reference.
# Wires of the crossbar whose meaning changed (request, winner, joined and taken, no longer gated by the
# slice's ready) are left out of the matching; registers and ports keep their names and are all matched.
#   request_path_equiv.sh [RTL_DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."
rtl=${1:-rtl}
ref=tests/cases/request_path_reference
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

{
  echo request; echo winner; echo joined; echo taken
  for s in 0 1 2 3 4 5 6 7; do
    for w in request upper pool grant after_grant; do echo "g_slice[$s].u_arbiter.$w"; done
  done
} > "$work/renamed.txt"

prove() {
  local name=$1 gold=$2 gate=$3
  shift 3
  cat > "$work/$name.ys" <<SCRIPT
read_slang --top $gold --top $gate $*
setattr -mod -unset top
hierarchy -check
proc
flatten $gold $gate
opt_clean
async2sync
equiv_make -blacklist $work/renamed.txt $gold $gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
SCRIPT
  if ! timeout 600 yosys -q -l "$work/$name.log" "$work/$name.ys" > /dev/null 2>&1; then
    grep -h "Of those cells\|ERROR" "$work/$name.log" | head -3
    echo "FAIL request path: $gate of $rtl is not proved equal to release 1.3's"
    return 1
  fi
  grep -q "Equivalence successfully proven" "$work/$name.log" || {
    echo "FAIL request path: no verdict from yosys for $gate"; return 1; }
  echo "PASS request path: $gate of $rtl equals release 1.3's ($(grep -o '[0-9]* are proven' "$work/$name.log") equivalence cells)"
}

failed=0
prove xbar ref_bsu_request_xbar bsu_request_xbar $rtl/bsu_pkg.sv $ref/ref_bsu_arbiter.sv \
  $ref/ref_bsu_request_xbar.sv $rtl/bsu_arbiter.sv $rtl/bsu_request_merge.sv $rtl/bsu_request_grant.sv \
  $rtl/bsu_request_xbar.sv || failed=1
prove ingress ref_bsu_ingress bsu_ingress $rtl/bsu_pkg.sv $ref/ref_bsu_ingress.sv $rtl/bsu_ingress.sv || failed=1
exit $failed
