import os
import re
import sys

import pya


def words(name):
    return os.environ[name].split()


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# DEF with every LEF, layers as the platform's technology maps them
technology = pya.Technology()
technology.load(os.environ["GDS_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = words("GDS_LEFS")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell()
print(f"gds: {top.name} read, {layout.cells()} cells")

# The cells come from the kit's layouts. What the LEF drew of them goes, and the vias of the
# routing stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in words("GDS_CELLS"):
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

# The memories have no layout in the kit and stay as empty cells. Any other empty cell is an error.
black_boxes = set(words("GDS_BLACK_BOXES"))
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != top.name]
missing = [name for name in empty if name not in black_boxes and not re.match(r"VIA_", name)]
if missing:
    fail(f"no layout for {', '.join(sorted(missing))}")
for name in sorted(set(empty) & black_boxes):
    print(f"gds: {name} left empty")

merged.write(os.environ["GDS_OUTPUT"])
print(f"gds: wrote {os.environ['GDS_OUTPUT']}")
