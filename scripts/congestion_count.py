#!/usr/bin/env python3
"""Counts the global router's congestion report: every gcell over capacity,
and those whose box lies in each box given as NAME=X0,Y0,X1,Y1 (um).
Usage: congestion_count.py REPORT [NAME=X0,Y0,X1,Y1 ...]"""
import re
import sys

if len(sys.argv) < 2:
    sys.exit(__doc__)
boxes = {}
for argument in sys.argv[2:]:
    name, _, corners = argument.partition("=")
    values = [float(value) for value in corners.split(",")]
    if len(values) != 4:
        sys.exit(f"congestion_count: box {argument} needs four numbers")
    boxes[name] = values

text = open(sys.argv[1]).read()
entries = re.findall(r"^violation type: (\S+) congestion\n.*?\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
                     r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text, re.M)
listed = len(re.findall(r"^violation type:", text, re.M))
if listed != len(entries):
    sys.exit(f"congestion_count: {listed} entries, {len(entries)} parsed")
counts = {name: 0 for name in boxes}
over = {name: 0 for name in boxes}
for direction, capacity, usage, excess, x0, y0, x1, y1 in entries:
    x = (float(x0) + float(x1)) / 2
    y = (float(y0) + float(y1)) / 2
    for name, (bx0, by0, bx1, by1) in boxes.items():
        if bx0 <= x <= bx1 and by0 <= y <= by1:
            counts[name] += 1
            over[name] += int(excess)
print(f"all: {len(entries)} gcells over capacity, {sum(int(entry[3]) for entry in entries)} tracks over")
for name in boxes:
    print(f"{name}: {counts[name]} gcells over capacity, {over[name]} tracks over")
