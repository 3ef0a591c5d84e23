#!/usr/bin/env python3
# wrong on purpose: the scan input of the slice's hundredth scan flop is tied low, which cuts its chain in two
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
flops = list(re.finditer(r"^\s*SDF\w+_ASAP7_75t_\w+\s+\S+\s*\((.*?)\);", text, re.M | re.S))
if len(flops) < 100:
    sys.exit(f"break_chain: {source} has {len(flops)} scan flops")
flop = flops[99]
cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", flop.group(0))
if count != 1:
    sys.exit(f"break_chain: no SI pin on {flop.group(0)[:80]}")
with open(target, "w") as handle:
    handle.write(text[:flop.start()] + cut + text[flop.end():])
