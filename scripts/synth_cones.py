#!/usr/bin/env python3
"""Compares two synthesized netlists of the same design register by register.

usage: synth_cones.py LEF_DIR START.v PATCHED.v [--changed OUT.txt] [--list OUT.txt]
       synth_cones.py --modules START.v PATCHED.v

Each register's input cones (every input pin but the clock's, and the
clock's own path through clock gates) are walked back to registers, macros,
ports and tie cells, with buffers taken as wires. A cone is summed up by the
function of each gate (size and threshold left out), which pin each input
takes, and what drives it, down to the names of the registers, macros and
ports at its edge; the names that synthesis makes up for gates and nets do
not count. Two registers of one name have the same cones when these sums
agree, which makes a register-by-register equivalence check of one netlist
against the other a matter of structure.

It prints the counts of registers that keep their cones, that differ, that
only one netlist has, by unit, and the share that differs. --changed writes
the registers of the start whose cones differ, the set that a functional ECO
of the start must copy from the patched netlist; --list writes every
differing or new register with its class.

--modules compares netlists whose units were kept as modules, module by
module, as text: a unit that an edit elsewhere leaves alone is written with
the same bytes."""

import hashlib
import re
import sys
from collections import Counter

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import eco_cones  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)")


class Cones:
    def __init__(self, path, outputs):
        self.ports, self.cells = eco_cones.read_netlist(path, assigns_allowed=True)
        self.outputs = outputs
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
        self.registers = {}
        for name, (master, _) in self.cells.items():
            if eco_cones.SEQUENTIAL.match(master) and not master.startswith("ICG"):
                self.registers[self.rtl_name(name)] = name
        self.memo = {}
        self.gates = {}

    @staticmethod
    def rtl_name(cell):
        return cell.split("$")[0].replace("\\", "")

    def is_register(self, master):
        return eco_cones.SEQUENTIAL.match(master) and not master.startswith("ICG")

    def net_sum(self, net):
        """The sum of what drives a net, seen through buffers."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master, pins = self.cells[cell]
            inputs = [(name, value) for name, value in sorted(pins.items())
                      if name not in self.outputs.get(master, ())]
            if BUFFER.match(master):
                inputs = [("A", pins["A"])]
            waiting = [value for _, value in inputs if value not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            if BUFFER.match(master):
                self.memo[current] = self.memo[pins["A"]]
            else:
                text = eco_cones.function(master) + "." + pin + "(" + \
                    ",".join(name + "=" + self.memo[value] for name, value in inputs) + ")"
                self.memo[current] = hashlib.blake2b(text.encode(), digest_size=12).hexdigest()
                self.gates[current] = cell
            stack.pop()
        return self.memo[net]

    def leaf(self, net):
        """The edge of a cone, as a sum, or None for a gate's output."""
        if net in ("1'h0", "1'b0"):
            return "const0"
        if net in ("1'h1", "1'b1"):
            return "const1"
        if net not in self.driver:
            return ("port:" if net in self.ports else "open:") + net
        cell, pin = self.driver[net]
        master = self.cells[cell][0]
        if master.startswith("TIE"):
            return "const1" if "HI" in master else "const0"
        if self.is_register(master):
            return "register:" + self.rtl_name(cell) + "." + pin
        if not master.endswith(("_L", "_R", "_SL")):
            return "macro:" + cell.replace("\\", "") + "." + pin
        return None

    def register_sum(self, rtl_name, data_only=False):
        master, pins = self.cells[self.registers[rtl_name]]
        inputs = [(pin, net) for pin, net in sorted(pins.items()) if pin not in self.outputs.get(master, ())
                  and not (data_only and pin == "CLK")]
        return eco_cones.function(master) + "(" + ",".join(pin + "=" + self.net_sum(net) for pin, net in inputs) + ")"


def unit(rtl_name):
    parts = rtl_name.split(".")
    return parts[0] if len(parts) > 1 else "(top)"


def modules(path):
    text = open(path).read()
    return {found.group(1): found.group(0)
            for found in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule", text, re.M | re.S)}


def compare_modules(start_path, patched_path):
    start = modules(start_path)
    patched = modules(patched_path)
    if len(start) < 2 or len(patched) < 2:
        print("FAIL synth_cones: a netlist holds no kept modules")
        return 2
    differ = 0
    for name in sorted(set(start) | set(patched)):
        if name not in patched:
            kind = "only in the start"
        elif name not in start:
            kind = "only in the patched netlist"
        else:
            kind = "same" if start[name] == patched[name] else "differs"
        differ += kind != "same"
        print(f"{name:<24} {kind}")
    print(f"modules: {len(start)} in the start, {differ} differ or are new")
    return 0


def main():
    args = sys.argv[1:]
    if args and args[0] == "--modules":
        if len(args) != 3:
            print(__doc__.split("\n\n")[1], file=sys.stderr)
            return 2
        return compare_modules(args[1], args[2])
    options = {}
    for flag in ("--changed", "--list"):
        if flag in args:
            at = args.index(flag)
            options[flag] = args[at + 1]
            del args[at:at + 2]
    if len(args) != 3:
        print(__doc__.split("\n\n")[1], file=sys.stderr)
        return 2
    lef_dir, start_path, patched_path = args
    outputs = eco_cones.lef_directions(lef_dir)
    if not outputs:
        print(f"FAIL synth_cones: no cell outputs in {lef_dir}")
        return 2
    start = Cones(start_path, outputs)
    patched = Cones(patched_path, outputs)
    if not start.registers or not patched.registers:
        print("FAIL synth_cones: a netlist holds no registers")
        return 2

    classes = {}
    data_differ = 0
    for name in sorted(set(start.registers) | set(patched.registers)):
        if name not in patched.registers:
            classes[name] = "removed"
        elif name not in start.registers:
            classes[name] = "new"
        elif start.register_sum(name) == patched.register_sum(name):
            classes[name] = "same"
        else:
            classes[name] = "differs"
            data_differ += start.register_sum(name, True) != patched.register_sum(name, True)

    by_unit = {}
    for name, kind in classes.items():
        by_unit.setdefault(unit(name), Counter())[kind] += 1
    total = Counter(classes.values())
    both = total["same"] + total["differs"]
    print(f"start {start_path}: {len(start.registers)} registers, {len(start.cells)} cells")
    print(f"patched {patched_path}: {len(patched.registers)} registers, {len(patched.cells)} cells")
    print(f"{'unit':<24} {'same':>7} {'differs':>7} {'new':>5} {'removed':>7}")
    for name in sorted(by_unit):
        counts = by_unit[name]
        print(f"{name:<24} {counts['same']:>7} {counts['differs']:>7} {counts['new']:>5} {counts['removed']:>7}")
    print(f"{'all':<24} {total['same']:>7} {total['differs']:>7} {total['new']:>5} {total['removed']:>7}")
    share = 100.0 * total["differs"] / max(both, 1)
    print(f"data cones alone differ: {data_differ} of {both} registers ({100.0 * data_differ / max(both, 1):.2f}%), "
          "the clock's path through its gate aside")
    print(f"cones differ: {total['differs']} of {both} registers of both netlists ({share:.2f}%), "
          f"{total['new']} new, {total['removed']} removed")

    if "--changed" in options:
        with open(options["--changed"], "w") as out:
            out.write("# Generated by scripts/synth_cones.py; do not edit by hand.\n")
            out.write("# Registers of the start whose input cones differ in the patched synthesis:\n")
            out.write(f"# {start_path} against {patched_path}.\n")
            for name, kind in classes.items():
                if kind == "differs":
                    out.write(start.registers[name].replace("\\", "") + "\n")
    if "--list" in options:
        with open(options["--list"], "w") as out:
            for name, kind in classes.items():
                if kind != "same":
                    out.write(f"{kind} {name}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
