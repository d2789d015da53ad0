#!/usr/bin/env python3
import sys

# Slacks are written to 0.001 ps and the resolved delays to 0.001 ps, so two
# roundings apart is the same path.
TOLERANCE = 0.0025
CHECKS = ["setup", "hold"]


def read_slacks(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL handoff_sdc: can't read {path} ({error.strerror})")
    for line in lines:
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"FAIL handoff_sdc: {path}: bad line '{line}'")
        slacks[fields[0]] = [None if value == "none" else float(value) for value in fields[1:]]
    if not slacks:
        sys.exit(f"FAIL handoff_sdc: {path} lists no port")
    return slacks


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: handoff_compare_sdc.py MODE_SLACKS STANDALONE_SLACKS LABEL [TIMED_PORT...]")
    mode = read_slacks(sys.argv[1])
    alone = read_slacks(sys.argv[2])
    label = sys.argv[3]
    failed = False

    # PORTS THAT MUST BE TIMED
    # A port named here needs a setup and a hold slack in both files, so that
    # a delay lost from both can't pass as equal.
    for port in sys.argv[4:]:
        missing = [f"{name} {check}" for name, slacks in (("mode", mode.get(port)), ("stand-alone", alone.get(port)))
                   for index, check in enumerate(CHECKS) if slacks is None or slacks[index] is None]
        if missing:
            failed = True
            print(f"FAIL {label}: {port} is not timed ({', '.join(missing)})")
        else:
            print(f"PASS {label}: {port} timed, setup {alone[port][0]:.3f} ps and hold {alone[port][1]:.3f} ps stand-alone")

    if set(mode) != set(alone):
        only = sorted(set(mode) ^ set(alone))
        print(f"FAIL {label}: port lists differ ({', '.join(only[:5])})")
        sys.exit(1)

    # WITHOUT THE CLOCK PATH CREDIT
    # Both files must give the same slack at every port and check.
    differ = []
    timed = 0
    for port in sorted(mode):
        for index, check in enumerate(CHECKS, start=2):
            ours, theirs = mode[port][index], alone[port][index]
            if ours is None and theirs is None:
                continue
            timed += 1
            if ours is None or theirs is None or abs(ours - theirs) > TOLERANCE:
                differ.append(f"{port} {check} {ours} against {theirs}")
    if differ:
        failed = True
        print(f"FAIL {label}: {len(differ)} port slacks differ without the clock path credit, first {differ[0]}")
    else:
        print(f"PASS {label}: {timed} port slacks equal without the clock path credit")

    # AS TIMED
    # The mode file may earn a credit that the plain numbers cannot, so the
    # stand-alone file may only be lower, never higher.
    higher = []
    gaps = {check: 0.0 for check in CHECKS}
    lower = 0
    for port in sorted(mode):
        for index, check in enumerate(CHECKS):
            ours, theirs = mode[port][index], alone[port][index]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None or theirs > ours + TOLERANCE:
                higher.append(f"{port} {check} {ours} against {theirs}")
                continue
            if ours - theirs > TOLERANCE:
                lower += 1
                gaps[check] = max(gaps[check], ours - theirs)
    if higher:
        failed = True
        print(f"FAIL {label}: {len(higher)} port slacks higher with the stand-alone file, first {higher[0]}")
    else:
        print(f"PASS {label}: no port slack higher with the stand-alone file; {lower} lower by the credit,"
              f" at most {gaps['setup']:.3f} ps setup and {gaps['hold']:.3f} ps hold")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
