import os
import re
import sys

import pya

design = os.environ["DESIGN"]
def_file = os.environ["DEF"]
out_file = os.environ["GDS"]
picture = os.environ["PICTURE"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = os.environ["LEFS"].split()
streams = os.environ["STREAMS"].split()
# cells with no layout of their own, which stay empty in the stream
allow_empty = re.compile(os.environ["ALLOW_EMPTY"])

# the platform's layer map; LEF paths are made absolute, since the technology file's would count from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# via cells take the design's name, so that a block's vias and the top's never meet under one name
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{design}_{cell.name}"

# cells from the LEFs are emptied and marked as missing, so that the first stream to define each one fills it
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith(f"{design}_VIA_"):
        cell.clear()
        cell.ghost_cell = True

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for stream in streams:
    print(f"gds: merging {stream}")
    layout.read(stream, merge)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
result.write(out_file)
print(f"gds: {out_file} with {result.cells()} cells")

# picture of the layout with the platform's colours
view = pya.LayoutView()
view.load_layout(out_file)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
metals = {19, 20, 30, 40, 50, 60, 70, 80, 90}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = props.source_layer in metals and props.source_datatype == 0
    layer.next()
view.zoom_fit()
view.save_image(picture, 1200, 1200)
