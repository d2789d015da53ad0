#!/usr/bin/env python3
import json
import sys

CHECKER = "vtx_mutant_invariants"


def constant(value, width=32):
    return format(value, f"0{width}b")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: merge_sides.py MERGED_JSON MODULE OUT_JSON")
    design_file, name, out_file = sys.argv[1:]
    with open(design_file) as handle:
        design = json.load(handle)
    modules = design["modules"]
    module = modules[name]
    cells = module["cells"]
    netnames = module["netnames"]

    public = {}
    for net, wire in sorted(netnames.items()):
        if net.startswith("$"):
            continue
        for index, bit in enumerate(wire["bits"]):
            public.setdefault(bit, f"{net}[{index}]" if len(wire["bits"]) > 1 else net)
    next_bit = 1 + max(bit for wire in netnames.values() for bit in wire["bits"] if isinstance(bit, int))

    # MERGED SIGNALS
    # Each matched pair drives the merged signal from the original side, and
    # the mutated side's own value must agree with it in every cycle.
    count = 0
    compared = set()
    for cell_name in sorted(cells):
        cell = cells[cell_name]
        if cell["type"] != "$equiv":
            continue
        gold = cell["connections"]["A"]
        gate = cell["connections"]["B"]
        merged = cell["connections"]["Y"]
        width = len(merged)
        compared.update(merged)
        label = public.get(merged[0], cell_name).replace(" ", "_")
        cells[cell_name] = {
            "hide_name": 1, "type": "$pos", "attributes": {},
            "parameters": {"A_SIGNED": constant(0), "A_WIDTH": constant(width), "Y_WIDTH": constant(width)},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": gold, "Y": merged},
        }
        same = next_bit
        next_bit += 1
        cells[f"$same_compare_{count}"] = {
            "hide_name": 1, "type": "$eq", "attributes": {},
            "parameters": {"A_SIGNED": constant(0), "B_SIGNED": constant(0), "A_WIDTH": constant(width),
                           "B_WIDTH": constant(width), "Y_WIDTH": constant(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": gold, "B": gate, "Y": [same]},
        }
        cells[f"same_{label}_{count}"] = {
            "hide_name": 0, "type": "$assert", "attributes": {}, "parameters": {},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": [same], "EN": ["1"]},
        }
        count += 1
    if count == 0:
        sys.exit("no signal of the two sides was matched")

    for port, description in module["ports"].items():
        if description["direction"] == "output" and not set(description["bits"]) <= compared:
            sys.exit(f"output {port} is not compared")
        if description["direction"] == "input":
            compared.update(description["bits"])

    # SRAM CUT
    # Their pins are matched signals already, so the macro goes and its read
    # data becomes one free value for both sides.
    for cell_name in [cell_name for cell_name, cell in cells.items() if cell["type"].startswith("vtx_sram_")]:
        cell = cells[cell_name]
        for pin, direction in cell["port_directions"].items():
            bits = [bit for bit in cell["connections"][pin] if isinstance(bit, int)]
            if direction == "input" and not set(bits) <= compared:
                sys.exit(f"pin {pin} of {cell_name} is not compared")
        del cells[cell_name]
    for cell in cells.values():
        if cell["type"] in modules and cell["type"] != CHECKER:
            sys.exit(f"unexpected instance of {cell['type']}")

    # INVARIANTS
    # A checker port takes the signal of its name, or the elements name[0],
    # name[1] and so on of a mapped array, lowest first.
    if CHECKER in modules:
        connections = {}
        for port, description in modules[CHECKER]["ports"].items():
            width = len(description["bits"])
            if port in netnames:
                bits = netnames[port]["bits"]
            else:
                bits = []
                index = 0
                while f"{port}[{index}]" in netnames:
                    bits += netnames[f"{port}[{index}]"]["bits"]
                    index += 1
            if len(bits) != width:
                sys.exit(f"checker port {port} has {width} bits, and the merged design {len(bits)}")
            connections[port] = bits
        cells["invariants"] = {
            "hide_name": 0, "type": CHECKER, "attributes": {}, "parameters": {},
            "port_directions": {port: "input" for port in connections},
            "connections": connections,
        }

    with open(out_file, "w") as handle:
        json.dump(design, handle)
    print(f"{count} matched signals")


if __name__ == "__main__":
    main()
