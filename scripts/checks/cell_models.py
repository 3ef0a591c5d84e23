#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--corner", default="TT")
parser.add_argument("output")
arguments = parser.parse_args()

library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
files = []
for flavour in ("LVT", "RVT", "SLVT"):
    for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        found = sorted(glob.glob(f"{library}/asap7sc7p5t_{family}_{flavour}_{arguments.corner}_nldm_[0-9]*.lib*"))
        if len(found) != 1:
            sys.exit(f"cell_models: expected one Liberty file for {family} {flavour}, found {len(found)}")
        files.extend(found)

# functions of every cell from Liberty; the clock gates have none there and are written below
script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in files)
raw = arguments.output + ".raw"
subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {raw}"], check=True)
with open(raw) as handle:
    text = handle.read()
os.remove(raw)

# internal wires of a model stay out of traces, which then hold the cells' pins alone; tracing is
# turned on again at the end, since the setting runs on into the next module
modules = []
for header, ports, body in re.findall(r"^(module \S+\((.*?)\);\n)(.*?^endmodule\n)", text, re.S | re.M):
    names = {port.strip() for port in ports.split(",")}
    lines = body.splitlines(keepends=True)
    for index, line in enumerate(lines):
        declared = re.match(r"\s*(?:wire|reg)\s+(\S+);", line)
        if declared and declared.group(1) not in names:
            lines.insert(index, "  /*verilator tracing_off*/\n")
            lines.insert(-1, "  /*verilator tracing_on*/\n")
            break
    modules.append(header + "".join(lines))

gates = set()
for path in files:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        gates.update(re.findall(r"^\s*cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", handle.read(), re.M))
if not gates:
    sys.exit("cell_models: no clock gate in the Liberty files")

# the latch is open while CLK is low, so the enable seen at a rising edge is the one before it
for name in sorted(gates):
    modules.append(f"""module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  /*verilator tracing_off*/
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
  /*verilator tracing_on*/
endmodule
""")

with open(arguments.output, "w") as handle:
    handle.write("".join(modules))
print(f"cell_models: {len(modules)} cells, {len(gates)} of them clock gates, in {arguments.output}")
