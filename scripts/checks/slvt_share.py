#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    print(f"FAIL slvt share: {message}")
    sys.exit(1)


def count(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    flavours = Counter()
    masters = Counter()
    for master, _ in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters[master] += 1
        match = CELL.search(master)
        if match and not master.startswith(PHYSICAL):
            flavours[match.group(1)] += 1
    return flavours, masters


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--block-name", default="bsu_slice")
parser.add_argument("--copies", type=int, default=8)
parser.add_argument("--limit-pct", type=float, required=True)
arguments = parser.parse_args()

top, top_masters = count(arguments.top)
block, _ = count(arguments.block)
copies = top_masters[arguments.block_name]
if copies != arguments.copies:
    fail(f"{arguments.top} holds {copies} instances of {arguments.block_name}, expected {arguments.copies}")
if not sum(top.values()) or not sum(block.values()):
    fail("a netlist holds no kit cells")

total = Counter()
for flavour in ("L", "R", "SL"):
    total[flavour] = top[flavour] + copies * block[flavour]
cells = sum(total.values())
share = 100.0 * total["SL"] / cells

print(f"{'level':10} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7}")
for name, counts, times in (("bsu", top, 1), ("bsu_slice", block, copies)):
    level = sum(counts.values())
    print(f"{name:10} {level:8d} {counts['L']:8d} {counts['R']:8d} {counts['SL']:8d} "
          f"{100.0 * counts['SL'] / level:7.1f}" + (f"   x{times}" if times > 1 else ""))
print(f"{'both':10} {cells:8d} {total['L']:8d} {total['R']:8d} {total['SL']:8d} {share:7.1f}")

verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
print(f"{verdict} slvt share: {share:.1f}% of {cells} cells, both levels with {copies} slices (limit {arguments.limit_pct:g}%)")
sys.exit(0 if verdict == "PASS" else 1)
