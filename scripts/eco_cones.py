#!/usr/bin/env python3
"""Writes the edit list of a functional ECO: the patched synthesis's new
registers and the input cones of its new and changed registers, which the
ECO script copies into the start layout.

usage: eco_cones.py PATCHED.v LEF_DIR START.v CHANGED.txt EDITS.txt REPORT.txt

CHANGED.txt names the registers of the start whose next state differs under
the patched RTL. Cones end at registers, macros, ports and tie cells, which
the start holds under the same names."""

import re
import sys
from collections import defaultdict

sys.setrecursionlimit(1000000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|ICG|DHL|DLL)")
TIE = re.compile(r"^TIE(HI|LO)")


def lef_directions(lef_dir):
    import glob
    outputs = defaultdict(set)
    for path in glob.glob(lef_dir + "/*.lef"):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, assigns_allowed=False):
    """Returns ports {name: direction}, cells {name: (master, {pin: net})}."""
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if net:
                pins[pin] = unescape(net)
        cells[unescape(name)] = (master, pins)
    if not assigns_allowed and re.search(r"^\s*assign\s", text, re.M):
        raise SystemExit(f"{path}: assign statements are not handled")
    return ports, cells


def function(master):
    """The cell's function without its size and threshold."""
    return re.sub(r"x[0-9p]+(_ASAP7_75t_(L|R|SL))?$", "", re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master))


class Netlist:
    def __init__(self, path, outputs):
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
        self.outputs = outputs

    def is_boundary(self, cell):
        master = self.cells[cell][0]
        return bool(SEQUENTIAL.match(master)) or master not in self.outputs or not master.endswith(("_L", "_R", "_SL")) \
            or bool(TIE.match(master))

    def source(self, net):
        """The cone boundary behind a net, or None for a gate's output."""
        if self.ports.get(net) == "input":
            return ("port", net)
        if self.ports.get(net) == "output" and net not in self.driver:
            return ("port", net)
        if net in ("1'h0", "1'b0"):
            return ("const", "0")
        if net in ("1'h1", "1'b1"):
            return ("const", "1")
        if net not in self.driver:
            return ("undriven", net)
        cell, pin = self.driver[net]
        master = self.cells[cell][0]
        if TIE.match(master):
            return ("const", "1" if "HI" in master else "0")
        if master.startswith("ICG"):
            return ("clock_gate", cell, pin)
        if self.is_boundary(cell):
            return ("cell", cell, pin)
        # An output port that a gate drives is taken from the start's own copy.
        if self.ports.get(net) == "output":
            return ("port", net)
        return None

    def register_inputs(self, cell):
        master, pins = self.cells[cell]
        return {pin: net for pin, net in pins.items() if pin not in self.outputs.get(master, ())}

    def cone(self, net, cells):
        """Adds the gates behind net up to the boundary."""
        if self.source(net) is not None:
            return
        cell, _ = self.driver[net]
        if cell in cells:
            return
        cells.add(cell)
        master, pins = self.cells[cell]
        for pin, input_net in pins.items():
            if pin not in self.outputs.get(master, ()):
                self.cone(input_net, cells)


def main():
    patched_path, lef_dir, start_path, changed_path, edits_path, report_path = sys.argv[1:7]
    outputs = lef_directions(lef_dir)
    patched = Netlist(patched_path, outputs)
    start_ports, start_cells = read_netlist(start_path, assigns_allowed=True)

    def registers(cells):
        return {name for name, (master, _) in cells.items()
                if SEQUENTIAL.match(master) and not master.startswith("ICG")}

    # Synthesis names a register after its RTL name and the kind of flop it
    # inferred, which may differ between the two runs, so registers are
    # matched by their RTL name.
    def rtl_name(name):
        return name.split("$")[0]

    start_by_rtl = {rtl_name(name): name for name in registers(start_cells)}
    patched_registers = registers(patched.cells)
    start_name = {name: start_by_rtl[rtl_name(name)] for name in patched_registers if rtl_name(name) in start_by_rtl}
    start_registers = set(start_by_rtl.values())
    added = sorted(name for name in patched_registers if name not in start_name)
    removed = sorted(set(start_registers) - set(start_name.values()))
    changed_start = sorted({line.strip() for line in open(changed_path) if line.strip() and not line.startswith("#")})
    unknown = [name for name in changed_start if name not in start_registers]
    if unknown:
        raise SystemExit(f"changed registers not in the start: {unknown[:5]}")
    patched_name = {start: patched for patched, start in start_name.items()}
    changed = [patched_name[name] for name in changed_start]

    if set(start_ports) != set(patched.ports):
        raise SystemExit("the ports differ")

    # CONES
    # Each input of an added or changed register, but the clock of an added
    # one, which the ECO takes from the tree.
    gates = set()
    for name in added + changed:
        for pin, net in patched.register_inputs(name).items():
            if pin == "CLK":
                continue
            patched.cone(net, gates)

    # EDITS
    # Nets made by the cone get eco names; the others are named by what
    # drives them in the start layout.
    def reference(net):
        boundary = patched.source(net)
        if boundary is None:
            return "net " + net
        kind = boundary[0]
        if kind == "clock_gate":
            raise SystemExit(f"{net}: a clock gate's output in a data cone")
        if kind == "port":
            return "port " + boundary[1]
        if kind == "const":
            return "const " + boundary[1]
        if kind == "cell":
            cell, pin = boundary[1], boundary[2]
            if cell in added:
                return "net " + net
            return f"pin {{{start_name.get(cell, cell)}}} {pin}"
        raise SystemExit(f"{net}: {boundary}")

    lines = []
    for name in added:
        master, _ = patched.cells[name]
        lines.append(f"flop {{{name}}} {master}")
    for cell in sorted(gates):
        master, _ = patched.cells[cell]
        lines.append(f"gate {{{cell}}} {master}")
    for cell in sorted(gates) + added:
        master, pins = patched.cells[cell]
        for pin, net in sorted(pins.items()):
            if cell in added and pin == "CLK":
                continue
            if pin in outputs.get(master, ()):
                lines.append(f"drive {{{cell}}} {pin} {{{net}}}")
            else:
                lines.append(f"connect {{{cell}}} {pin} {reference(net)}")
    for name in changed:
        for pin, net in sorted(patched.register_inputs(name).items()):
            if pin != "CLK":
                lines.append(f"redrive {{{start_name[name]}}} {pin} {reference(net)}")
    with open(edits_path, "w") as channel:
        channel.write("\n".join(lines) + "\n")

    # SWEEP FORECAST
    # The gates of the start that drive only the changed registers' old
    # inputs, which the ECO script removes once those inputs are rewired.
    start_driver = {}
    start_loads = defaultdict(int)
    for name, (master, pins) in start_cells.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                start_driver[net] = name
            else:
                start_loads[net] += 1
    work = []
    for name in changed_start:
        net = start_cells[name][1].get("D")
        start_loads[net] -= 1
        work.append(net)
    swept = set()
    while work:
        net = work.pop()
        if start_loads[net] > 0 or net in start_ports or net not in start_driver:
            continue
        cell = start_driver[net]
        master, pins = start_cells[cell]
        if cell in swept or SEQUENTIAL.match(master) or not master.endswith(("_L", "_R", "_SL")):
            continue
        if any(start_loads[other] > 0 or other in start_ports for pin, other in pins.items()
               if pin in outputs.get(master, ())):
            continue
        swept.add(cell)
        for pin, other in pins.items():
            if pin not in outputs.get(master, ()):
                start_loads[other] -= 1
                work.append(other)

    with open(report_path, "w") as channel:
        channel.write(f"registers: {len(start_registers)} in the start, {len(patched_registers)} patched\n")
        channel.write(f"added registers: {len(added)}\n")
        for name in added:
            channel.write(f"  {name}\n")
        channel.write(f"removed registers: {len(removed)}\n")
        for name in removed:
            channel.write(f"  {name}\n")
        channel.write(f"changed registers: {len(changed)}\n")
        for name in changed:
            channel.write(f"  {name}\n")
        channel.write(f"start gates left driving nothing: {len(swept)}\n")
        for name in sorted(swept):
            channel.write(f"  {name}\n")
        channel.write(f"cone gates to copy: {len(gates)}\n")
        by_function = defaultdict(int)
        for cell in gates:
            by_function[function(patched.cells[cell][0])] += 1
        for name, count in sorted(by_function.items(), key=lambda item: -item[1]):
            channel.write(f"  {name} {count}\n")
    if removed:
        raise SystemExit(f"{len(removed)} registers of the start are gone, which the ECO does not handle")


if __name__ == "__main__":
    main()
