#!/usr/bin/env python3
import sys

from netlist import read_netlists

netlist, module_name, out = sys.argv[1:4]
try:
    module = read_netlists([netlist])[module_name]
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL handoff wrapper: no module {module_name} in {netlist} ({error})")
    sys.exit(1)

# the wrapper's ports take the block's names and widths, so the block's views are timed at its own pins
lines = [f"module handoff_wrapper ({', '.join(module.ports)});"]
for port in module.ports:
    span = module.ranges.get(port)
    width = f" [{span[0]}:{span[1]}]" if span else ""
    lines.append(f"  {module.directions[port]}{width} {port};")
connections = ",\n    ".join(f".{port}({port})" for port in module.ports)
lines.append(f"  {module_name} u_block ({connections});")
lines.append("endmodule")
with open(out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"wrapper: {len(module.ports)} ports of {module_name}")
