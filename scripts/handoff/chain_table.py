#!/usr/bin/env python3
"""The scan chain table of the test document, from the chain lists that make handoff writes.

    chain_table.py --top TOP.tsv --slice SLICE.tsv              prints the table
    chain_table.py --top TOP.tsv --slice SLICE.tsv --check DOC  PASS when DOC holds that table verbatim

Each chain's length is its number of flip-flops in the top's list. A slice chain's bit is 8 + 6s + c, and
its flip-flops, without the instance's prefix, must be those of chain c in the slice's own list, in the same
order. A chain inverts when the bit at its scan_out is the complement of the one shifted in: the kit's scan
flip-flop has only an inverted output, so that is when the last flip-flop holds the bit uninverted. The
clock column is core_clk for every chain, since every chain shifts on it (the test document's Shift
section); the chain lists do not carry it, so it is not compared.
"""
import argparse
import csv
import sys
from collections import defaultdict

TOP_CHAINS = 8
SLICE_CHAINS = 6
SLICES = 8


def fail(message):
    print(f"FAIL handoff chain table: {message}")
    sys.exit(1)


def read_chains(path):
    chains = defaultdict(list)
    try:
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        fail(str(error))
    needed = {"chain", "scan_in", "scan_out", "level", "instance", "position", "inverted"}
    if not rows or not needed <= set(rows[0]):
        fail(f"{path} has no chain list with the columns {' '.join(sorted(needed))}")
    for row in rows:
        try:
            chain, position, inverted = int(row["chain"]), int(row["position"]), int(row["inverted"])
        except ValueError:
            fail(f"{path}: unreadable row {row}")
        chains[chain].append((position, row["level"], row["instance"], inverted))
    for chain, flops in chains.items():
        flops.sort()
        if [flop[0] for flop in flops] != list(range(len(flops))):
            fail(f"{path}: chain {chain} has gaps or repeats in its positions")
    return chains


def inversion(chain, flops):
    last_inverted = flops[-1][3]
    if last_inverted != (len(flops) - 1) % 2:
        fail(f"chain {chain}: its last flip-flop's inversion flag {last_inverted} does not follow its position")
    return "none" if last_inverted else "inverted"


def table(top, slice_chains):
    expected = TOP_CHAINS + SLICES * SLICE_CHAINS
    if sorted(top) != list(range(expected)):
        fail(f"the top's list has chains {sorted(top)[:3]}... ({len(top)}), not 0 to {expected - 1}")
    if sorted(slice_chains) != list(range(SLICE_CHAINS)):
        fail(f"the slice's list has {len(slice_chains)} chains, not {SLICE_CHAINS}")
    rows = []
    for bit in range(expected):
        flops = top[bit]
        if bit < TOP_CHAINS:
            if {flop[1] for flop in flops} != {"bsu"}:
                fail(f"chain {bit} of the top holds flip-flops of another level")
            level, instance, chain = "``bsu``", "top level", bit
        else:
            slice_index, chain = divmod(bit - TOP_CHAINS, SLICE_CHAINS)
            prefix = f"u_slice_{slice_index}/"
            if {flop[1] for flop in flops} != {"bsu_slice"} or not all(flop[2].startswith(prefix) for flop in flops):
                fail(f"bit {bit} holds flip-flops outside {prefix}")
            names = [flop[2][len(prefix):] for flop in flops]
            if names != [flop[2] for flop in slice_chains[chain]]:
                fail(f"bit {bit} is not chain {chain} of the slice's own list, flip-flop by flip-flop")
            level, instance = "``bsu_slice``", f"``u_slice_{slice_index}``"
        rows.append((str(bit), level, instance, str(chain), str(len(flops)), "``core_clk``", inversion(bit, flops)))
    header = ("bit", "level", "instance", "chain", "length", "clock", "inversion")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the top's chain list")
parser.add_argument("--slice", required=True, help="the slice's own chain list")
parser.add_argument("--check", help="a document that must hold the table verbatim")
arguments = parser.parse_args()

text = table(read_chains(arguments.top), read_chains(arguments.slice))
if not arguments.check:
    sys.stdout.write(text)
    sys.exit(0)
try:
    with open(arguments.check) as file:
        document = file.read()
except OSError as error:
    fail(str(error))
if text not in document:
    lines = document.splitlines()
    starts = [i for i, line in enumerate(lines) if line.startswith("bit ") and i > 0 and lines[i - 1].startswith("===")]
    if len(starts) != 1:
        fail(f"{arguments.check} holds {len(starts)} chain tables, not one")
    theirs = []
    for line in lines[starts[0] - 1:]:
        theirs.append(line)
        if line.startswith("===") and len(theirs) > 3:
            break
    ours = text.splitlines()
    for index, (mine, other) in enumerate(zip(ours, theirs)):
        if mine != other:
            fail(f"{arguments.check} differs from the chain lists at table line {index + 1}: "
                 f"'{other.strip()}' where the lists give '{mine.strip()}'")
    fail(f"{arguments.check}'s table has {len(theirs)} lines where the lists give {len(ours)}")
print(f"PASS handoff chain table: {arguments.check} gives the length and inversion of all "
      f"{TOP_CHAINS + SLICES * SLICE_CHAINS} chains as the chain lists do")
