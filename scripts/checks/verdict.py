#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("check", choices=["timing", "skew", "macro"])
parser.add_argument("--dir", required=True, help="folder of the figure files, DESIGN/MODE_CORNER.txt")
parser.add_argument("--designs", default="bsu_slice bsu", help="levels whose macro paths are judged")
parser.add_argument("--modes", default="func shift mbist")
parser.add_argument("--corners", default="slow fast")
parser.add_argument("--limit-ps", type=float, default=0.0)
arguments = parser.parse_args()
names = {"timing": "flat timing", "skew": "core_clk skew", "macro": "macro slack"}


def fail(message):
    print(f"FAIL {names[arguments.check]}: {message}")
    sys.exit(1)


def figures(design, mode, corner):
    path = f"{arguments.dir}/{design}/{mode}_{corner}.txt"
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        fail(f"no report {path}")
    found = {}
    for line in lines:
        key, colon, value = line.partition(": ")
        if not colon:
            fail(f"unread line in {path}: {line!r}")
        found[key] = value
    return found


def listed(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def number(found, key, where):
    try:
        return float(found[key])
    except (KeyError, ValueError):
        fail(f"no figure {key} for {where}")


modes = arguments.modes.split()
corners = arguments.corners.split()
notes = set()

if arguments.check == "timing":
    misses = []
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'worst hold':>10} {'hold TNS':>9} {'untimed':>9}")
    for mode in modes:
        for corner in corners:
            where = f"{mode} {corner}"
            found = figures("bsu", mode, corner)
            setup = number(found, "setup_worst_ps", where)
            hold = number(found, "hold_worst_ps", where)
            unclocked = number(found, "unclocked_registers", where) + number(found, "unconstrained_endpoints", where)
            print(f"{mode:6} {corner:6} {min(setup, 0.0):10.1f} {number(found, 'setup_tns_ps', where):11.1f} "
                  f"{hold:10.1f} {number(found, 'hold_tns_ps', where):9.1f} {unclocked:9.0f}")
            notes.add(f"parasitics {found.get('parasitics', '?')}, clocks {found.get('clocks', '?')}")
            if setup < arguments.limit_ps:
                misses.append(f"setup {setup:.1f} ps in {where}")
            if hold < arguments.limit_ps:
                misses.append(f"hold {hold:.1f} ps in {where}")
            if unclocked:
                misses.append(f"{unclocked:.0f} unclocked registers or unconstrained endpoints in {where}")
    for note in sorted(notes):
        print(f"note: {note}")
    worst = ", ".join(misses[:6]) if misses else "no negative slack"
    print(f"{'FAIL' if misses else 'PASS'} flat timing: {worst}, in {listed(modes)} at {listed(corners)}")
    sys.exit(1 if misses else 0)

if arguments.check == "skew":
    worst = None
    for corner in corners:
        where = f"func {corner}"
        found = figures("bsu", "func", corner)
        if found.get("clocks") != "propagated":
            fail(f"clocks are {found.get('clocks', 'not reported')} in {where}, so there is no tree to measure")
        skew = number(found, "interface_skew_ps", where)
        spread = number(found, "mean_spread_ps", where)
        print(f"{corner}: {found['interface_registers']} registers at the slice pins, arrival {skew:.1f} ps apart "
              f"(earliest {found.get('interface_earliest')}, latest {found.get('interface_latest')}); "
              f"level means {spread:.1f} ps apart")
        if worst is None or skew > worst[0]:
            worst = (skew, corner)
    verdict = "PASS" if worst[0] <= arguments.limit_ps else "FAIL"
    print(f"{verdict} core_clk skew: {worst[0]:.1f} ps between registers that talk across the slice pins, "
          f"at the {worst[1]} corner (limit {arguments.limit_ps:g} ps)")
    sys.exit(0 if verdict == "PASS" else 1)

buses = {"raddr_in": "read address", "waddr_in": "write address", "wdata_in": "write data", "wmask_in": "write mask",
         "ren_in": "read enable", "wen_in": "write enable", "rdata_out": "read data"}
directions = {"in": "into", "out": "out of"}
worst = {}
problems = []
for design in arguments.designs.split():
    label = {"bsu_slice": "slice alone", "bsu": "flat"}[design]
    for corner in corners:
        where = f"{label} at {({'slow': 'SS', 'fast': 'FF'}).get(corner, corner)}"
        found = figures(design, "func", corner)
        expected = 3 if design == "bsu_slice" else 24
        if number(found, "macros", where) != expected:
            fail(f"{found['macros']} macros in the {label} timing, expected {expected}")

        # every input that is not held constant in this mode must be timed and behind a test multiplexer
        pins, constant, timed, bist = (number(found, f"macro_in_{count}", where)
                                       for count in ("pins", "constant", "timed", "bist"))
        print(f"{where}: {timed:.0f} of {pins:.0f} macro inputs timed, {constant:.0f} held constant, "
              f"{bist:.0f} behind the BIST multiplexers")
        if timed < pins - constant:
            problems.append(f"{pins - constant - timed:.0f} macro inputs untimed ({where})")
        if bist < pins - constant:
            problems.append(f"{pins - constant - bist:.0f} macro inputs without a BIST multiplexer ({where})")
        by_bus = [f"{name} {found[f'macro_bus_{bus}_ps']}" for bus, name in buses.items() if f"macro_bus_{bus}_ps" in found]
        print(f"{where}: worst slack in ps by pin, {', '.join(by_bus)}")

        for direction, words in directions.items():
            slack = number(found, f"macro_{direction}_slack_ps", where)
            print(f"{where}: worst path {words} a macro {slack:.1f} ps, {found.get(f'macro_{direction}_path', '?')}")
            if direction not in worst or slack < worst[direction][0]:
                worst[direction] = (slack, where)
        notes.add(f"parasitics {found.get('parasitics', '?')}, clocks {found.get('clocks', '?')}")
notes.add("fakeregfile_128x64 has a typical timing view only, which every corner takes with a 10% derate, "
          "so figures on its pins are estimates")
for note in sorted(notes):
    print(f"note: {note}")

results = []
missed = False
for direction, words in directions.items():
    slack, where = worst[direction]
    met = slack >= arguments.limit_ps
    missed = missed or not met
    results.append(f"{words} a macro {slack:.1f} ps ({where}, {'met' if met else 'missed'})")
verdict = "FAIL" if missed or problems else "PASS"
print(f"{verdict} macro slack: {'; '.join(results + problems)}; func mode, limit {arguments.limit_ps:g} ps")
sys.exit(0 if verdict == "PASS" else 1)
