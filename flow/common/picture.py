# klayout -zz -r flow/common/picture.py -rd def=X.def -rd lefs="a.lef b.lef" -rd png=X.png
# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/common/picture.py -rd mode=units -rd def=X.def
#     [-rd part_def=P.def] [-rd lefs="a.lef b.lef"] [-rd title=T] [-rd work=DIR] -rd png=X.png
# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/common/picture.py -rd mode=map -rd map=X.json -rd png=X.png
#
# The units and map modes write text, which needs the GUI application of -z
# (under -zz the font lookup crashes), and so the offscreen platform.
import os
import re
import struct
import tempfile
import zlib

import numpy as np

UNITS = (
    ("u_ingress", "ingress", (31, 119, 180)),
    ("u_egress", "egress", (214, 39, 40)),
    ("u_xbar", "crossbar", (255, 127, 14)),
    ("u_sched", "scheduler", (44, 160, 44)),
    ("u_cnt", "counters", (140, 86, 75)),
    ("u_axil", "AXI4-Lite", (148, 103, 189)),
    ("u_clk_rst", "clock, reset", (227, 119, 194)),
    ("u_bist", "BIST control", (23, 190, 207)),
)
CLOCK_TREE = ("clock tree", (40, 40, 40))
NO_UNIT = ("repeaters, ports", (188, 189, 34))
CLOCK_PREFIXES = ("clkbuf", "clkload", "clk_trunk", "clk_top_column", "part_clk", "sram_clkbuf")
SKIPPED_PREFIXES = ("FILLER", "TAP", "PHY", "DECAP")

# scan and clock pins would join every unit into one
UNLINKED_PINS = {"CLK", "GCLK", "SI", "SE"}
LINK_FANOUT = 24

PARTITION_FILL = (236, 236, 236)
PARTITION_CELLS = (196, 196, 196)
PARTITION_MACRO = (170, 170, 170)


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", found.group(2))
            if size:
                sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, nets=False, special=()):
    """Components, and on request connectivity and special wiring, in microns."""
    design = {"components": [], "nets": {}, "special": {name: {"stripes": [], "vias": []} for name in special}}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    section = None
    units = 1000.0
    net = None
    collecting = False
    special_net = None
    pending = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("DESIGN "):
                    design["design"] = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = (values[0] / units, values[1] / units, values[2] / units, values[3] / units)
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS") and nets:
                    section = "nets"
                elif line.startswith("SPECIALNETS") and special:
                    section = "special"
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "components":
                if pending is not None:
                    line = pending + " " + line
                found = component.match(line)
                if found:
                    pending = None
                    design["components"].append((unescape(found.group(1)), found.group(2), found.group(3),
                                                 int(found.group(4)) / units, int(found.group(5)) / units,
                                                 found.group(6)))
                elif line.lstrip().startswith("-") and ";" not in line:
                    pending = line.rstrip()
                else:
                    pending = None

            elif section == "nets":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    net = unescape(stripped.split()[1])
                    design["nets"][net] = []
                    collecting = True
                if collecting:
                    head = line.split("+", 1)
                    design["nets"][net].extend((unescape(comp), pin) for comp, pin in connection.findall(head[0])
                                               if comp != "PIN")
                    if len(head) > 1 or ";" in line:
                        collecting = False

            elif section == "special":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    special_net = design["special"].get(name)
                    continue
                if special_net is None:
                    continue
                found = re.match(r"(?:\+\s+ROUTED|NEW)\s+(\S+)\s+(\d+)(.*)", stripped)
                if not found:
                    continue
                layer, width, rest = found.group(1), int(found.group(2)), found.group(3)
                points = point.findall(rest)
                shape = re.search(r"SHAPE\s+(\S+)", rest)
                kind = shape.group(1) if shape else ""
                if len(points) == 1:
                    via = rest.split(")")[-1].split()
                    if via:
                        special_net["vias"].append((layer, via[0], int(points[0][0]) / units,
                                                    int(points[0][1]) / units))
                elif len(points) >= 2:
                    x0, y0 = int(points[0][0]), int(points[0][1])
                    x1 = x0 if points[1][0] == "*" else int(points[1][0])
                    y1 = y0 if points[1][1] == "*" else int(points[1][1])
                    special_net["stripes"].append((layer, width / units, kind, x0 / units, y0 / units,
                                                   x1 / units, y1 / units))
    design["units"] = units
    return design


def footprint(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def to_parent(box, origin, size):
    """A box in a child's coordinates, placed at origin (x, y, orientation) in the parent."""
    ox, oy, orient = origin
    width, height = size
    x0, y0, x1, y1 = box
    if orient == "N":
        return ox + x0, oy + y0, ox + x1, oy + y1
    if orient == "FS":
        return ox + x0, oy + height - y1, ox + x1, oy + height - y0
    if orient == "FN":
        return ox + width - x1, oy + y0, ox + width - x0, oy + y1
    if orient == "S":
        return ox + width - x1, oy + height - y1, ox + width - x0, oy + height - y0
    raise ValueError(f"orientation {orient} is not handled")


def unit_by_name(name):
    for prefix, label, _ in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "/"):
            return label
    if name.startswith(CLOCK_PREFIXES):
        return CLOCK_TREE[0]
    return None


def assign_units(names, nets):
    """Unit of every cell: by name where the name carries it, else by the nearest named cells
    over signal nets, one net hop at a time, by majority."""
    known = set(names)
    label = {name: unit_by_name(name) for name in names}
    neighbours = {name: [] for name in names}
    for members in nets.values():
        cells = [comp for comp, pin in members if comp in known and pin not in UNLINKED_PINS]
        if 1 < len(cells) <= LINK_FANOUT:
            for cell in cells:
                neighbours[cell].append(cells)
    frontier = [name for name in names if label[name] not in (None, CLOCK_TREE[0])]
    while frontier:
        votes = {}
        for name in frontier:
            for cells in neighbours[name]:
                for cell in cells:
                    if label[cell] is None:
                        votes.setdefault(cell, {}).setdefault(label[name], 0)
                        votes[cell][label[name]] += 1
        for cell, counts in votes.items():
            label[cell] = max(counts.items(), key=lambda item: (item[1], item[0]))[0]
        frontier = list(votes)
    return {name: unit or NO_UNIT[0] for name, unit in label.items()}


def write_png(path, image):
    rows, columns, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(rows))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


class Canvas:
    """A white page with a layout area in microns, painted through Qt."""

    def __init__(self, width, height, extent, area):
        import pya
        self.pya = pya
        self.image = pya.QImage(width, height, pya.QImage.Format_RGB32)
        self.image.fill(pya.QColor(255, 255, 255))
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.x0, self.y0, self.x1, self.y1 = extent
        self.left, self.top, self.width, self.height = area
        self.scale = min(self.width / (self.x1 - self.x0), self.height / (self.y1 - self.y0))

    def point(self, x, y):
        return self.left + (x - self.x0) * self.scale, self.top + (self.y1 - y) * self.scale

    def rect(self, box):
        left, bottom = self.point(box[0], box[1])
        right, top = self.point(box[2], box[3])
        return self.pya.QRectF(left, top, right - left, bottom - top)

    def font(self, points, bold=False):
        font = self.pya.QFont("DejaVu Sans", points)
        font.setBold(bold)
        self.painter.setFont(font)

    def pen(self, colour, width=1.0):
        pen = self.pya.QPen(self.pya.QColor(*colour))
        pen.setWidthF(width)
        self.painter.setPen(pen)

    def outline(self, box, colour, width=1.0):
        self.pen(colour, width)
        self.painter.setBrush(self.pya.QBrush())
        self.painter.drawRect(self.rect(box))

    def fill(self, rect, colour):
        self.painter.fillRect(rect, self.pya.QColor(*colour))

    def text(self, x, y, words, colour=(0, 0, 0), centred=False):
        self.pen(colour)
        if centred:
            width = self.painter.fontMetrics().horizontalAdvance(words)
            x -= width / 2
        self.painter.drawText(self.pya.QPointF(x, y), words)

    def bitmap(self, path, box):
        picture = self.pya.QImage(path)
        self.painter.drawImage(self.rect(box), picture)

    def save(self, path, palette=False):
        self.painter.end()
        image = self.image
        if palette:
            # for pictures of few colours, which the palette keeps exactly, so that the file stays small
            image = image.convertToFormat(self.pya.QImage.Format_Indexed8, self.pya.Qt.AvoidDither)
        if not image.save(path, "PNG"):
            raise RuntimeError(f"cannot write {path}")


def density_picture(parameters):
    import pya
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = parameters["lefs"].split()
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (1/0)"

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(parameters["def"], options, True)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.add_missing_layers()

    # cell and macro outlines only, so that placement density shows
    shown = parameters["visible"].split() if "visible" in parameters else ["OUTLINE"]
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        node.visible = any(name in node.source or name in node.name for name in shown)
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(parameters["png"], int(parameters.get("width", 1200)), int(parameters.get("height", 600)))


def units_picture(parameters, work):
    if "lefs" in parameters:
        lefs = parameters["lefs"].split()
    else:
        folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".lef"))
    sizes = read_lef_sizes(lefs)
    inner = read_def(parameters["part_def"]) if "part_def" in parameters else None
    top = read_def(parameters["def"], nets=True)
    die = top["die"]
    if inner is not None:
        # the partition's own DEF gives its size where no LEF is given for it
        part_size = (inner["die"][2] - inner["die"][0], inner["die"][3] - inner["die"][1])
        sizes.setdefault(inner["design"], part_size)
    partitions = [(name, master, x, y, orient) for name, master, _, x, y, orient in top["components"]
                  if master not in sizes or sizes[master][0] > 20.0]
    cells = [(name, master, x, y, orient) for name, master, _, x, y, orient in top["components"]
             if master in sizes and sizes[master][0] <= 20.0 and not master.startswith(SKIPPED_PREFIXES)
             and not name.startswith(SKIPPED_PREFIXES)]
    units = assign_units([cell[0] for cell in cells], top["nets"])

    width, height = int(parameters.get("width", 1200)), int(parameters.get("height", 650))
    margin = 12
    legend = 46
    canvas = Canvas(width, height, die, (margin, margin, width - 2 * margin, height - 2 * margin - legend))
    columns = int(round((die[2] - die[0]) * canvas.scale))
    rows = int(round((die[3] - die[1]) * canvas.scale))
    image = np.full((rows, columns, 3), 255.0)

    def pixel(x, y):
        column = np.clip(((np.asarray(x) - die[0]) * canvas.scale).astype(int), 0, columns - 1)
        row = np.clip(((die[3] - np.asarray(y)) * canvas.scale).astype(int), 0, rows - 1)
        return row, column

    def smooth(cover):
        padded = np.pad(cover, [(0, 0)] * (cover.ndim - 2) + [(1, 1), (1, 1)], mode="edge")
        return sum(padded[..., 1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                   for dy in (-1, 0, 1) for dx in (-1, 0, 1)) / 9.0

    def blend(row, column, area, colour):
        cover = np.zeros((rows, columns))
        np.add.at(cover, (row, column), area)
        cover = np.round(4 * np.clip(1.2 * smooth(cover) * canvas.scale ** 2, 0.0, 1.0))[..., None] / 4
        return cover, np.asarray(colour, dtype=float)

    # partitions, with their own cells and memories in grey when the partition DEF is given
    part_boxes = []
    for name, master, x, y, orient in partitions:
        size = sizes.get(master)
        if size is None:
            raise SystemExit(f"no LEF size for {master}")
        box = footprint(x, y, orient, size)
        part_boxes.append((name, box))
        row0, column0 = pixel(box[0], box[3])
        row1, column1 = pixel(box[2], box[1])
        image[row0:row1, column0:column1] = PARTITION_FILL
    if inner is not None and partitions:
        part_size = sizes[partitions[0][1]]
        small_x, small_y, small_area, macros = [], [], [], []
        for name, master, _, x, y, orient in inner["components"]:
            if master not in sizes or master.startswith(SKIPPED_PREFIXES) or name.startswith(SKIPPED_PREFIXES):
                continue
            box = footprint(x, y, orient, sizes[master])
            area = (box[2] - box[0]) * (box[3] - box[1])
            if area > 50.0:
                macros.append(box)
            else:
                small_x.append((box[0] + box[2]) / 2)
                small_y.append((box[1] + box[3]) / 2)
                small_area.append(area)
        for name, master, x, y, orient in partitions:
            origin = (x, y, orient)
            placed = [to_parent((px, py, px, py), origin, part_size) for px, py in zip(small_x, small_y)]
            row, column = pixel([box[0] for box in placed], [box[1] for box in placed])
            cover, colour = blend(row, column, np.asarray(small_area), PARTITION_CELLS)
            image = image * (1 - cover) + colour * cover
            for macro in macros:
                box = to_parent(macro, origin, part_size)
                row0, column0 = pixel(box[0], box[3])
                row1, column1 = pixel(box[2], box[1])
                image[row0:row1, column0:column1] = PARTITION_MACRO

    # top cells, each pixel in the colour of the unit that covers most of it
    palette = [(label, colour) for _, label, colour in UNITS] + [CLOCK_TREE, NO_UNIT]
    index = {label: number for number, (label, _) in enumerate(palette)}
    boxes = np.array([footprint(x, y, orient, sizes[master]) for _, master, x, y, orient in cells])
    areas = (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])
    row, column = pixel((boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2)
    labels = np.array([index[units[cell[0]]] for cell in cells])
    cover = np.zeros((len(palette), rows, columns))
    np.add.at(cover, (labels, row, column), areas)
    cover = smooth(cover)
    strongest = cover.argmax(axis=0)
    total = np.round(4 * np.clip(2.5 * cover.sum(axis=0) * canvas.scale ** 2, 0.0, 1.0))[..., None] / 4
    colours = np.array([colour for _, colour in palette], dtype=float)[strongest]
    image = image * (1 - total) + colours * total
    os.makedirs(work, exist_ok=True)
    raster = os.path.join(work, "units_raster.png")
    write_png(raster, np.clip(image, 0, 255).astype(np.uint8))
    canvas.bitmap(raster, die)

    # outlines and names
    canvas.outline(die, (0, 0, 0), 1.2)
    canvas.font(10, bold=True)
    for name, box in part_boxes:
        canvas.outline(box, (90, 90, 90), 1.2)
        x, y = canvas.point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        canvas.text(x, y + 5, name, (60, 60, 60), centred=True)
    if "title" in parameters:
        canvas.font(9)
        canvas.text(margin + 4, margin + 14, parameters["title"], (0, 0, 0))

    # legend
    counts = {label: 0 for label, _ in palette}
    for cell in cells:
        counts[units[cell[0]]] += 1
    canvas.font(8)
    entries = palette + [("partition, SRAMs darker", PARTITION_CELLS)]
    slot = (width - 2 * margin) / 6
    base = height - margin - legend + 16
    for number, (label, colour) in enumerate(entries):
        x = margin + (number % 6) * slot
        y = base + (number // 6) * 16
        canvas.fill(canvas.pya.QRectF(x, y - 9, 10, 10), colour)
        words = label if label.startswith("partition") else f"{label} ({counts[label]:,} cells)"
        canvas.text(x + 14, y, words)
    canvas.save(parameters["png"], palette=True)
    print(f"cells drawn: {len(cells)}; " + ", ".join(f"{label} {counts[label]}" for label, _ in palette))


def wrap(words, font, width):
    import pya
    metrics = pya.QFontMetrics(font)
    lines = []
    for paragraph in words.split("\n"):
        line = ""
        for word in paragraph.split():
            trial = f"{line} {word}".strip()
            if line and metrics.horizontalAdvance(trial) > width:
                lines.append(line)
                line = word
            else:
                line = trial
        lines.append(line)
    return lines


def colour_map(level):
    # blue, cyan, green, yellow, red
    stops = np.array([[0, 40, 200], [0, 190, 230], [40, 200, 60], [250, 220, 0], [220, 20, 20]], dtype=float)
    position = np.clip(level, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return stops[low] * (1 - fraction) + stops[low + 1] * fraction


OVER_SCALE = (200, 0, 200)
NO_DATA = (110, 110, 110)


def map_picture(parameters, work):
    import json
    import pya
    spec = json.load(open(parameters["map"]))
    grid = np.load(spec["grid"])
    extent = spec["extent"]
    full_scale = spec["full_scale_mv"]

    level = np.nan_to_num(grid, nan=0.0) / full_scale
    image = colour_map(level)
    image[level > 1.0] = OVER_SCALE
    image[np.isnan(grid)] = NO_DATA
    image = image[::-1]
    os.makedirs(work, exist_ok=True)
    raster = os.path.join(work, os.path.basename(parameters["png"]) + ".raster.png")
    write_png(raster, image.astype(np.uint8))

    width = int(spec.get("width", 1200))
    bar = 110
    area_width = width - bar - 20
    subtitle = wrap(spec.get("subtitle", ""), pya.QFont("DejaVu Sans", 9), area_width + bar)
    header = 30 + 15 * len(subtitle)
    area_height = area_width * (extent[3] - extent[1]) / (extent[2] - extent[0])
    height = int(header + max(area_height, 470) + 12)
    canvas = Canvas(width, height, extent, (10, header, area_width, area_height))
    canvas.bitmap(raster, extent)
    canvas.outline(extent, (0, 0, 0), 1.0)
    for box in spec.get("markers", []):
        canvas.outline(box, (0, 0, 0), 1.2)
    canvas.font(8, bold=True)
    for x0, y0, x1, y1, words in spec.get("outlines", []):
        canvas.outline((x0, y0, x1, y1), (0, 0, 0), 1.0)
        if words:
            x, y = canvas.point((x0 + x1) / 2, (y0 + y1) / 2)
            for number, line in enumerate(words.split("\n")):
                canvas.text(x, y + 12 * number, line, (0, 0, 0), centred=True)

    canvas.font(11, bold=True)
    canvas.text(10, 18, spec["title"])
    canvas.font(9)
    for number, line in enumerate(subtitle):
        canvas.text(10, 36 + 15 * number, line)

    # colour scale in mV
    right, _ = canvas.point(extent[2], extent[1])
    left = right + 20
    top = header + 10
    span = min(canvas.height - 60, 360)
    steps = 120
    for step in range(steps):
        colour = colour_map(np.array(1.0 - step / steps))
        canvas.fill(canvas.pya.QRectF(left, top + span * step / steps, 18, span / steps + 1),
                    tuple(int(value) for value in colour))
    canvas.pen((0, 0, 0))
    canvas.painter.setBrush(canvas.pya.QBrush())
    canvas.painter.drawRect(canvas.pya.QRectF(left, top, 18, span))
    canvas.font(8)
    ticks = spec.get("ticks") or list(np.linspace(0.0, full_scale, 6))
    for tick in ticks:
        y = top + span * (1 - tick / full_scale)
        canvas.painter.drawLine(canvas.pya.QPointF(left + 18, y), canvas.pya.QPointF(left + 22, y))
        canvas.text(left + 25, y + 4, f"{tick:.3g}")
    canvas.text(left, top - 4, "mV")
    canvas.fill(canvas.pya.QRectF(left, top + span + 12, 18, 10), OVER_SCALE)
    canvas.text(left + 22, top + span + 21, f"> {full_scale:.3g}")
    canvas.fill(canvas.pya.QRectF(left, top + span + 28, 18, 10), NO_DATA)
    canvas.text(left + 22, top + span + 37, "no cell")
    canvas.save(parameters["png"])


if __name__ == "__main__":
    parameters = {name: value for name, value in globals().items()
                  if name in ("def", "lefs", "png", "visible", "width", "height", "part_def", "title", "map", "mode")}
    mode = parameters.get("mode", "density")
    work = globals().get("work") or tempfile.mkdtemp(prefix="picture")
    if mode == "density":
        density_picture(parameters)
    elif mode == "units":
        units_picture(parameters, work)
    elif mode == "map":
        map_picture(parameters, work)
    else:
        raise SystemExit(f"unknown mode {mode}")
