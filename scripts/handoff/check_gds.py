import os
import re
import sys

import pya

gds = os.environ["GDS"]
design = os.environ["DESIGN"]
block = os.environ.get("BLOCK", "")
block_gds = os.environ.get("BLOCK_GDS", "")
allow_empty = re.compile(os.environ["ALLOW_EMPTY"])


def fail(message):
    print(f"FAIL handoff gds: {message}")
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path} ({str(error).splitlines()[0]})")
    return layout


def is_via(name):
    return re.match(r"(\w+_)?VIA", name) is not None


masters = set()
for path in os.environ["MASTERS"].split():
    with open(path) as handle:
        masters.update(line.strip() for line in handle if line.strip())

layout = read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"{gds} has top cells {tops}, expected {design}")
top = layout.cell(design)

# every cell is the top, a master placed in the databases or a via
names = {cell.name for cell in layout.each_cell()}
cells = names - {design}
unknown = sorted(name for name in cells - masters if not is_via(name))
missing = sorted(masters - cells)
if unknown or missing:
    fail(f"{gds} has cells that no database places ({' '.join(unknown[:5]) or 'none'}) "
         f"and lacks placed masters ({' '.join(missing[:5]) or 'none'})")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not allow_empty.match(cell.name))
if empty:
    fail(f"{gds} has cells without layout: {' '.join(empty[:5])}")
vias = sum(is_via(name) for name in cells)
print(f"gds: {gds} top cell {design}, {len(names)} cells: {len(cells & masters)} masters, {vias} vias and the top")

# the slices are merged in, each copy the block's own layout
if block:
    if block not in names:
        fail(f"{gds} has no cell {block}")
    copies = sum(1 for instance in top.each_inst() if instance.cell.name == block)
    expected = int(os.environ["BLOCK_COUNT"])
    if copies != expected:
        fail(f"{design} places {copies} copies of {block}, expected {expected}")
    block_layout = read(block_gds)
    below = {layout.cell(index).name for index in layout.cell(block).called_cells()}
    own = {layout_cell.name for layout_cell in block_layout.each_cell()} - {block}
    if below != own:
        fail(f"{block} in {gds} holds {len(below)} cells, and {block_gds} {len(own)}")
    box = layout.cell(block).dbbox()
    print(f"gds: {copies} copies of {block}, {box.width():.3f} by {box.height():.3f} um, with {len(below)} cells below each")

print(f"PASS handoff gds: {gds}")
