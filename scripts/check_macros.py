#!/usr/bin/env python3
import argparse
import collections
import sys

from check_utilization import core_box, read_def, read_lef

# DEF names of the orientations R0 and MY. The macros' pins are on M4 along a vertical edge,
# so a rotation or a flip about the x axis would leave them off their tracks.
ALLOWED = {"N": "R0", "FN": "MY"}
ROTATED = {"E", "W", "FE", "FW"}


def main():
    parser = argparse.ArgumentParser(description="Count, orientation and place of the macros in a layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--expect", nargs="+", required=True, metavar="MASTER=COUNT")
    args = parser.parse_args()

    expected = {}
    for item in args.expect:
        master, _, count = item.partition("=")
        expected[master] = int(count)
    masters, sites = read_lef(args.lef)
    die, rows, components = read_def(args.def_file)
    core_lx, core_ly, core_ux, core_uy = core_box(rows, sites, args.def_file)

    faults = []
    counts = collections.Counter()
    for name, master, status, x, y, orient in components:
        if masters.get(master, {}).get("class") != "BLOCK":
            continue
        counts[master] += 1
        if status not in ("PLACED", "FIXED"):
            faults.append(f"macro {name} is {status or 'without a place'}")
            continue
        if orient not in ALLOWED:
            faults.append(f"macro {name} is {orient}, not R0 (N) or MY (FN)")
        width, height = masters[master]["size"]
        if orient in ROTATED:
            width, height = height, width
        if x < core_lx - 1e-6 or y < core_ly - 1e-6 or x + width > core_ux + 1e-6 or y + height > core_uy + 1e-6:
            faults.append(f"macro {name} at ({x:.3f}, {y:.3f}) to ({x + width:.3f}, {y + height:.3f}) "
                          f"leaves the core ({core_lx:.3f}, {core_ly:.3f}) to ({core_ux:.3f}, {core_uy:.3f})")

    for master in sorted(set(expected) | set(counts)):
        if counts[master] != expected.get(master, 0):
            faults.append(f"{counts[master]} instances of {master}, {expected.get(master, 0)} expected")

    print(f"macros {sum(counts.values())}: " + ", ".join(f"{counts[master]} {master}" for master in sorted(counts)))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("PASS macros: counts, orientation R0 or MY, inside the core")


if __name__ == "__main__":
    main()
