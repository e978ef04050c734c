import os
import re
import sys

import numpy
import pya


def fail(message):
    print(f"congestion: {message}")
    sys.exit(1)


signal_layers = ("M2", "M3", "M4", "M5", "M6", "M7")
def_path = os.environ["CONGESTION_DEF"]
output = os.environ["CONGESTION_OUTPUT"]
lefs = os.environ["CONGESTION_LEFS"].split()
missing = [path for path in [def_path] + lefs if not os.path.isfile(path)]
if missing:
    fail(f"missing input {', '.join(missing)}")

# direction, pitch and width of each signal layer from the tech lef
tracks = {}
for path in lefs:
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.M | re.S):
        if name not in signal_layers or not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M).group(1)
        pitch = [float(value) for value in re.search(r"^\s*PITCH\s+([^;]*);", body, re.M).group(1).split()]
        width = float(re.search(r"^\s*WIDTH\s+(\S+)\s*;", body, re.M).group(1))
        # A pitch with two values gives x then y, and the tracks of a horizontal layer step in y.
        if len(pitch) == 2:
            pitch = pitch[1] if direction == "HORIZONTAL" else pitch[0]
        else:
            pitch = pitch[0]
        tracks[name] = (direction == "HORIZONTAL", pitch, width)
absent = [name for name in signal_layers if name not in tracks]
if absent:
    fail(f"no routing layer {', '.join(absent)} in {' '.join(lefs)}")

# rows, masters and pins from the def text, ahead of the nets
rows = []
masters = set()
pins = {}
with open(def_path) as deffile:
    section = None
    statement = ""
    for line in deffile:
        word = line.split(maxsplit=1)[0] if line.strip() else ""
        if word in ("NETS", "SPECIALNETS"):
            break
        if word == "ROW":
            fields = line.split()
            x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
            rows.append((x, y, x + count * step))
        elif word in ("COMPONENTS", "PINS"):
            section = word
        elif word == "END":
            section = None
        elif section == "COMPONENTS" and word == "-":
            masters.add(line.split()[2])
        elif section == "PINS":
            statement += line
            if line.rstrip().endswith(";"):
                found = re.search(r"-\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
                if found:
                    pins[found.group(1)] = (int(found.group(2)), int(found.group(3)))
                statement = ""
if not rows:
    fail("no rows in the def")

# every master in a lef, macros by their class
lef_masters = set()
block_masters = set()
for path in lefs:
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        lef_masters.add(name)
        if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
            block_masters.add(name)
unknown = sorted(masters - lef_masters)
if unknown:
    fail(f"no lef for {len(unknown)} masters of the def, such as {', '.join(unknown[:4])}")

# layout with signal wires, supply wires and macro obstructions on separate datatypes
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
for shape_kind in ("lef_pins", "pins", "labels", "lef_labels", "blockages", "placement_blockages",
                   "regions", "via_geometry", "fills"):
    setattr(lefdef, f"produce_{shape_kind}", False)
lefdef.produce_routing = True
lefdef.routing_datatype = 0
lefdef.produce_special_routing = True
lefdef.special_routing_suffix = ".SPNET"
lefdef.special_routing_datatype = 1
lefdef.produce_obstructions = True
lefdef.obstructions_suffix = ".OBS"
lefdef.obstructions_datatype = 2
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.instance_property_name = "name"
# Macros carry a FOREIGN reference to a GDS that is not read here, so their LEF geometry is
# taken instead. Without it they have neither outline nor obstructions.
lefdef.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
dbu = layout.dbu
layer_index = {layout.get_info(index).name: index for index in layout.layer_indexes()}

row_y = sorted({row[1] for row in rows})
row_height = min(upper - lower for lower, upper in zip(row_y, row_y[1:]))
core = pya.Box(min(row[0] for row in rows), row_y[0], max(row[2] for row in rows), row_y[-1] + row_height)
print(f"congestion: {top.name} read, core {core.width() * dbu:.3f} x {core.height() * dbu:.3f} um")

# macros and the retry buffer
macros = []
for instance in top.each_inst():
    if instance.cell.name in block_masters:
        macros.append((instance.property("name") or instance.cell.name, instance))
if not macros:
    fail("no macro found")

retry = {}
for name, instance in macros:
    found = re.match(r"u_retry\..*g_macro\[(\d+)\]", name)
    if found:
        retry[int(found.group(1))] = instance.bbox()
if not retry:
    fail("no retry macro (u_retry...g_macro[k]) found")

# signal wire segments in the preferred direction: track coordinate, start, end
segments = {}
wrong_way = {}
for name in signal_layers:
    horizontal = tracks[name][0]
    across, start, end = [], [], []
    wrong = 0
    if name in layer_index:
        for shape in top.shapes(layer_index[name]).each():
            if not shape.is_path():
                continue
            points = list(shape.path.each_point())
            for p, q in zip(points, points[1:]):
                if horizontal and p.y == q.y:
                    across.append(p.y)
                    start.append(min(p.x, q.x))
                    end.append(max(p.x, q.x))
                elif not horizontal and p.x == q.x:
                    across.append(p.x)
                    start.append(min(p.y, q.y))
                    end.append(max(p.y, q.y))
                else:
                    wrong += abs(p.x - q.x) + abs(p.y - q.y)
    segments[name] = tuple(numpy.array(values, dtype=numpy.int64) for values in (across, start, end))
    wrong_way[name] = wrong * dbu
total_length = sum(float((segment[2] - segment[1]).sum()) for segment in segments.values()) * dbu
if total_length == 0:
    fail(f"no routed signal wires on {'-'.join((signal_layers[0], signal_layers[-1]))} in {def_path}")
print(f"congestion: {total_length:.0f} um of signal wire")

# Supply wires and macro obstructions are widened by the layer's spacing across the tracks, so
# that a wire of minimum width blocks exactly one track.
blockages = {}
for name in signal_layers:
    horizontal, pitch, width = tracks[name]
    region = pya.Region()
    if f"{name}.SPNET" in layer_index:
        region.insert(top.shapes(layer_index[f"{name}.SPNET"]))
    if f"{name}.OBS" in layer_index:
        for _, instance in macros:
            obstruction = pya.Region(instance.cell.begin_shapes_rec(layer_index[f"{name}.OBS"]))
            region.insert(obstruction.transformed(instance.cplx_trans))
    half_space = round((pitch - width) / 2 / dbu)
    region = region.sized(0, half_space, 2) if horizontal else region.sized(half_space, 0, 2)
    region = region.merged().decompose_trapezoids_to_region()
    blockages[name] = [polygon.bbox() for polygon in region.each()]


class Grid:
    def __init__(self, box, tile):
        self.box = box
        self.columns = max(1, round(box.width() * dbu / tile))
        self.rows = max(1, round(box.height() * dbu / tile))
        self.x_edges = numpy.linspace(box.left, box.right, self.columns + 1)
        self.y_edges = numpy.linspace(box.bottom, box.top, self.rows + 1)
        self.area = numpy.outer(numpy.diff(self.y_edges), numpy.diff(self.x_edges))

    def spread(self, start, end, edges):
        first = numpy.clip(numpy.searchsorted(edges, start, side="right") - 1, 0, len(edges) - 2)
        last = numpy.clip(numpy.searchsorted(edges, end, side="left") - 1, 0, len(edges) - 2)
        counts = last - first + 1
        owner = numpy.repeat(numpy.arange(len(start)), counts)
        offset = numpy.arange(counts.sum()) - numpy.repeat(numpy.cumsum(counts) - counts, counts)
        index = first[owner] + offset
        overlap = numpy.minimum(end[owner], edges[index + 1]) - numpy.maximum(start[owner], edges[index])
        return owner, index, numpy.maximum(overlap, 0), counts

    def fill(self, name):
        horizontal, pitch, width = tracks[name]
        used = numpy.zeros((self.rows, self.columns))
        across, start, end = segments[name]
        if horizontal:
            inside = (across >= self.box.bottom) & (across < self.box.top) & (end > self.box.left) & (start < self.box.right)
            along_edges, across_edges = self.x_edges, self.y_edges
        else:
            inside = (across >= self.box.left) & (across < self.box.right) & (end > self.box.bottom) & (start < self.box.top)
            along_edges, across_edges = self.y_edges, self.x_edges
        across, start, end = across[inside], start[inside], end[inside]
        line = numpy.searchsorted(across_edges, across, side="right") - 1
        owner, index, length, _ = self.spread(start, end, along_edges)
        if horizontal:
            numpy.add.at(used, (line[owner], index), length)
        else:
            numpy.add.at(used, (index, line[owner]), length)

        blocked = numpy.zeros((self.rows, self.columns))
        boxes = [box & self.box for box in blockages[name] if box.overlaps(self.box)]
        if boxes:
            left, bottom, right, top = (numpy.array(values, dtype=float) for values in
                                        zip(*[(box.left, box.bottom, box.right, box.top) for box in boxes]))
            _, x_index, x_overlap, x_counts = self.spread(left, right, self.x_edges)
            _, y_index, y_overlap, y_counts = self.spread(bottom, top, self.y_edges)
            x_ends = numpy.cumsum(x_counts)
            y_ends = numpy.cumsum(y_counts)
            for xs, ys in zip(zip(x_ends - x_counts, x_ends), zip(y_ends - y_counts, y_ends)):
                xs, ys = slice(*xs), slice(*ys)
                blocked[numpy.ix_(y_index[ys], x_index[xs])] += numpy.outer(y_overlap[ys], x_overlap[xs])
        capacity = self.area / (pitch / dbu)
        blocked = numpy.minimum(blocked / (pitch / dbu), capacity)
        return (used + blocked) / capacity, blocked / capacity

    def fills(self):
        result = {name: self.fill(name) for name in signal_layers}
        result["worst"] = (numpy.max([result[name][0] for name in signal_layers], axis=0),
                           numpy.max([result[name][1] for name in signal_layers], axis=0))
        return result


limits = (0.8, 0.9)


def table(fills):
    lines = [f"{'layer':6} {'dir':>3} {'pitch':>6} {'blocked':>8} {'mean':>7} {'max':>7} "
             f"{'>80%':>5} {'>90%':>5} {'half blocked':>12}"]
    for name, (fill, blocked) in fills.items():
        direction = "" if name == "worst" else ("H" if tracks[name][0] else "V")
        pitch = "" if name == "worst" else f"{tracks[name][1]:.3f}"
        lines.append(f"{name:6} {direction:>3} {pitch:>6} {100 * blocked.mean():7.1f}% {100 * fill.mean():6.1f}% "
                     f"{100 * fill.max():6.1f}% {int((fill > limits[0]).sum()):5d} {int((fill > limits[1]).sum()):5d} "
                     f"{int((blocked > 0.5).sum()):12d}")
    return lines


def span(box):
    return f"x {box.left * dbu:.3f} to {box.right * dbu:.3f}, y {box.bottom * dbu:.3f} to {box.top * dbu:.3f} um"


tile = float(os.environ.get("CONGESTION_TILE", "5.4"))
core_grid = Grid(core, tile)
core_fills = core_grid.fills()
report = [f"congestion of {top.name} from {def_path}",
          f"core {span(core)}, {core_grid.columns} x {core_grid.rows} tiles of "
          f"{core.width() * dbu / core_grid.columns:.3f} x {core.height() * dbu / core_grid.rows:.3f} um",
          "",
          "Fill is the share of a tile's tracks that signal wires in the preferred direction, supply wires",
          "and macro obstructions take. Blocked is the share under supply wires and obstructions alone, and",
          "the last column counts the tiles where that share is over half.",
          "",
          "core"] + table(core_fills)
report.append("signal wire: " + ", ".join(
    f"{name} {float((segments[name][2] - segments[name][1]).sum()) * dbu:.0f} um" for name in signal_layers))
report.append("wrong-way signal wire, not counted: " +
              ", ".join(f"{name} {wrong_way[name]:.0f} um" for name in signal_layers))

# Regions. The lane band lies under the read-return pins, from the retry macros' top to the
# core's north edge, and its quarters are the lanes' places.
return_pins = [pins[name][0] for name in pins if re.fullmatch(r"rr_data\[\d+\]", name)]
if len(return_pins) < 4:
    fail("no rr_data pins to place the lane band by")
step = (max(return_pins) - min(return_pins)) / (len(return_pins) - 1)
band_left = round(min(return_pins) - step / 2)
band_right = round(max(return_pins) + step / 2)
retry_bottom = min(box.bottom for box in retry.values())
retry_top = max(box.top for box in retry.values())
regions = []
quarter = (band_right - band_left) / 4
for lane in range(4):
    regions.append((f"lane {lane}", pya.Box(round(band_left + lane * quarter), retry_top,
                                            round(band_left + (lane + 1) * quarter), core.top)))

# channels: the gaps on either side of each named retry macro, over the macro's height
for index in [int(value) for value in os.environ.get("CONGESTION_CHANNELS", "2 7").split()]:
    if index not in retry:
        fail(f"no retry macro g_macro[{index}]")
    box = retry[index]
    west = [(other.right, k) for k, other in retry.items() if other.right <= box.left]
    east = [(other.left, k) for k, other in retry.items() if other.left >= box.right]
    sides = 0
    if west and max(west)[0] < box.left:
        edge, neighbour = max(west)
        regions.append((f"R{neighbour}-R{index}", pya.Box(edge, box.bottom, box.left, box.top)))
        sides += 1
    if east and min(east)[0] > box.right:
        edge, neighbour = min(east)
        regions.append((f"R{index}-R{neighbour}", pya.Box(box.right, box.bottom, edge, box.top)))
        sides += 1
    if not sides:
        fail(f"retry macro g_macro[{index}] has no channel beside it")
regions.append(("ingress", pya.Box(band_left, core.bottom, band_right, retry_bottom)))
regions.append(("west", pya.Box(core.left, core.bottom, band_left, core.top)))

for name, box in regions:
    grid = Grid(box, tile)
    report += ["", f"{name}: {span(box)}, {grid.columns} x {grid.rows} tiles"] + table(grid.fills())

# hottest tiles where the wires, not the blockages, fill the tracks
hot = []
for name in signal_layers:
    fill, blocked = core_fills[name]
    for row, column in zip(*numpy.nonzero(blocked <= 0.5)):
        hot.append((fill[row, column], name, row, column))
hot.sort(reverse=True)
report += ["", "hottest tiles under half blocked"]
for fill, name, row, column in hot[:8]:
    x = (core_grid.x_edges[column] + core_grid.x_edges[column + 1]) / 2 * dbu
    y = (core_grid.y_edges[row] + core_grid.y_edges[row + 1]) / 2 * dbu
    report.append(f"  {name} at ({x:.1f}, {y:.1f}) um: {100 * fill:.1f}%")

report_path = os.environ.get("CONGESTION_REPORT")
if report_path:
    with open(report_path, "w") as report_file:
        report_file.write("\n".join(report) + "\n")
print("\n".join(report))

# heat maps: tiles by fill in tenths, macros and regions outlined
colours = [0x0b1f4b, 0x123a7a, 0x1b5e9e, 0x1f8a9a, 0x2fa56b, 0x8cbf3a, 0xd8c52a, 0xf09a22, 0xe5551e, 0xc21818]


def draw(fill, title, path):
    picture = pya.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell(top.name)
    layers = {}

    def shapes(name):
        if name not in layers:
            layers[name] = picture.layer(pya.LayerInfo(len(layers) + 1, 0, name))
        return canvas.shapes(layers[name])

    font = pya.TextGenerator.default_generator()

    def write(name, text, size, point, centred=True):
        glyphs = font.text(text, dbu, size / font.dheight())
        box = glyphs.bbox()
        anchor = box.center() if centred else pya.Point(box.left, box.center().y)
        glyphs.move(pya.CplxTrans(dbu).inverted() * point - anchor)
        shapes(name).insert(glyphs)

    for row in range(core_grid.rows):
        for column in range(core_grid.columns):
            level = min(9, int(fill[row, column] * 10))
            shapes(f"fill {level}").insert(pya.Box(round(core_grid.x_edges[column]), round(core_grid.y_edges[row]),
                                                   round(core_grid.x_edges[column + 1]), round(core_grid.y_edges[row + 1])))
    die = top.bbox()
    shapes("die").insert(die)
    for name, instance in macros:
        box = instance.bbox()
        shapes("macros").insert(box)
        found = re.match(r"u_retry\..*g_macro\[(\d+)\]", name)
        if found:
            write("labels", f"R{found.group(1)}", 2.4, box.to_dtype(dbu).center())
    for name, box in regions:
        shapes("regions").insert(box)
        if name.startswith("lane"):
            write("labels", name, 3.0, pya.DPoint(box.center().x * dbu, (box.top - 4000) * dbu))

    legend_height = 8.0
    legend_x = die.left * dbu + 2.0
    write("labels", title, 3.0, pya.DPoint(legend_x, die.bottom * dbu - legend_height / 2), centred=False)
    legend_x += 2.4 * (len(title) + 2)
    for level in range(10):
        middle = die.bottom * dbu - legend_height / 2
        shapes(f"fill {level}").insert(pya.DBox(legend_x, middle - 1.5, legend_x + 3.0, middle + 1.5).to_itype(dbu))
        write("labels", f"{10 * level}%", 3.0, pya.DPoint(legend_x + 4.0, middle), centred=False)
        legend_x += 14.0

    view = pya.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    styles = [(f"fill {level}", colours[level], 0) for level in range(10)]
    styles += [("die", 0x808080, 1), ("regions", 0xffffff, 1), ("macros", 0xffffff, 1), ("labels", 0xffffff, 0)]
    resolution = float(os.environ.get("CONGESTION_RESOLUTION", "0.25"))
    for name, colour, pattern in styles:
        if name not in layers:
            continue
        node = pya.LayerPropertiesNode()
        node.source = f"{picture.get_info(layers[name]).layer}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = 2 if name == "macros" else 1
        if name == "regions":
            node.line_style = 2
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    area = pya.DBox(die.left * dbu, die.bottom * dbu - legend_height, die.right * dbu, die.top * dbu)
    width = round(area.width() / resolution)
    height = round(area.height() / resolution)
    view.get_pixels_with_options(width, height, 1, 2, 0, area).write_png(path)
    print(f"congestion: wrote {path}, {width} x {height} pixels")


draw(core_fills["worst"][0], "worst of M2 to M7", output)
if os.environ.get("CONGESTION_LAYER_MAPS") == "1":
    stem, suffix = os.path.splitext(output)
    for name in signal_layers:
        draw(core_fills[name][0], name, f"{stem}_{name}{suffix}")
