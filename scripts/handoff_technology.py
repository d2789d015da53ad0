#!/usr/bin/env python3
import re
import sys


def blocks(path):
    """The technology LEF's LAYER, VIA and VIARULE blocks by kind and name, and the lines outside them."""
    found = {}
    rest = []
    kind = name = None
    body = []
    for line in open(path).read().splitlines():
        if kind is None:
            match = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", line)
            if match and ";" not in line:
                kind, name, body = match.group(1), match.group(2), [line]
            elif line.strip():
                rest.append(line)
            continue
        body.append(line)
        if re.match(rf"^END\s+{re.escape(name)}\s*$", line):
            found[(kind, name)] = body
            kind = None
    return found, rest


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_technology.py KIT_LEF SEVEN_LAYER_LEF")
    kit, kit_rest = blocks(sys.argv[1])
    seven, seven_rest = blocks(sys.argv[2])
    removed = [key for key in kit if key not in seven]
    added = [key for key in seven if key not in kit]
    changed = [key for key in seven if key in kit and seven[key] != kit[key]]
    if added or changed or kit_rest != seven_rest:
        print(f"FAIL technology: the seven-layer LEF adds {added[:3]}, changes {changed[:3]}"
              f"{' and other lines' if kit_rest != seven_rest else ''}", file=sys.stderr)
        sys.exit(1)

    print("The seven-layer technology LEF is the kit's asap7_tech_1x_201209.lef with whole blocks removed and")
    print("nothing else changed. flow/platform/make_platform.tcl writes it, and removes the same layers from")
    print("the track, RC, extraction and KLayout files of the platform.")
    print()
    for kind, title in (("LAYER", "Layers"), ("VIA", "Vias"), ("VIARULE", "Via rules")):
        names = [name for key_kind, name in removed if key_kind == kind]
        print(f"{title} removed ({len(names)}): {' '.join(names) if names else 'none'}")
    kept = [name for kind, name in seven if kind == "LAYER"]
    print(f"Layers kept ({len(kept)}): {' '.join(kept)}")


if __name__ == "__main__":
    main()
