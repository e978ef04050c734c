import os
import re
import sys

import pya


def words(name):
    return os.environ[name].split()


def fail(message):
    print(f"picture: {message}")
    sys.exit(1)


view_kind = os.environ.get("PICTURE_VIEW", "layout")
if view_kind not in ("layout", "grid"):
    fail(f"unknown view {view_kind}")
grid = view_kind == "grid"

# class and size of every master
lefs = words("PICTURE_LEFS")
masters = {}
for path in lefs:
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*CLASS\s+([^;]*?)\s*;", body, re.M)
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        if size:
            outline = pya.DBox(0, 0, float(size.group(1)), float(size.group(2)))
            masters[name] = (kind.group(1) if kind else "", outline)

# The layout view reads the signal routing and the I/O pins, the grid view the special nets.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
for shape_kind in ("obstructions", "lef_pins", "labels", "lef_labels", "blockages",
                   "placement_blockages", "regions", "via_geometry", "fills"):
    setattr(lefdef, f"produce_{shape_kind}", False)
lefdef.produce_routing = not grid
lefdef.produce_pins = not grid
lefdef.produce_special_routing = grid
lefdef.produce_net_names = grid
lefdef.net_property_name = "net"
# instances whose names begin with PICTURE_MARK are drawn over the wires
mark = os.environ.get("PICTURE_MARK", "")
lefdef.instance_property_name = "instance"
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "DIEAREA"

layout = pya.Layout()
layout.read(os.environ["PICTURE_DEF"], options)
top = layout.top_cell()
die_layer = layout.find_layer(pya.LayerInfo("DIEAREA"))
if die_layer is None or top.shapes(die_layer).is_empty():
    fail("no die area")
die = top.dbbox_per_layer(die_layer)
print(f"picture: {top.name} read, die {die.width():.3f} x {die.height():.3f} um")

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
layers = {}


def shapes(name):
    if name not in layers:
        layers[name] = picture.layer(pya.LayerInfo(len(layers) + 1, 0, name))
    return canvas.shapes(layers[name])


font = pya.TextGenerator.default_generator()


def write(name, text, size, point, upright=False, centred=True):
    glyphs = font.text(text, picture.dbu, size / font.dheight())
    if upright:
        glyphs.transform(pya.Trans(pya.Trans.R90))
    box = glyphs.bbox()
    anchor = box.center() if centred else pya.Point(box.left, box.center().y)
    glyphs.move(pya.CplxTrans(picture.dbu).inverted() * point - anchor)
    shapes(name).insert(glyphs)


shapes("die").insert(die)

# instances by the class of their master
core = pya.DBox()
macro_count = 0
for instance in top.each_inst():
    if instance.cell.name not in masters:
        continue
    kind, outline = masters[instance.cell.name]
    box = instance.dcplx_trans * outline
    if kind.startswith("BLOCK"):
        shapes("macros").insert(box)
        if not grid:
            write("labels", instance.cell.name, 1.6, box.center(), box.height() > box.width())
        macro_count += 1
    elif kind.startswith("CORE"):
        core += box
        if not grid and kind not in ("CORE SPACER", "CORE WELLTAP"):
            shapes("cells").insert(box)
        if mark and str(instance.property("instance")).startswith(mark):
            shapes("marked").insert(box.enlarged(0.4, 0.4))
if macro_count == 0:
    fail("no macro found")
if mark and "marked" not in layers:
    fail(f"no instance named {mark}*")
print(f"picture: {macro_count} macros, core {core}")

# wires, in the grid view split by net
shown = ("M7", "M8", "M9") if grid else ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
for index in layout.layer_indexes():
    metal = layout.get_info(index).name.split(".")[0]
    if metal not in shown:
        continue
    if grid:
        for shape in top.shapes(index).each():
            shapes(f"{metal} {shape.property('net')}").insert(shape)
    else:
        shapes(metal).insert(top.shapes(index))

if grid:
    missing = [f"{metal} {net}" for metal in shown for net in ("VDD", "VSS") if f"{metal} {net}" not in layers]
    if missing:
        fail(f"no straps on {', '.join(missing)}")

    # The bump pads of the integration notes (Power): 16 um squares in rows 50 um apart, placed
    # from the core's lower-left corner, every pad that lies inside the core.
    pad_size = 16.0
    pad_pitch = 50.0
    first_pads = {"VDD": (14.83, 32.9), "VSS": (39.83, 32.9)}
    pad_count = 0
    for net, (x0, y0) in first_pads.items():
        for i in range(int(core.width() // pad_pitch) + 1):
            for j in range(int(core.height() // pad_pitch) + 1):
                centre = core.p1 + pya.DVector(x0 + i * pad_pitch, y0 + j * pad_pitch)
                pad = pya.DBox(centre.x - pad_size / 2, centre.y - pad_size / 2,
                               centre.x + pad_size / 2, centre.y + pad_size / 2)
                if core.contains(pad.p1) and core.contains(pad.p2):
                    shapes(f"pads {net}").insert(pad)
                    write(f"pad labels {net}", net, 4.0, centre)
                    pad_count += 1
    if pad_count == 0:
        fail("no bump pad inside the core")
    print(f"picture: {pad_count} bump pads")

# layers bottom first: name, fill, dither pattern, legend entry
if grid:
    styles = [
        ("M7 VDD", 0x7a3020, 0, "M7 VDD"), ("M7 VSS", 0x203e7a, 0, "M7 VSS"),
        ("M8 VDD", 0xa84430, 0, "M8 VDD"), ("M8 VSS", 0x3460a8, 0, "M8 VSS"),
        ("M9 VDD", 0xe0643c, 0, "M9 VDD"), ("M9 VSS", 0x4c88e0, 0, "M9 VSS"),
        ("macros", 0x202020, 2, None),
        ("pads VDD", 0x000000, 2, "VDD pad"), ("pads VSS", 0x000000, 2, "VSS pad"),
        ("pad labels VDD", 0xffc8a0, 0, None), ("pad labels VSS", 0xb0d4ff, 0, None),
    ]
else:
    styles = [
        ("cells", 0x8a94a4, 0, "cells"),
        ("M1", 0x5a5a6a, 0, "M1"), ("M2", 0x4e5a6c, 0, "M2"), ("M3", 0x4a6470, 0, "M3"),
        ("M4", 0x3f6f96, 0, "M4"), ("M5", 0x8fb33a, 0, "M5"), ("M6", 0xd9862a, 0, "M6"),
        ("M7", 0xff4848, 0, "M7"),
        ("macros", 0x202020, 2, None), ("labels", 0xffffff, 0, None),
        ("marked", 0x00ffff, 0, "spare cells"),
    ]
styles.append(("die", 0x808080, 1, None))
frames = {"macros": 0xffffff, "pads VDD": 0xffc8a0, "pads VSS": 0xb0d4ff}

# legend in a strip below the die, each entry in the colour of its layer
legend_height = 8.0
legend_x = die.left + 2.0
for name, fill, pattern, entry in styles:
    if entry and name in layers and not canvas.shapes(layers[name]).is_empty():
        write(name, entry, 3.0, pya.DPoint(legend_x, die.bottom - legend_height / 2), centred=False)
        legend_x += 2.4 * (len(entry) + 2)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
resolution = float(os.environ.get("PICTURE_RESOLUTION", "0.2"))
oversampling = 3
outline_width = max(1, round(0.4 / resolution * oversampling))
for name, fill, pattern, entry in styles:
    if name not in layers:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frames.get(name, fill)
    node.dither_pattern = pattern
    node.width = outline_width if name in frames else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Each colour channel keeps four bits. The oversampled wires give nearly every pixel a shade of
# its own, which doubles the size of the PNG without a visible difference.
area = pya.DBox(die.left, die.bottom - legend_height, die.right, die.top)
width = round(area.width() / resolution)
height = round(area.height() / resolution)
pixels = view.get_pixels_with_options(width, height, 1, oversampling, 0, area)
for y in range(height):
    for x in range(width):
        pixels.set_pixel(x, y, pixels.pixel(x, y) & 0xfff0f0f0)
pixels.write_png(os.environ["PICTURE_OUTPUT"])
print(f"picture: wrote {os.environ['PICTURE_OUTPUT']}, {width} x {height} pixels")
