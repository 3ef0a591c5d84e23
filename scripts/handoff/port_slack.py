#!/usr/bin/env python3
import argparse
import math
import sys

parser = argparse.ArgumentParser()
parser.add_argument("records", help="tab-separated records of scripts/handoff/port_slack.tcl")
parser.add_argument("--corner", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL handoff port slack: {message}")
    sys.exit(1)


def slack(text, allow_unchecked):
    if allow_unchecked and text == "-":
        return None
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(f"slack {text}")
    return value


try:
    with open(arguments.records) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    fail(f"cannot read {arguments.records} ({error})")

rows = []
for number, line in enumerate(lines, 1):
    fields = line.split("\t")
    try:
        if len(fields) != 11:
            raise ValueError(f"{len(fields)} fields, expected 11")
        corner, mode, group, direction, ports, setup, setup_port, setup_end, hold, hold_port, hold_end = fields
        if corner != arguments.corner:
            raise ValueError(f"corner {corner}")
        if mode not in ("func", "shift", "mbist") or direction not in ("in", "out") or not group:
            raise ValueError("unknown mode or direction")
        if int(ports) < 1:
            raise ValueError(f"{ports} ports")
        row = {
            "group": group, "direction": direction, "mode": mode, "ports": int(ports),
            "setup": slack(setup, False), "setup_path": (setup_port, setup_end),
            "hold": slack(hold, True), "hold_path": (hold_port, hold_end),
        }
        for value, (port, end) in ((row["setup"], row["setup_path"]), (row["hold"], row["hold_path"])):
            if (value is None) != (port == "-" or end == "-") or not port or not end:
                raise ValueError("path names do not match the slack")
    except ValueError as error:
        fail(f"{arguments.records} line {number} cannot be parsed ({error}): {line!r}")
    rows.append(row)
if not rows:
    fail(f"{arguments.records} holds no record")


def shown(value):
    return "-" if value is None else f"{value:.1f}"


def path(row, check):
    port, end = row[f"{check}_path"]
    return f"{port} to {end}" if row["direction"] == "in" else f"{end} to {port}"


header = ("group", "direction", "mode", "ports", "setup ps", "hold ps")
table = [header] + [
    (row["group"], row["direction"], row["mode"], str(row["ports"]), shown(row["setup"]), shown(row["hold"]))
    for row in rows
]
widths = [max(len(line[column]) for line in table) for column in range(len(header))]
print(f"Port slack of bsu at {arguments.corner}, worst path of each port group against its budget")
print()
for line in table:
    print("  ".join(text.ljust(width) if column < 3 else text.rjust(width)
                    for column, (text, width) in enumerate(zip(line, widths))))

print()
print("worst paths")
for row in rows:
    for check in ("setup", "hold"):
        if row[check] is not None:
            print(f"{row['group']} {row['direction']} {row['mode']} {check} {shown(row[check])}: {path(row, check)}")

setup = min(rows, key=lambda row: row["setup"])
summary = f"worst setup {shown(setup['setup'])} ps ({setup['group']} {setup['direction']})"
held = [row for row in rows if row["hold"] is not None]
if held:
    hold = min(held, key=lambda row: row["hold"])
    summary += f", worst hold {shown(hold['hold'])} ps ({hold['group']} {hold['direction']})"
print()
print(f"port slack at {arguments.corner}: {len(rows)} rows, {summary}")
