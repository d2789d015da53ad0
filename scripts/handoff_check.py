#!/usr/bin/env python3
import os
import re
import subprocess
import sys

REMOVED = {"M8", "M9", "V7", "V8"}
SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}
CLOCKS = {"clk_core", "clk_reg"}
failures = []


def report(ok, name, text):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
    if not ok:
        failures.append(name)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        report(False, "read", f"can't read {path} ({error.strerror})")
        sys.exit(1)


# READERS
# Shapes are kept in database units of 1 nm, as (layer, x1, y1, x2, y2).
def microns(text):
    return round(float(text) * 1000)


def read_lef(path):
    lef = {"pins": {}, "obstructions": {}, "size": None}
    pin = None
    layer = None
    in_obstructions = False
    for line in read(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            lef["size"] = (microns(words[1]), microns(words[3]))
        elif words[0] == "PIN":
            pin = lef["pins"].setdefault(words[1], {"shapes": [], "use": None, "direction": None})
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in lef["pins"]:
            pin = None
        elif words[0] in ("USE", "DIRECTION") and pin is not None:
            pin[words[0].lower()] = words[1]
        elif words[0] == "OBS":
            in_obstructions = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shape = (layer, *[microns(word) for word in words[1:5]])
            if in_obstructions:
                lef["obstructions"].setdefault(layer, []).append(shape[1:])
            elif pin is not None:
                pin["shapes"].append(shape)
        elif words[0] == "END" and in_obstructions and len(words) == 1:
            in_obstructions = False
    return lef


def read_def_pins(path):
    die = None
    pins = {}
    blockages = set()
    inside = False
    text = []
    with open(path) as channel:
        for line in channel:
            if line.startswith("DIEAREA"):
                numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                inside = False
            elif inside:
                text.append(line)
            elif line.lstrip().startswith("- PLACEMENT RECT"):
                blockages.add(tuple(int(number) for number in re.findall(r"-?\d+", line)))
            elif line.startswith("END BLOCKAGES") or line.startswith("SPECIALNETS"):
                break
    for entry in " ".join(text).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place or place.group(3) != "N":
            report(False, "def_pins", f"{match.group(1)} is not placed upright")
            continue
        x, y = int(place.group(1)), int(place.group(2))
        shapes = [(layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)) for layer, x1, y1, x2, y2 in
                  re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        pins[match.group(1)] = {"shapes": shapes, "use": use and use.group(1),
                                "direction": direction and direction.group(1)}
    return die, pins, blockages


def netlist_ports(path):
    text = read(path)
    match = re.search(r"^module vtx\b.*?\);(.*?)^\s*(?:wire|assign|\w+\s+\w+\s*\()", text, re.S | re.M)
    if not match:
        report(False, "netlist", f"no module vtx in {path}")
        return set()
    ports = set()
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                  match.group(1), re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports.add(f"{name}[{bit}]")
        else:
            ports.add(name)
    return ports


def liberty_pins(path):
    return set(re.findall(r"^\s*pin\(\"?([^\")]+)\"?\)", read(path), re.M))


# CHECKS
def check_abstract(handoff, def_path):
    import klayout.db as db
    lef = read_lef(f"{handoff}/vtx.lef")
    die, def_pins, blockages = read_def_pins(def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    report(lef["size"] == (width, height), "lef_size",
           f"{lef['size'][0] / 1000:g} x {lef['size'][1] / 1000:g} um against the layout's {width / 1000:g} x {height / 1000:g}")

    notch = db.Box(die[0] + round(0.6 * width), die[1] + round(0.5 * height), die[2], die[3])
    outline = db.Region(db.Box(*die)) - db.Region(notch)

    # SIGNAL PINS
    signal = {name for name, pin in def_pins.items() if pin["use"] not in SUPPLY.values()}
    lef_signal = {name for name, pin in lef["pins"].items() if pin["use"] not in SUPPLY.values()}
    report(signal == lef_signal, "lef_pin_names",
           f"{len(lef_signal)} signal pins, {len(signal)} in the layout"
           + ("" if signal == lef_signal else f", differing {sorted(signal ^ lef_signal)[:5]}"))
    moved = [name for name in signal & lef_signal
             if sorted(def_pins[name]["shapes"]) != sorted(lef["pins"][name]["shapes"])
             or def_pins[name]["direction"] != lef["pins"][name]["direction"]]
    report(not moved, "lef_pin_shapes",
           "every pin has the layout's layer, shape and direction" if not moved else f"{len(moved)} differ, first {moved[0]}")

    # Each edge's pins, in order along it.
    edges = {}
    for name in sorted(lef_signal):
        layer, x1, y1, x2, y2 = lef["pins"][name]["shapes"][0]
        if x1 == die[0]:
            edge, along = "west", y1
        elif y1 == die[1]:
            edge, along = "south", x1
        elif y1 >= notch.bottom and x2 <= notch.left:
            edge, along = "notch vertical", y1
        elif x1 >= notch.left and y2 <= notch.bottom:
            edge, along = "notch horizontal", x1
        else:
            edge, along = "other", x1
        edges.setdefault(edge, []).append((along, name, layer))
    for edge, pins in sorted(edges.items()):
        pins.sort()
        layers = sorted({layer for _, _, layer in pins})
        print(f"     {edge}: {len(pins)} pins on {', '.join(layers)}, from {pins[0][1]} ({pins[0][0] / 1000:g} um)"
              f" to {pins[-1][1]} ({pins[-1][0] / 1000:g} um)")
    report("other" not in edges, "lef_pin_edges", "every pin on the west, south or a notch edge")

    # SUPPLY PINS
    for name, use in SUPPLY.items():
        pin = lef["pins"].get(name)
        if not pin:
            report(False, f"lef_{name}", "no pin")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        straps = db.Region([db.Box(*shape[1:]) for shape in pin["shapes"]])
        in_layout = db.Region([db.Box(*shape[1:]) for shape in def_pins.get(name, {"shapes": []})["shapes"]])
        uncovered = in_layout - straps
        report(pin["use"] == use and layers == {"M7"} and uncovered.is_empty(), f"lef_{name}",
               f"USE {pin['use']}, {len(pin['shapes'])} shapes on {', '.join(sorted(layers))},"
               f" {'covering' if uncovered.is_empty() else 'not covering'} the layout's {len(in_layout)} pin shapes")

    # OBSTRUCTIONS
    obstructions = {layer: db.Region([db.Box(*box) for box in boxes]) for layer, boxes in lef["obstructions"].items()}
    routing = [f"M{index}" for index in range(1, 8)]
    missing = [layer for layer in routing if layer not in obstructions]
    report(not missing, "lef_obstruction_layers",
           f"obstructions on {len(obstructions)} layers ({', '.join(sorted(obstructions))})" if not missing else f"none on {missing}")
    in_notch = [layer for layer, region in obstructions.items() if not (region & db.Region(notch)).is_empty()]
    beyond = [layer for layer, region in obstructions.items() if not (region - outline).is_empty()]
    report(not in_notch and not beyond, "lef_notch",
           f"notch ({notch.left / 1000:g}, {notch.bottom / 1000:g}) to ({notch.right / 1000:g}, {notch.top / 1000:g}) um open on every layer"
           if not in_notch and not beyond else f"obstruction in the notch on {in_notch}, beyond the outline on {beyond}")

    # Every pin must be free of obstruction on its layer and joined to the
    # edge of the outline by free area of that layer.
    band = outline - outline.sized(-1)
    blocked = []
    unreached = []
    for layer in routing:
        shapes = [shape[1:] for name in lef_signal for shape in lef["pins"][name]["shapes"] if shape[0] == layer]
        if not shapes:
            continue
        pins = db.Region([db.Box(*shape) for shape in shapes])
        region = obstructions.get(layer, db.Region())
        blocked += [layer] * (pins & region).count()
        reach = (outline - region).merged().interacting(band)
        unreached += [layer] * pins.not_interacting(reach).count()
    report(not blocked and not unreached, "lef_pin_access",
           "every signal pin open on its layer and reachable from the outline's edge"
           if not blocked and not unreached else f"{len(blocked)} pins under an obstruction, {len(unreached)} unreachable")
    return lef_signal, die, notch, blockages


def check_ports(handoff, lef_signal):
    netlist = netlist_ports(f"{handoff}/vtx.v")
    report(netlist == lef_signal, "netlist_ports",
           f"{len(netlist)} ports in vtx.v, {len(lef_signal)} signal pins in vtx.lef")
    for corner in ("slow", "fast"):
        pins = liberty_pins(f"{handoff}/vtx_{corner}.lib")
        report(pins == netlist, f"liberty_{corner}_pins",
               f"{len(pins)} pins in vtx_{corner}.lib" + ("" if pins == netlist else f", differing {sorted(pins ^ netlist)[:5]}"))


def check_gds(handoff, die, notch, blockages, layer_map):
    import klayout.db as db
    layout = db.Layout()
    layout.read(f"{handoff}/vtx.gds")
    tops = [cell.name for cell in layout.top_cells()]
    report(tops == ["vtx"], "gds_top", f"top cells {tops}")
    if tops != ["vtx"]:
        return
    top = layout.top_cell()
    scale = round(layout.dbu * 1000, 9)
    box = top.bbox()
    bounds = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
    report(bounds == die, "gds_outline", f"bounding box ({bounds[0] / 1000:g}, {bounds[1] / 1000:g}) to"
           f" ({bounds[2] / 1000:g}, {bounds[3] / 1000:g}) um")

    names = {}
    for name, number, datatype in re.findall(r"'([A-Za-z0-9_]+)(?:\.[A-Z]+)? : (\d+)/(\d+)'", read(layer_map)):
        names[(int(number), int(datatype))] = name
    inner = db.Box(round(notch.left / scale) + 1, round(notch.bottom / scale) + 1,
                   round(notch.right / scale) - 1, round(notch.top / scale) - 1)
    present = set()
    in_notch = {}
    markers = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if top.bbox_per_layer(index).empty():
            continue
        present.add(names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"))
        # A rectangle over the whole bounding box marks the outline, and the
        # layout's hard placement blockages are drawn as markers. Neither is a
        # shape of the block.
        shapes = db.Region(top.begin_shapes_rec_touching(index, inner))
        kept = []
        for polygon in shapes.each():
            bounds = polygon.bbox()
            corners = tuple(round(value * scale) for value in (bounds.left, bounds.bottom, bounds.right, bounds.top))
            if bounds == box or (polygon.is_box() and corners in blockages):
                markers.add(f"{info.layer}/{info.datatype}")
                continue
            kept.append(polygon)
        shapes = db.Region(kept)
        count = (shapes & db.Region(inner)).count()
        if count:
            in_notch[f"{info.layer}/{info.datatype}"] = count
    print(f"     layers present: {', '.join(sorted(present))}")
    report(not (present & REMOVED), "gds_layers_present", f"{len(present)} layers with shapes, none of {', '.join(sorted(REMOVED))}")
    report(not in_notch, "gds_notch", f"no shape inside the notch but the outline and blockage markers on {', '.join(sorted(markers))}"
           if not in_notch else f"shapes inside the notch: {in_notch}")


# Port slacks through each corner's model in the one-instance top, against the
# layout timed with the same stand-alone SDC: setup at the slow corner and
# hold at the fast one. A figure, not a check.
def compare_models(work):
    for corner, index, check in (("slow", 0, "setup"), ("fast", 1, "hold")):
        try:
            model = {line.split()[0]: line.split()[1:] for line in open(f"{work}/model_{corner}.txt")}
            flat = {line.split()[0]: line.split()[1:] for line in open(f"{work}/func_{corner}_standalone.txt")}
        except OSError as error:
            report(False, f"model_{corner}", f"no slacks to compare ({error.strerror})")
            continue
        gaps = []
        for port, values in flat.items():
            if values[index] == "none" or port not in model or port in CLOCKS:
                continue
            try:
                through = float(model[port][index])
            except ValueError:
                continue
            if abs(through) < 1e20:
                gaps.append((through - float(values[index]), port))
        if not gaps:
            report(False, f"model_{corner}", "no port timed through the model")
            continue
        low, high = min(gaps), max(gaps)
        print(f"     model_{corner}: {check} slack through the model minus the layout's, over {len(gaps)} ports:"
              f" {low[0]:+.1f} ps ({low[1]}) to {high[0]:+.1f} ps ({high[1]})")


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: handoff_check.py HANDOFF_DIR FINAL_DEF PLATFORM_DIR [WORK_DIR]")
    handoff, def_path, platform = sys.argv[1:4]
    layer_map = f"{platform}/KLayout/asap7.lyt"
    lef_signal, die, notch, blockages = check_abstract(handoff, def_path)
    check_ports(handoff, lef_signal)
    check_gds(handoff, die, notch, blockages, layer_map)

    # The project's own GDS layer check, on the handed-off copy.
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_gds_layers.py")
    result = subprocess.run([sys.executable, script, f"{handoff}/vtx.gds", layer_map])
    if result.returncode:
        failures.append("check_gds_layers")

    if len(sys.argv) == 5:
        compare_models(sys.argv[4])

    print(f"{'FAIL' if failures else 'PASS'} handoff_files: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
