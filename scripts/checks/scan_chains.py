#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--block-log", required=True, help="shift simulation of the slice alone")
parser.add_argument("--block", required=True, help="slice netlist")
parser.add_argument("--top-log", help="shift simulation of the top with its slices")
parser.add_argument("--top", help="top netlist")
parser.add_argument("--top-chains", type=int, default=8)
parser.add_argument("--slices", type=int, default=8)
parser.add_argument("--slice-chains", type=int, default=6)
parser.add_argument("--limit", type=int, required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL scan: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def flops(path):
    return len(re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s", read(path), re.M))


def chains(path, count):
    """{chain: length or None for a broken chain} from one shift simulation."""
    log = read(path)
    if "GATE DONE scan" not in log:
        fail(f"the shift simulation did not finish; see {path}")
    found = {int(chain): int(length) for chain, length in re.findall(r"^chain (\d+) length (\d+)$", log, re.M)}
    found.update({int(chain): None for chain in re.findall(r"^chain (\d+) broken", log, re.M)})
    if sorted(found) != list(range(count)):
        fail(f"{path} reports chains {sorted(found)}, expected 0 to {count - 1}")
    return found


problems = []


def judge(lengths, owner):
    for chain, length in sorted(lengths.items()):
        if length is None:
            problems.append(f"{owner} chain {chain} passes no pattern")
        elif length > arguments.limit:
            problems.append(f"{owner} chain {chain} has {length} flops")


# the slice alone: its six chains hold every one of its flops
block = chains(arguments.block_log, arguments.slice_chains)
block_flops = flops(arguments.block)
judge(block, "slice")
print("slice alone: " + ", ".join(f"chain {chain} {length}" for chain, length in block.items()))
if None not in block.values() and sum(block.values()) != block_flops:
    problems.append(f"the slice's chains hold {sum(block.values())} flops, and its netlist has {block_flops}")
every = list(block.values())
flops_on_chains = sum(length or 0 for length in every)
flops_in_netlists = block_flops

# the top: its own chains hold its flops, and chain c of slice s on bit 8 + 6s + c is the slice's chain c
if arguments.top_log:
    total = arguments.top_chains + arguments.slices * arguments.slice_chains
    top = chains(arguments.top_log, total)
    top_flops = flops(arguments.top)
    judge(top, "top")
    own = [top[chain] for chain in range(arguments.top_chains)]
    print("top's own: " + ", ".join(f"chain {chain} {length}" for chain, length in enumerate(own)))
    if None not in own and sum(own) != top_flops:
        problems.append(f"the top's own chains hold {sum(own)} flops, and its netlist has {top_flops}")
    for index in range(arguments.slices):
        first = arguments.top_chains + arguments.slice_chains * index
        seen = [top[first + chain] for chain in range(arguments.slice_chains)]
        print(f"slice {index} at bits {first} to {first + arguments.slice_chains - 1}: {seen}")
        if seen != list(block.values()):
            problems.append(f"slice {index} shows chains of {seen} flops at the top, and the slice alone {list(block.values())}")
    every = list(top.values())
    flops_on_chains = sum(length or 0 for length in every)
    flops_in_netlists = top_flops + arguments.slices * block_flops

for problem in problems:
    print(f"  {problem}")
longest = max(length or 0 for length in every)
working = sum(length is not None for length in every)
verdict = "FAIL" if problems else "PASS"
print(f"{verdict} scan: {working} of {len(every)} chains shift a pattern through, longest {longest} flops "
      f"(limit {arguments.limit}), {flops_on_chains} of {flops_in_netlists} flops on chains")
sys.exit(1 if problems else 0)
