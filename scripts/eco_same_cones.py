#!/usr/bin/env python3
"""Checks that registers kept their input cones through an ECO.

usage: eco_same_cones.py LEF_DIR START.v FINAL.v POINTS

POINTS lists register names, one a line, or sign-off's points.txt, whose
'undecided registers NAME' lines are taken. For each register, the gates of
its input cones in both netlists are walked back to registers, macros, ports
and tie cells, buffers taken as wires, and must be the same cells with the
same function, each pin driven from the same place. A register passes when
its cones are equal; the exit status is 1 if any register fails or is missing."""

import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import eco_cones  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)")


def load(path, outputs):
    ports, cells = eco_cones.read_netlist(path, assigns_allowed=True)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driver[net] = (name, pin)
    by_rtl = {}
    for name, (master, _) in cells.items():
        if eco_cones.SEQUENTIAL.match(master) and not master.startswith("ICG"):
            by_rtl[name.split("$")[0].replace("\\", "")] = name
    return ports, cells, driver, by_rtl


def source(netlist, outputs, net):
    """What drives a net, seen through buffers: (kind, cell, pin)."""
    ports, cells, driver, _ = netlist
    while True:
        if net not in driver:
            return ("port" if net in ports else "open", net, "")
        cell, pin = driver[net]
        master, pins = cells[cell]
        if not BUFFER.match(master):
            return ("cell", cell, pin)
        net = pins["A"]


def cone(netlist, outputs, register, pins_of):
    """The gates of a register's input cones, as {cell: (function, {pin: source})}."""
    _, cells, _, _ = netlist
    found = {}
    work = [source(netlist, outputs, net) for pin, net in pins_of(register) if pin != "CLK"]
    while work:
        kind, cell, _ = work.pop()
        if kind != "cell" or cell in found:
            continue
        master, pins = cells[cell]
        if eco_cones.SEQUENTIAL.match(master) or not master.endswith(("_L", "_R", "_SL")) or master.startswith("TIE"):
            continue
        inputs = {pin: source(netlist, outputs, net) for pin, net in pins.items()
                  if pin not in outputs.get(master, ())}
        found[cell] = (eco_cones.function(master), inputs)
        work.extend(inputs.values())
    return found


def main():
    lef_dir, start_path, final_path, points_path = sys.argv[1:5]
    outputs = eco_cones.lef_directions(lef_dir)
    start = load(start_path, outputs)
    final = load(final_path, outputs)
    names = []
    for line in open(points_path):
        words = line.split()
        if len(words) == 3 and words[0] == "undecided" and words[1] == "registers":
            names.append(words[2])
        elif len(words) == 1 and not line.startswith("#"):
            names.append(words[0])
    if not names:
        print(f"FAIL same_cones: no register named in {points_path}")
        return 1

    def data_pins(netlist):
        _, cells, _, by_rtl = netlist

        def pins_of(register):
            master, pins = cells[by_rtl[register]]
            return [(pin, net) for pin, net in sorted(pins.items())
                    if pin not in outputs.get(master, ()) and pin not in ("SE", "SI")]
        return pins_of

    failed = 0
    gates = 0
    for name in names:
        key = name.replace("\\", "")
        if key not in start[3] or key not in final[3]:
            print(f"FAIL {name}: not a register of both netlists")
            failed += 1
            continue
        before = cone(start, outputs, key, data_pins(start))
        after = cone(final, outputs, key, data_pins(final))
        gates += len(after)
        if before != after:
            differ = sorted(set(before) ^ set(after)) or sorted(c for c in before if before[c] != after.get(c))
            print(f"FAIL {name}: its cone differs from the start's, first at {differ[:3]}")
            failed += 1
    if failed:
        print(f"FAIL same_cones: {failed} of {len(names)} registers changed their input cones")
        return 1
    print(f"PASS same_cones: {len(names)} of {len(names)} registers keep the start's input cones, {gates} gates in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
