#!/usr/bin/env python3
"""Summarizes the fan-out report with the distance between each path's end cells."""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: fanout_summary.py REPORT FINAL_DEF")
report, def_file = sys.argv[1:]

# PLACES
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
places = {}
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"^\s*- (\S+) \S+ .*?\( (\d+) (\d+) \)", section, re.M):
    places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)

# PATHS
hops = re.split(r"^HOP ", open(report).read(), flags=re.M)[1:]
if not hops:
    sys.exit("fanout_summary: no hop in the report")
print(f"{'hop':28s} {'slack ps':>9s} {'data ps':>8s} {'um':>6s}  start -> end")
failed = 0
for hop in hops:
    name, body = hop.split("\n", 1)
    start = re.search(r"^Startpoint: (\S+)", body, re.M)
    end = re.search(r"^Endpoint: (\S+)", body, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack", body, re.M)
    arrival = re.search(r"^\s*([\d.]+)\s+data arrival time", body, re.M)
    clock_pin = re.search(r"^\s*[-\d.]+\s+([\d.]+) \^ \S+/CLK ", body, re.M)
    if not (start and end and slack and arrival):
        print(f"{name:28s} no path read")
        failed = 1
        continue
    launch = float(clock_pin.group(1)) if clock_pin else 0.0
    data = float(arrival.group(1)) - launch
    cells = [start.group(1), end.group(1).rsplit("/", 1)[0]]
    points = [places.get(cell) for cell in cells]
    distance = abs(points[0][0] - points[1][0]) + abs(points[0][1] - points[1][1]) if all(points) else float("nan")
    print(f"{name:28s} {float(slack.group(1)):9.1f} {data:8.1f} {distance:6.1f}  {cells[0]} -> {end.group(1)}")
sys.exit(failed)
