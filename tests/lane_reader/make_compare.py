#!/usr/bin/env python3
# Usage: make_compare.py READ_NETLIST LANE_RTL OUTPUT [LANES] [CONTEXT_SIGNALS]
import re
import sys

netlist, rtl, output = sys.argv[1:4]
lanes = int(sys.argv[4]) if len(sys.argv) > 4 else 3
context = sys.argv[5].split(",") if len(sys.argv) > 5 and sys.argv[5] else []

# PACKAGE PARAMETERS
parameters = {}
for match in re.finditer(r"parameter\s+int\s+([A-Z_0-9]+)\s*=\s*(\d+)", open("rtl/vtx_pkg.sv").read()):
    parameters[match.group(1)] = int(match.group(2))

# NAMED SIGNALS OF THE READ LANE
read_signals = {}
for line in open(netlist):
    match = re.match(r"\s*(reg|wire)\s+(\[(\d+):0\]\s+)?([A-Za-z][A-Za-z0-9_]*)\s*(\[(\d+):0\])?\s*;", line)
    if match:
        width = int(match.group(3)) + 1 if match.group(3) else 1
        depth = int(match.group(6)) + 1 if match.group(6) else 0
        read_signals[match.group(4)] = (width, depth)

# RTL DECLARATIONS
text = open(rtl).read()
types = r"(?:logic|row_t|beat_t|output_row_t)"
unpacked = {}
for match in re.finditer(rf"^\s*{types}\s*(\[[^\]]*\])?\s*(\w+)\s*\[(\w+)\]\s*;", text, re.M):
    count = match.group(3)
    unpacked[match.group(2)] = parameters[count] if count in parameters else int(count)
declared = set(re.findall(rf"^\s*(?:input|output)?\s*{types}\b[^;]*?\b(\w+)\s*(?:\[[^\]]*\])?\s*[;,)]", text, re.M))
header = text[:text.index(");")]
inputs = sorted(re.findall(r"^\s*input\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", header, re.M))


def compare(lane, label, left, right):
    return [
        f"      if ({left} !== {right}) begin",
        f"        differences_{lane} = differences_{lane} + 1;",
        f"        $display(\"DIFF lane {lane} cycle %0d time %0.3f ns {label} rtl %h read %h\", "
        f"cycle_{lane}, $realtime, {left}, {right});",
        "      end",
    ]


lines = ["module lane_compare;", "", "  vtx_tb tb ();", ""]
for lane in range(lanes):
    rtl_path = f"tb.dut.g_lane[{lane}].u_lane"
    lines.append(f"  // LANE {lane}")
    lines.append(f"  vtx_lane_read u_read_{lane} (")
    lines.append(",\n".join(f"    .{name} ({rtl_path}.{name})" for name in inputs))
    lines.append("  );")
    lines.append("")
    lines.append(f"  int     differences_{lane} = 0;")
    lines.append(f"  int     reported_{lane} = 0;")
    lines.append(f"  longint cycle_{lane} = 0;")
    lines.append("")
    lines.append(f"  always @(posedge {rtl_path}.clk) begin")
    lines.append(f"    cycle_{lane} <= cycle_{lane} + 1;")
    lines.append(f"    if (differences_{lane} < 40) begin")
    for name, (width, depth) in sorted(read_signals.items()):
        if name not in declared and name not in unpacked:
            continue
        if name in unpacked and depth:
            for element in range(depth):
                lines += compare(lane, f"{name}[{element}]", f"{rtl_path}.{name}[{element}]",
                                 f"u_read_{lane}.{name}[{element}]")
        elif name in unpacked:
            # A wire array is read as one vector with element 0 in its high bits.
            count = unpacked[name]
            size = width // count
            for element in range(count):
                lines += compare(lane, f"{name}[{element}]", f"{size}'({rtl_path}.{name}[{element}])",
                                 f"u_read_{lane}.{name}[{size * (count - 1 - element)} +: {size}]")
        else:
            lines += compare(lane, name, f"{width}'({rtl_path}.{name})", f"u_read_{lane}.{name}")
    lines.append("    end")
    if context:
        values = " ".join(f"{name} %h" for name in context)
        arguments = ", ".join(f"{rtl_path}.{name}" for name in context)
        lines.append(f"    if (differences_{lane} > reported_{lane} && reported_{lane} < 40) begin")
        lines.append(f"      $display(\"CONTEXT lane {lane} cycle %0d {values}\", cycle_{lane}, {arguments});")
        lines.append(f"      reported_{lane} = differences_{lane};")
        lines.append("    end")
    lines.append("  end")
    lines.append("")
lines.append("endmodule")
open(output, "w").write("\n".join(lines) + "\n")
