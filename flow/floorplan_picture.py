import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay
from openroad import Design, Tech

# READ THE LAYOUT
tech = Tech()
for lef in os.environ["LAYOUT_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["LAYOUT_DEF"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return kdb.DBox(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


# The notch takes the top right 40% of the width and 50% of the height, as
# the floorplan cuts it.
die = microns(block.getDieArea())
notch = kdb.DBox(die.left + 0.6 * die.width(), die.bottom + 0.5 * die.height(), die.right, die.top)
outline = (kdb.Region(die.to_itype(0.001)) - kdb.Region(notch.to_itype(0.001))).merged()
outline_polygon = outline[0].to_dtype(0.001)


def def_header(path):
    header = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                break
            words = line.split()
            if words and words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                header[words[0]] = words
    return header


# Records of one DEF section, each joined into one line
def def_records(path, section):
    with open(path) as lines:
        for line in lines:
            if line.startswith(section + " "):
                break
        else:
            sys.exit(f"floorplan picture: {path} has no {section} section")
        record = []
        for line in lines:
            if line.startswith("END " + section):
                return
            record.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(record)
                record = []
    sys.exit(f"floorplan picture: {path} ends inside its {section} section")


def routes(record):
    parts = re.split(r"\+ (?:ROUTED|FIXED|COVER) ", record.rstrip(" ;"), maxsplit=1)
    return parts[1].split(" NEW ") if len(parts) == 2 else []


# ECO START
# With LAYOUT_START_DEF, the cells that the drawn layout adds to that start
# are marked, and the nets whose routes differ from the start's. Both DEFs
# are read as text, so that the routes of a net compare segment by segment
# as the same writer put them down. Fill and decap cells are placed anew by
# the final fill step and are left out.
start_def = os.environ.get("LAYOUT_START_DEF", "")
if start_def:
    if not os.path.isfile(start_def):
        sys.exit(f"floorplan picture: start layout {start_def} (LAYOUT_START_DEF) does not exist")
    start_header = def_header(start_def)
    if "UNITS" not in start_header or "DIEAREA" not in start_header:
        sys.exit(f"floorplan picture: start layout {start_def} has no UNITS or DIEAREA")
    start_units = int(start_header["UNITS"][3])
    start_die = [int(word) / start_units for word in start_header["DIEAREA"] if re.fullmatch(r"-?\d+", word)]
    drawn_die = [die.left, die.bottom, die.right, die.top]
    if start_die != drawn_die:
        sys.exit(f"floorplan picture: start layout {start_def} has die {start_die} um, "
                 f"not the drawn layout's {drawn_die} um")
    start_name = os.environ.get("LAYOUT_START_NAME") or start_header.get("DESIGN", ["", "start"])[1]

    start_cells = {record.split()[1] for record in def_records(start_def, "COMPONENTS")}
    added = [inst for inst in block.getInsts()
             if inst.getName() not in start_cells and inst.getMaster().getType() != "CORE_SPACER"]

    # A net counts as routed anew when it is new or its set of segments
    # differs. The start's routes are kept as hashes to hold memory down.
    start_routes = {}
    for record in def_records(start_def, "NETS"):
        start_routes[record.split()[1]] = hash(" NEW ".join(sorted(routes(record))))
    rerouted = {}
    new_nets = 0
    for record in def_records(os.environ["LAYOUT_DEF"], "NETS"):
        name = record.split()[1]
        segments = routes(record)
        if name not in start_routes:
            new_nets += 1
        elif start_routes[name] == hash(" NEW ".join(sorted(segments))):
            continue
        rerouted[name] = segments
    if not added and not rerouted:
        sys.exit(f"floorplan picture: the drawn layout adds no cell and routes no net anew over {start_def}")

# STYLES
# Layers are drawn in this order, each later one over the ones before.
# Entries: fill, frame, dither pattern (0 solid, 1 hollow, 5 hatched) and
# frame width. Text layers have no frame, since a frame adds a dot at the
# text origin.
macro_colors = {
    "lane": (0x9ec5e8, 0x2f5f8f),
    "window": (0xf5c27a, 0xa0661a),
    "context": (0xa8d8a0, 0x3d7a35),
    "shadow": (0xc9b3e0, 0x5e3f85),
    "commit": (0xf0a0a0, 0x973232),
    "avail": (0x8fd6cf, 0x2a7a72),
    "dirty": (0xe6d88a, 0x857a25),
}
pin_colors = {
    "AXI read": 0x1f4fb4,
    "AXI write": 0xc0282d,
    "stream": 0x208a3c,
    "south strip": 0xa0279c,
    "other pins": 0x707070,
}
styles = {
    "rows": (0xf0f0f0, 0xf0f0f0, 0, 1),
    "M6": (0xf4d0ca, 0xf4d0ca, 0, 1),
    "M7": (0xc8dcf2, 0xc8dcf2, 0, 1),
    "notch": (0xb8b8b8, 0x808080, 5, 1),
    "outline": (0x202020, 0x202020, 1, 2),
    "scale": (0x202020, 0x202020, 0, 1),
}
if start_def:
    styles["rerouted"] = (0xf5a340, 0xf5a340, 0, 1)
for group, (fill, frame) in macro_colors.items():
    tint = sum(((((fill >> shift) & 0xff) + 0xff) // 2) << shift for shift in (0, 8, 16))
    styles[group + " pair"] = (tint, tint, 0, 1)
for group, (fill, frame) in macro_colors.items():
    styles[group] = (fill, frame, 0, 1)
for interface, color in pin_colors.items():
    styles[interface] = (color, color, 0, 1)
for interface, color in pin_colors.items():
    styles[interface + " label"] = (color, color, 0, 0)
styles["labels"] = (0x000000, 0x000000, 0, 0)
styles["notch label"] = (0x606060, 0x606060, 0, 0)
if start_def:
    styles["register cells"] = (0x505050, 0x505050, 0, 1)
    styles["register block"] = (0x202020, 0x202020, 1, 2)
    styles["stream band"] = (0x208a3c, 0x208a3c, 0, 1)
    styles["added"] = (0xd7191c, 0x5a0000, 0, 1)
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell(block.getName())
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(styles)}


def add_text(style, string, x, y, halign=kdb.HAlign.HAlignCenter, valign=kdb.VAlign.VAlignCenter):
    text = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)))
    text.halign = halign
    text.valign = valign
    top.shapes(layers[style]).insert(text)


# STANDARD-CELL ROWS
rows = kdb.Region()
for row in block.getRows():
    rows.insert(microns(row.getBBox()).to_itype(0.001))
top.shapes(layers["rows"]).insert(rows.merged())

# M6 AND M7 STRAPS
straps = {"M6": 0, "M7": 0}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            if layer in straps and shape.getWireShapeType() == "STRIPE":
                top.shapes(layers[layer]).insert(microns(shape))
                straps[layer] += 1

# NOTCH AND OUTLINE
top.shapes(layers["notch"]).insert(notch)
add_text("notch label", "host-DMA block\n(notch)", notch.center().x, notch.center().y)
top.shapes(layers["outline"]).insert(outline_polygon)

# MACROS
# Instance paths are matched whatever separator the netlist uses, and every
# macro must fall in a group. A label stands on each unit: a bank pair of a
# lane or the window, or a single memory. A pair is tinted across its pin
# channel, so that it reads as one unit.
groups = [
    ("lane", r"g_lane\W*(\d+)\W*u_lane\W*g_bank\W*(\d+)\W*u_(?:low|high)\W", "lane {0}\nbank {1}"),
    ("commit", r"u_commit\W*u_staging_(?:low|high)\W", "commit"),
    ("window", r"u_walk\W*u_window_b(\d)_(?:low|high)\W", "window\nbank {0}"),
    ("context", r"u_qctx\W*u_word(\d)\W", "context\nword {0}"),
    ("shadow", r"u_commit\W*u_shadow_(base|state)\W", "shadow\n{0}"),
    ("avail", r"u_avail\W*u_prefetch\W", "avail"),
    ("dirty", r"u_dirty\W*u_table\W", "dirty"),
]
units = {}
counts = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    name = inst.getName()
    for group, pattern, label in groups:
        match = re.search(pattern, name)
        if match:
            break
    else:
        sys.exit(f"floorplan picture: macro {name} ({inst.getMaster().getName()}) belongs to no group")
    box = microns(inst.getBBox())
    top.shapes(layers[group]).insert(box)
    unit = units.setdefault(label.format(*match.groups()), [group, kdb.DBox(), 0])
    unit[1] += box
    unit[2] += 1
    counts[group] = counts.get(group, 0) + 1
for label, (group, box, count) in units.items():
    if count > 1:
        top.shapes(layers[group + " pair"]).insert(box)
    add_text("labels", label, box.center().x, box.center().y)

# PINS
# Each pin is marked outside the outline edge nearest to it, so that the
# marks of a bus merge into a strip along that edge.
interfaces = [
    ("AXI read", r"m_axi_(ar|r)", "AXI read"),
    ("AXI write", r"m_axi_(aw|w|b)", "AXI write"),
    ("stream", r"tx_axis_", "stream"),
    ("south strip", r"(clk_|rst_|db_|reg_|scan_)", "doorbell, register, scan, clocks"),
]
names = {style: label for style, pattern, label in interfaces}
names["other pins"] = "other pins"


def distance(edge, point):
    along = max(0.0, min(1.0, (point - edge.p1).sprod(edge.d()) / edge.d().sq_length()))
    return point.distance(edge.p1 + edge.d() * along)


edges = []
for edge in outline_polygon.each_edge():
    direction = edge.d()
    normal = kdb.DVector(direction.y, -direction.x) * (1.0 / direction.length())
    if outline_polygon.inside(edge.p1 + direction * 0.5 + normal * 0.01):
        normal = -normal
    edges.append((edge, normal))
mark = 3.5
strips = {}
pin_counts = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    interface = next((style for style, pattern, label in interfaces if re.match(pattern, name)), "other pins")
    pin_counts[interface] = pin_counts.get(interface, 0) + 1
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            box = microns(shape)
            center = box.center()
            edge, normal = min(edges, key=lambda entry: distance(entry[0], center))
            if normal.x != 0:
                half = max(box.height(), 0.2) / 2
                x = edge.p1.x
                marker = kdb.DBox(x, center.y - half, x + normal.x * mark, center.y + half)
            else:
                half = max(box.width(), 0.2) / 2
                y = edge.p1.y
                marker = kdb.DBox(center.x - half, y, center.x + half, y + normal.y * mark)
            top.shapes(layers[interface]).insert(marker)
            key = (interface, normal.x, normal.y)
            strips[key] = strips.get(key, kdb.DBox()) + marker

# Each strip is named just outside its marks, with its pin count
gap = 1.5
for (interface, normal_x, normal_y), box in strips.items():
    text = f"{names[interface]} ({pin_counts[interface]})"
    if normal_x < 0:
        add_text(interface + " label", text, box.left - gap, box.center().y, kdb.HAlign.HAlignRight)
    elif normal_x > 0:
        add_text(interface + " label", text, box.right + gap, box.center().y, kdb.HAlign.HAlignLeft)
    elif normal_y < 0:
        add_text(interface + " label", text, box.center().x, box.bottom - gap, valign=kdb.VAlign.VAlignTop)
    else:
        add_text(interface + " label", text, box.center().x, box.top + gap, valign=kdb.VAlign.VAlignBottom)

# ECO CHANGES
# The register block is framed round the start's u_regs cells, which are
# drawn as dots. An added cell gets a larger marker of fixed size, since
# most cells are under a pixel wide, and is counted in the register block,
# within 50 um of the stream edge, or elsewhere.
if start_def:
    register_box = kdb.DBox()
    register_cells = 0
    for inst in block.getInsts():
        if re.match(r"u_regs\W", inst.getName()) and inst.getName() in start_cells:
            center = microns(inst.getBBox()).center()
            top.shapes(layers["register cells"]).insert(kdb.DBox(center.x - 0.5, center.y - 0.5,
                                                                 center.x + 0.5, center.y + 0.5))
            register_box += microns(inst.getBBox())
            register_cells += 1
    if register_cells == 0:
        sys.exit(f"floorplan picture: no u_regs cell of {start_def} is in the drawn layout")
    top.shapes(layers["register block"]).insert(register_box)
    add_text("labels", "register block (u_regs)", register_box.right, die.bottom - gap,
             kdb.HAlign.HAlignRight, kdb.VAlign.VAlignTop)

    # The band's edge is dashed over the stream strip's length
    stream_band = 50.0
    strip = strips[("stream", -1.0, 0.0)]
    y = strip.bottom
    while y < strip.top:
        top.shapes(layers["stream band"]).insert(kdb.DBox(die.left + stream_band - 0.3, y,
                                                          die.left + stream_band + 0.3, min(y + 3.0, strip.top)))
        y += 6.0
    add_text("stream label", f"{stream_band:.0f} um from the\nstream edge (west)", die.left + stream_band + gap, strip.top,
             kdb.HAlign.HAlignLeft, kdb.VAlign.VAlignTop)

    # Nets routed anew
    drawn_units = int(def_header(os.environ["LAYOUT_DEF"])["UNITS"][3])
    for segments in rerouted.values():
        for segment in segments:
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                x = points[-1].x if x == "*" else int(x) / drawn_units
                y = points[-1].y if y == "*" else int(y) / drawn_units
                points.append(kdb.DPoint(x, y))
            if len(points) > 1:
                top.shapes(layers["rerouted"]).insert(kdb.DPath(points, 0.3))

    # Added cells by region
    marker = 2.0
    regions = {"register block": 0, "stream edge": 0, "elsewhere": 0}
    for inst in added:
        center = microns(inst.getBBox()).center()
        top.shapes(layers["added"]).insert(kdb.DBox(center.x - marker / 2, center.y - marker / 2,
                                                    center.x + marker / 2, center.y + marker / 2))
        if register_box.contains(center):
            regions["register block"] += 1
        elif center.x < die.left + stream_band:
            regions["stream edge"] += 1
        else:
            regions["elsewhere"] += 1

# PICTURE AREA
# The margins leave room for the strip names on the west and the legend
# under the south edge. Text keeps its size in pixels whatever the scale.
legend_room = 34.0 if start_def else 26.0
area = kdb.DBox(die.left - 0.08 * die.width(), die.bottom - legend_room, die.right + 0.02 * die.width(), die.top + 0.03 * die.height())
image_width = 1600
image_height = round(image_width * area.height() / area.width())
character = 8 * area.width() / image_width

# LEGEND
# One line under the die: the straps, the rows, a 50 um scale bar, and the
# design with its layout file and die size.
legend_y = die.bottom - 20.0
x = die.left
for style, text in (("M6", "M6 straps"), ("M7", "M7 straps"), ("rows", "standard-cell rows")):
    top.shapes(layers[style]).insert(kdb.DBox(x, legend_y - 1.5, x + 6.0, legend_y + 1.5))
    add_text("labels", text, x + 8.0, legend_y, kdb.HAlign.HAlignLeft)
    x += 8.0 + character * (len(text) + 4)
top.shapes(layers["scale"]).insert(kdb.DBox(x, legend_y - 0.4, x + 50.0, legend_y + 0.4))
add_text("labels", "50 um", x + 52.0, legend_y, kdb.HAlign.HAlignLeft)
design_name = os.environ.get("LAYOUT_NAME", block.getName())
source = os.path.basename(os.environ["LAYOUT_DEF"])
add_text("labels", f"{design_name} ({source}): die {die.width():.2f} um x {die.height():.2f} um, "
         f"{sum(counts.values())} macros, {sum(pin_counts.values())} signal pins",
         die.right, legend_y, kdb.HAlign.HAlignRight)

# A second line for an ECO: its added cells by region, the nets routed anew
# and the register block.
if start_def:
    legend_y = die.bottom - 28.0
    x = die.left
    top.shapes(layers["added"]).insert(kdb.DBox(x + 2.0, legend_y - 1.0, x + 4.0, legend_y + 1.0))
    text = (f"{len(added)} cells added to {start_name}: {regions['register block']} in the register block, "
            f"{regions['stream edge']} near the stream edge, {regions['elsewhere']} elsewhere")
    add_text("labels", text, x + 8.0, legend_y, kdb.HAlign.HAlignLeft)
    x += 8.0 + character * (len(text) + 4)
    top.shapes(layers["rerouted"]).insert(kdb.DPath([kdb.DPoint(x, legend_y), kdb.DPoint(x + 6.0, legend_y)], 0.3))
    text = f"{len(rerouted)} nets routed anew ({new_nets} new)"
    add_text("labels", text, x + 8.0, legend_y, kdb.HAlign.HAlignLeft)
    x += 8.0 + character * (len(text) + 4)
    top.shapes(layers["register block"]).insert(kdb.DBox(x, legend_y - 1.5, x + 6.0, legend_y + 1.5))
    add_text("labels", f"register block ({register_cells} u_regs cells)", x + 8.0, legend_y, kdb.HAlign.HAlignLeft)

# DRAW
view = klay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                   ("grid-show-ruler", "false"), ("text-font", "0")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, (fill, frame, dither, width) in styles.items():
    properties = klay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

os.makedirs(os.path.dirname(os.path.abspath(os.environ["LAYOUT_IMAGE"])), exist_ok=True)
view.save_image_with_options(os.environ["LAYOUT_IMAGE"], image_width, image_height, 0, 2, 0.5, area, False)

print("Floorplan picture: " + ", ".join(f"{count} {group}" for group, count in counts.items()) + " macros")
print("Floorplan picture: " + ", ".join(f"{count} {interface}" for interface, count in pin_counts.items()) + " pins")
if start_def:
    print(f"Floorplan picture: {len(added)} cells added to {start_name}, "
          + ", ".join(f"{count} {region}" for region, count in regions.items()))
    print(f"Floorplan picture: {len(rerouted)} nets routed anew, {new_nets} of them new")
print(f"Floorplan picture: {straps['M6']} M6 and {straps['M7']} M7 straps, {image_width} x {image_height} px to {os.environ['LAYOUT_IMAGE']}")
