#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from netlist import read_lef_pins, read_netlists

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="module at the root of the chains")
parser.add_argument("--netlist", action="append", required=True, help="netlist of one level")
parser.add_argument("--lef", action="append", required=True, help="LEF with the directions of leaf cell pins")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL handoff scan chains: {message}")
    sys.exit(1)


try:
    modules = read_netlists(arguments.netlist)
except (OSError, ValueError) as error:
    fail(str(error))
if arguments.top not in modules:
    fail(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
masters = read_lef_pins(arguments.lef)

# nets of the whole hierarchy, joined across ports and assignments
parent = {}


def find(net):
    root = net
    while parent.get(root, root) != root:
        root = parent[root]
    while net != root:
        parent[net], net = root, parent.get(net, net)
    return root


def join(first, second):
    first, second = find(first), find(second)
    if first != second:
        parent[first] = second


def global_name(prefix, bit):
    # constants are never joined, so that two tied pins do not look like one net
    return None if bit.startswith("'") else prefix + bit


cells = {}
levels = {}
pins = defaultdict(dict)


def elaborate(module, prefix):
    for left, right in module.assigns:
        for target, source in zip(left, right):
            if global_name(prefix, source):
                join(prefix + target, prefix + source)
    for master, name, connections in module.instances:
        path = prefix + name
        child = modules.get(master)
        if child:
            for pin, bits in connections.items():
                inner = child.bits(pin)
                if len(inner) != len(bits):
                    fail(f"{path}/{pin} has {len(bits)} bits, and {master} declares {len(inner)}")
                for outer_bit, inner_bit in zip(bits, inner):
                    if global_name(prefix, outer_bit):
                        join(prefix + outer_bit, f"{path}/{inner_bit}")
            elaborate(child, path + "/")
            continue
        if master not in masters:
            fail(f"no LEF for {master} of {path}")
        cells[path] = master
        levels[path] = module.name
        for pin, bits in connections.items():
            if len(bits) == 1 and global_name(prefix, bits[0]):
                pins[path][pin] = prefix + bits[0]


top = modules[arguments.top]
elaborate(top, "")

loads = defaultdict(list)
outputs = {}
for path, connections in pins.items():
    directions = masters[cells[path]]
    for pin, net in connections.items():
        if directions.get(pin) == "input":
            loads[find(net)].append((path, pin))
        elif directions.get(pin) == "output":
            outputs[path] = find(net)


def is_scan_flop(path):
    return "SI" in masters[cells[path]]


def passes(path):
    """None for a cell that does not pass a scan bit on, else whether it inverts it."""
    directions = masters[cells[path]]
    if sorted(directions.values()) != ["input", "output"] or path not in outputs:
        return None
    if re.match(r"(CK)?INV", cells[path]):
        return True
    if re.match(r"(CK)?BUF|HB\d", cells[path]):
        return False
    return None


scan_in = top.bits("scan_in")
scan_out = {find(bit): bit for bit in top.bits("scan_out")}
scan_out_bits = set(scan_out.values())
if scan_in == ["scan_in"] or not scan_out:
    fail(f"{arguments.top} has no scan_in and scan_out buses")


def next_stop(net, inverted):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
    stops = []
    pending = [(find(net), inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_out:
            stops.append((scan_out[net], inverted))
        for path, pin in loads.get(net, []):
            if pin == "SI" and is_scan_flop(path):
                stops.append((path, inverted))
                continue
            inverts = passes(path)
            if inverts is not None:
                pending.append((outputs[path], inverted != inverts))
    return stops


def bit_index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


rows = []
on_chains = set()
for input_bit in sorted(scan_in, key=bit_index):
    chain = bit_index(input_bit)
    net, inverted = input_bit, False
    members = []
    while True:
        stops = next_stop(net, inverted)
        if len(stops) != 1:
            where = members[-1][0] if members else input_bit
            found = ", ".join(stop for stop, _ in stops) or "nothing"
            fail(f"chain {chain} forks or breaks after {where}: it reaches {found}")
        stop, inverted = stops[0]
        if stop in scan_out_bits:
            break
        if stop in on_chains:
            fail(f"chain {chain} reaches {stop} a second time")
        on_chains.add(stop)
        members.append((stop, inverted))
        # the kit's scan flip-flop has an inverted output only
        net, inverted = outputs[stop], not inverted
    for position, (path, held_inverted) in enumerate(members):
        rows.append((chain, input_bit, stop, levels[path], path, position, int(held_inverted)))
    print(f"chain {chain}: {input_bit} to {stop}, {len(members)} flip-flops")

scan_flops = [path for path in cells if is_scan_flop(path)]
missing = len(scan_flops) - len(on_chains)
if missing:
    fail(f"{missing} of {len(scan_flops)} scan flip-flops are on no chain")

with open(arguments.out, "w") as handle:
    handle.write("chain\tscan_in\tscan_out\tlevel\tinstance\tposition\tinverted\n")
    for row in rows:
        handle.write("\t".join(str(field) for field in row) + "\n")
print(f"scan chains: {len(scan_in)} chains, {len(rows)} flip-flops in shift order to {arguments.out}")
