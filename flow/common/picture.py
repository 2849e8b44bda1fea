"""Layout pictures for the documents, drawn from a DEF and its LEFs."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=480)
parser.add_argument("--routing", action="store_true")
parser.add_argument("--congestion", help="the global router's congestion report, drawn over the floorplan")
parser.add_argument("--clock-tree", help="the clock tree report's table of cells and registers, drawn over the layout")
parser.add_argument("--spares", action="store_true", help="the spare cells, drawn over the placed cells")
parser.add_argument("--eco", help="an ECO stage's report: its spares and rerouted nets, drawn over the cells")
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="the part drawn, in um")
args = parser.parse_args()

TEXT_COLOR = "#1a1a1a"


def color(value):
    return int(value.lstrip("#"), 16)


def read_masters():
    # Macro sizes and classes from the LEFs
    masters = {}
    for lef in args.lef:
        name = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_def():
    # Units, die and the components section of the DEF
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = db.Box(*(int(value) for value in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()))
    components = re.search(r"^COMPONENTS .*?^END COMPONENTS", text, re.S | re.M).group(0)
    return text, units, die, components


def floorplan():
    masters = read_masters()

    # Die, placed instances and hard placement blockages from the DEF
    text, units, die, components = read_def()
    placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components)
    blockages = re.search(r"^BLOCKAGES .*?^END BLOCKAGES", text, re.S | re.M)
    hard_blockages = re.findall(r"- PLACEMENT RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                                blockages.group(0) if blockages else "")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("floorplan")
    styles = {
        "core": ("#f4f4f4", "#f4f4f4"),
        "stdcell": ("#c4c4c4", "#c4c4c4"),
        "tile": ("#c9daf0", "#3c5f8f"),
        "imem": ("#f5cf94", "#9a6a1c"),
        "dmem": ("#cfe6b4", "#4f7a2a"),
        "stream": ("#ddcdef", "#6a4c93"),
        "notch": ("#f2d6d6", "#a05050"),
        "congestion": ("#e02020", "#e02020"),
        "die": ("#ffffff", "#404040"),
        "label": (TEXT_COLOR, TEXT_COLOR),
    }
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles)}

    def box_of(x, y, master, orient):
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))

    def corner(instance):
        return re.search(r"_(sw|se|nw|ne)\b", instance).group(1).upper()

    # Blocks by master and instance name, logic cells without fill, decap and antenna cells
    labels = []
    for instance, master, x, y, orient in placed:
        kind = masters.get(master, {}).get("class", "")
        box = box_of(x, y, master, orient)
        if master == "pec_tile":
            top.shapes(layers["tile"]).insert(box)
            labels.append((box, "tile " + corner(instance)))
        elif master.startswith("RM_IHPSG13_") and "/u_imem/" in instance:
            top.shapes(layers["imem"]).insert(box)
            labels.append((box, "imem " + corner(instance)))
        elif master.startswith("RM_IHPSG13_") and "/u_dmem/" in instance:
            top.shapes(layers["dmem"]).insert(box)
            labels.append((box, "dmem " + corner(instance)))
        elif master.startswith("RM_IHPSG13_"):
            top.shapes(layers["stream"]).insert(box)
            direction = "in" if "u_stream_in/" in instance else "out"
            labels.append((box, f"stream {direction} buffer"))
        elif kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE ANTENNACELL"):
            top.shapes(layers["stdcell"]).insert(box)

    # Die and notch
    top.shapes(layers["core"]).insert(die)
    top.shapes(layers["die"]).insert(die)
    for x0, y0, x1, y1 in hard_blockages:
        notch = db.Box(int(x0), int(y0), int(x1), int(y1))
        if notch.right == die.right and notch.top == die.top:
            top.shapes(layers["notch"]).insert(notch)
            labels.append((notch, "notch\ninter-cluster\nrouter"))

    # Gcells whose edges exceed the global router's adjusted capacity
    if args.congestion:
        for x0, y0, x1, y1 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                                         open(args.congestion).read()):
            top.shapes(layers["congestion"]).insert(db.Box(*(round(float(value) * units) for value in (x0, y0, x1, y1))))

    for box, label in labels:
        text = db.Text(label, db.Trans(box.center()))
        text.halign = db.Text.HAlignCenter
        text.valign = db.Text.VAlignCenter
        top.shapes(layers["label"]).insert(text)

    patterns = {"notch": 5, "die": 1}
    order = [(layers[kind], fill, frame, patterns.get(kind, 0)) for kind, (fill, frame) in styles.items()]
    return layout, order, die, 0


def draw_legend(layout, top, order, legend, die, pixel):
    """Swatches and titles in rows below the die, the text as polygons so that it survives subpixel drawing."""
    generator = db.TextGenerator.default_generator()
    height = 9 * pixel
    x = die.left
    y = die.bottom - 18 * pixel
    for title, fill in legend:
        glyphs = generator.text(title, layout.dbu, height * layout.dbu / generator.dheight(), False,
                                0.04 * height * layout.dbu)
        if x > die.left and x + round(1.4 * height) + glyphs.bbox().width() > die.right:
            x = die.left
            y -= round(1.6 * height)
        swatch = layout.layer(200 + len(order), 0)
        top.shapes(swatch).insert(db.Box(x, y, x + round(height), y + round(height)))
        order.append((swatch, fill, fill, 0))
        glyphs.move(x + round(1.4 * height) - glyphs.bbox().left, y - glyphs.bbox().bottom)
        text = layout.layer(200 + len(order), 0)
        top.shapes(text).insert(glyphs)
        order.append((text, TEXT_COLOR, TEXT_COLOR, 0))
        x = glyphs.bbox().right + round(1.8 * height)
    return y


def routing():
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.special_routing_suffix = ".SPECIAL"
    config.special_routing_datatype = 5
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_lef_pins = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_blockages = False
    config.produce_regions = False
    config.cell_outline_layer = "OUTLINE"
    config.pin_property_name = "pin"
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    die = top.bbox_per_layer(layout.find_layer("OUTLINE"))
    pixel = die.width() / args.width

    # Signal pins are far below a pixel, so they are drawn as marks two pixels wide
    supplies = set(re.findall(r"^ *- (\S+) \+ NET .*\+ USE (?:POWER|GROUND)", open(args.def_file).read(), re.M))
    marks = layout.layer(100, 0)
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                if shape.property("pin") not in supplies:
                    top.shapes(marks).insert(shape.bbox().enlarged(round(pixel)))

    styles = [
        ("Metal1", "#a8b0c0", "M1"),
        ("Metal2", "#4a78c2", "M2"),
        ("Metal3", "#3f9a4a", "M3"),
        ("Metal4", "#e6a23c", "M4"),
        ("Metal5", "#8e44ad", "M5"),
        ("TopMetal1", "#d62728", "TM1"),
        ("Metal4.SPECIAL", "#9c4a00", "M4 SUPPLY"),
        ("Metal5.SPECIAL", "#c0306a", "M5 SUPPLY"),
    ]
    order = [(layout.find_layer("OUTLINE"), "#fafafa", "#404040", 0)]
    legend = []
    for name, fill, title in styles:
        index = layout.find_layer(name)
        if index is not None and not top.bbox_per_layer(index).empty():
            order.append((index, fill, fill, 0))
            legend.append((title, fill))
    order.append((marks, "#101010", "#101010", 0))
    legend.append(("PINS", "#101010"))

    bottom = draw_legend(layout, top, order, legend, die, pixel)
    return layout, order, db.Box(die.left, bottom, die.right, die.top), 1


def canvas(name, units):
    """An empty picture: its layout and top cell, the drawing order, and a function that adds a layer to it."""
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell(name)
    order = []

    def layer(fill, frame=None, pattern=0):
        index = layout.layer(len(order) + 1, 0)
        order.append((index, fill, frame or fill, pattern))
        return index
    return layout, top, order, layer


def clock_tree():
    # Die and placed cells from the DEF, every cell faint
    masters = read_masters()
    text, units, die, components = read_def()

    layout, top, order, layer = canvas("clock_tree", units)
    pixel = die.width() / args.width

    outline = layer("#fafafa", "#404040")
    top.shapes(outline).insert(die)
    cells = layer("#ececec")
    for master, x, y in re.findall(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", components):
        if master in masters and not re.search(r"fill|decap|antenna|tap", master, re.I):
            width, height = masters[master]["size"]
            top.shapes(cells).insert(db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units)))

    # Tree from the report's table
    rows = [line.rstrip("\n").split("\t") for line in open(args.clock_tree)][1:]
    if not rows:
        raise SystemExit(f"{args.clock_tree}: no rows")
    place = {name: db.Point(round(float(x) * units), round(float(y) * units)) for _, _, name, x, y, _ in rows}
    depth = max(int(level) for kind, level, *_ in rows if kind == "cell")

    # Colours run from dark blue at the port's side to red at the leaves
    anchors = [(0x1f, 0x3a, 0x93), (0x1f, 0x9e, 0x89), (0x8f, 0xb8, 0x2e), (0xe8, 0xa0, 0x1c), (0xc8, 0x1e, 0x1e)]

    def shade(level):
        position = (level - 1) / max(1, depth - 1) * (len(anchors) - 1)
        index = min(int(position), len(anchors) - 2)
        share = position - index
        red, green, blue = (round(a + (b - a) * share) for a, b in zip(anchors[index], anchors[index + 1]))
        return f"#{red:02x}{green:02x}{blue:02x}"

    registers = layer("#c8c8c8")
    leaves = layer("#d8d8d8")
    wires = {level: layer(shade(level)) for level in range(1, depth + 1)}
    marks = {level: layer(shade(level)) for level in range(1, depth + 1)}
    port = layer("#101010")
    level_of = {name: int(level) for kind, level, name, *_ in rows if kind == "cell"}
    for kind, level, name, _, _, driver in rows:
        centre = place[name]
        if kind == "register":
            size = round(1.0 * pixel)
            top.shapes(registers).insert(db.Box(centre.x - size, centre.y - size, centre.x + size, centre.y + size))
            top.shapes(leaves).insert(db.Path([place[driver], centre], round(0.5 * pixel)))
        elif kind == "cell":
            size = round(1.6 * pixel)
            top.shapes(marks[int(level)]).insert(
                db.Box(centre.x - size, centre.y - size, centre.x + size, centre.y + size))
            if driver in level_of or driver in place:
                top.shapes(wires[int(level)]).insert(db.Path([place[driver], centre], round(1.0 * pixel)))
        elif kind == "port":
            size = round(4 * pixel)
            top.shapes(port).insert(db.Box(centre.x - size, centre.y - size, centre.x + size, centre.y + size))

    # The trunk is drawn last, over the many lines to the leaves
    order[:] = order[:4] + [entry for level in range(depth, 0, -1) for entry in order if entry[0] in
                            (wires[level], marks[level])] + [entry for entry in order if entry[0] == port]
    clock = next(name for kind, _, name, *_ in rows if kind == "port")
    legend = [(f"{clock} port", "#101010")] + [(f"level {level}", shade(level)) for level in range(1, depth + 1)] \
        + [("registers", "#c8c8c8")]
    bottom = draw_legend(layout, top, order, legend, die, pixel)
    return layout, order, db.Box(die.left, bottom, die.right, die.top), 1


def placed_boxes(components, masters, units):
    """Name, master and box of each placed cell but fill, decap, antenna and tap cells."""
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components):
        if master not in masters or re.search(r"fill|decap|antenna|tap", master, re.I):
            continue
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        yield name, master, db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))


def spares():
    # Die, notch, blocks and placed cells from the DEF, every cell faint
    masters = read_masters()
    text, units, die, components = read_def()

    layout, top, order, layer = canvas("spares", units)
    pixel = die.width() / args.width

    outline = layer("#fafafa", "#404040")
    top.shapes(outline).insert(die)
    blockages = re.search(r"^BLOCKAGES .*?^END BLOCKAGES", text, re.S | re.M)
    notch = layer("#f2d6d6", "#a05050", 5)
    for x0, y0, x1, y1 in re.findall(r"- PLACEMENT RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                                     blockages.group(0) if blockages else ""):
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if box.right == die.right and box.top == die.top:
            top.shapes(notch).insert(box)
    blocks = layer("#dde6f2", "#3c5f8f")
    cells = layer("#dcdcdc")
    kinds = {"gate": layer("#e07b00"), "flop": layer("#c81e1e"), "tie": layer("#1f5fbf")}
    count = 0
    for name, master, box in placed_boxes(components, masters, units):
        if not name.startswith("spare_g"):
            top.shapes(blocks if masters[master]["class"].startswith("BLOCK") else cells).insert(box)
            continue
        kind = "tie" if re.search(r"_tie(lo|hi)_", name) else ("flop" if "sdf" in master else "gate")
        size = round((3.0 if kind == "flop" else 2.0) * pixel)
        top.shapes(kinds[kind]).insert(db.Box(box.center().x - size, box.center().y - size,
                                              box.center().x + size, box.center().y + size))
        count += 1
    if not count:
        raise SystemExit(f"{args.def_file}: no spare cells")

    legend = [("spare gates", "#e07b00"), ("spare flip-flops", "#c81e1e"), ("tie cells", "#1f5fbf"),
              ("cells", "#dcdcdc"), ("blocks", "#dde6f2")]
    bottom = draw_legend(layout, top, order, legend, die, pixel)
    return layout, order, db.Box(die.left, bottom, die.right, die.top), 1


def routed_segments(text, nets):
    """Wire segments of the named nets in the DEF's NETS section, as (layer, points) in DEF units."""
    section = re.search(r"^NETS .*?^END NETS", text, re.S | re.M).group(0)
    segments = []
    for match in re.finditer(r"^ *- (\S+)(.*?);\s*$", section, re.S | re.M):
        if match.group(1).replace("\\", "") not in nets:
            continue
        for part in re.split(r"\+ ROUTED|\bNEW\b", match.group(2))[1:]:
            words = part.split()
            if not words:
                continue
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if len(points) > 1:
                segments.append((words[0], points))
    return segments


def eco():
    # Cells faint, the ECO's spares over them, the rest of the spares pale, and the rerouted nets' wires
    masters = read_masters()
    text, units, die, components = read_def()
    used = {line.split()[1] for line in open(args.eco) if line.startswith("spare ")}
    nets = {line.split()[1] for line in open(args.eco) if line.startswith("net ")}
    if not used or not nets:
        raise SystemExit(f"{args.eco}: no spares or nets")

    layout, top, order, layer = canvas("eco", units)
    window = db.Box(*(round(value * units) for value in args.window)) if args.window else die
    pixel = window.width() / args.width

    outline = layer("#fafafa", "#404040")
    top.shapes(outline).insert(window)
    cells = layer("#e4e4e4")
    free = layer("#9fc3e8")
    spare_gates = layer("#e07b00")
    spare_flops = layer("#c81e1e")
    wires = {name: layer(fill) for name, fill in (("Metal1", "#a8b0c0"), ("Metal2", "#4a78c2"),
                                                  ("Metal3", "#3f9a4a"), ("Metal4", "#8e44ad"),
                                                  ("Metal5", "#e6a23c"), ("TopMetal1", "#d62728"))}
    for name, master, box in placed_boxes(components, masters, units):
        if not box.overlaps(window):
            continue
        if name in used:
            size = round((4.0 if "sdf" in master else 3.0) * pixel)
            top.shapes(spare_flops if "sdf" in master else spare_gates).insert(
                db.Box(box.center().x - size, box.center().y - size, box.center().x + size, box.center().y + size))
        elif name.startswith("spare_g") and not re.search(r"_tie(lo|hi)_", name):
            top.shapes(free).insert(box.enlarged(round(pixel)))
        else:
            top.shapes(cells).insert(box)
    for name, points in routed_segments(text, nets):
        if name in wires:
            top.shapes(wires[name]).insert(db.Path([db.Point(x, y) for x, y in points], round(1.2 * pixel)))
    order[:] = order[:2] + order[6:] + order[2:6]

    legend = [("used spare flip-flop", "#c81e1e"), ("used spare gates", "#e07b00"), ("free spares", "#9fc3e8")] + \
        [(name, fill) for name, fill in (("M1", "#a8b0c0"), ("M2", "#4a78c2"), ("M3", "#3f9a4a"), ("M4", "#8e44ad"),
                                         ("M5", "#e6a23c"), ("TM1", "#d62728"))]
    bottom = draw_legend(layout, top, order, legend, window, pixel)
    return layout, order, db.Box(window.left, bottom, window.right, window.top), 1


if args.eco:
    layout, order, area, resolution = eco()
elif args.spares:
    layout, order, area, resolution = spares()
elif args.clock_tree:
    layout, order, area, resolution = clock_tree()
elif args.routing:
    layout, order, area, resolution = routing()
else:
    layout, order, area, resolution = floorplan()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-color", TEXT_COLOR)
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, fill, frame, pattern in order:
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = color(fill)
    properties.frame_color = color(frame)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

# Drawn three times oversampled. Lines of the routing get a third of a pixel, or the wires would
# cover the whole die, and each channel is rounded to a multiple of 16 to keep the PNG small.
margin = 2 * area.width() // args.width
box = area.enlarged(margin, margin).to_dtype(layout.dbu)
height = round(args.width * box.height() / box.width())
pixels = view.get_pixels_with_options(args.width, height, 0, 3, resolution, box)
for y in range(height):
    for x in range(args.width):
        value = pixels.pixel(x, y)
        channels = [min(255, ((value >> shift & 255) + 8) // 16 * 16) for shift in (16, 8, 0)]
        pixels.set_pixel(x, y, 0xff000000 | channels[0] << 16 | channels[1] << 8 | channels[2])
pixels.write_png(args.png)
