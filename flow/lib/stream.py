import os
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = os.environ["DESIGN"]
out_dir = os.environ["OUT_DIR"]
lefs = os.environ["LEF_FILES"].split()
cell_gds = os.environ["GDS_FILES"].split()

# READ THE ROUTED DEF
# The platform's technology gives the layer map. The LEFs are named by absolute path, since the DEF reader would
# otherwise look for them beside the DEF and drop the vias with no more than a warning.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs

layout = pya.Layout()
layout.read(os.path.join(out_dir, "final.def"), options)
top_index = layout.cell(design).cell_index()

# CELL LAYOUTS
# The cells that the DEF reader drew from their LEF are emptied and filled again from the GDS of the platform and of
# each hardened block.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# OUTPUT
output = pya.Layout()
output.dbu = layout.dbu
top = output.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1

output.write(os.path.join(out_dir, "final.gds"))
print(f"stream: {design} written with {output.cells()} cells")
sys.exit(1 if errors else 0)
