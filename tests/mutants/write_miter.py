#!/usr/bin/env python3
import json
import sys


def ports(module):
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def declaration(width):
    return "" if width == 1 else f"[{width - 1}:0] "


def find_srams(modules, module, prefix):
    for name, cell in modules[module].get("cells", {}).items():
        if cell["type"].startswith("vtx_sram_"):
            yield prefix + name, cell["type"]
        elif cell["type"] in modules:
            yield from find_srams(modules, cell["type"], prefix + name + ".")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: write_miter.py DESIGN_JSON TOP MUTANT_TOP INVARIANTS")
    design_file, top, mutant_top, invariants = sys.argv[1:]
    with open(design_file) as handle:
        modules = json.load(handle)["modules"]
    top_ports = ports(modules[top])
    inputs = [port for port in top_ports if port[1] == "input"]
    outputs = [port for port in top_ports if port[1] == "output"]
    if len(inputs) + len(outputs) != len(top_ports):
        sys.exit(f"{top} has a port that is neither input nor output")
    srams = sorted(find_srams(modules, top, ""))
    kinds = sorted({kind for _, kind in srams})
    for kind in kinds:
        if sum(1 for _, other in srams if other == kind) > 1:
            sys.exit(f"{top} holds more than one {kind}, and its stub can't tell them apart")

    # The read data of each SRAM is a free input of the miter, the same for
    # both sides.
    read_data = [(f"{kind}_{name}", width) for kind in kinds
                 for name, direction, width in ports(modules[kind]) if direction == "output"]

    lines = ["module vtx_mutant_miter", "  import vtx_pkg::*;", "("]
    lines.append(",\n".join([f"  input  logic {declaration(width)}{name}" for name, _, width in inputs]
                            + [f"  input  logic {declaration(width)}{name}" for name, width in read_data]))
    lines += [");", ""]

    # SIDES
    for side in ("gold", "gate"):
        for name, _, width in outputs:
            lines.append(f"  logic {declaration(width)}{side}_{name};")
    lines.append("")
    for side, module in (("gold", top), ("gate", mutant_top)):
        connections = [f"    .{name} ({name})" for name, _, _ in inputs]
        connections += [f"    .{name} ({side}_{name})" for name, _, _ in outputs]
        lines += [f"  {module} {side} (", ",\n".join(connections), "  );", ""]

    # PORTS
    lines.append("  always_comb begin")
    for name, _, _ in outputs:
        lines.append(f"    port_{name}: assert (gold_{name} == gate_{name});")
    lines += ["  end", ""]

    # SRAM CUT
    # Every pin that the design drives must agree.
    for path, kind in srams:
        label = path.replace(".", "_")
        lines.append("  always_comb begin")
        for name, direction, _ in ports(modules[kind]):
            if direction == "input":
                lines.append(f"    sram_{label}_{name}: assert (gold.{path}.{name} == gate.{path}.{name});")
        lines += ["  end", ""]

    # INVARIANTS
    lines += [f'`include "{invariants}"', "", "endmodule", ""]

    # SRAM STUBS
    # A stub's output must be driven here. Left undriven, each reference to it
    # became a free value of its own, so the two sides read different data.
    for kind in kinds:
        declarations = [f"  {direction} logic {declaration(width)}{name}" for name, direction, width in ports(modules[kind])]
        lines += [f"module {kind} (", ",\n".join(declarations), ");", ""]
        for name, direction, _ in ports(modules[kind]):
            if direction == "output":
                lines.append(f"  assign {name} = vtx_mutant_miter.{kind}_{name};")
        lines += ["", "endmodule", ""]

    sys.stdout.write("\n".join(lines))


if __name__ == "__main__":
    main()
