#!/usr/bin/env python3
import argparse
import re
import sys

# Taps, fillers and decaps are physical only and not part of the netlist that sized the outline.
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "ENDCAP", "ENDCAP PRE", "ENDCAP POST"}


# LEF AND DEF READERS
def read_lef(paths):
    """Class and size of every macro, and the size of every site, in microns."""
    masters = {}
    sites = {}
    for path in paths:
        name = kind = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name, kind = words[1], words[0]
                    if kind == "MACRO":
                        masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS" and kind == "MACRO":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        masters[name]["size"] = size
                    else:
                        sites[name] = size
                elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = kind = None
    missing = [name for name, master in masters.items() if master["size"] is None]
    if not masters or missing:
        sys.exit(f"FAIL LEF files {' '.join(paths)}: no macros, or no size for {' '.join(missing[:5])}")
    return masters, sites


def read_def(path):
    """Units, die, rows and components of a DEF file; components as (name, master, status, x, y, orient)."""
    with open(path) as source:
        text = source.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"FAIL {path}: no UNITS, DIEAREA or COMPONENTS section")
    scale = float(units[1])
    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, across, up, step_x, step_y = row.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(across), int(up),
                     int(step_x or 0) / scale, int(step_y or 0) / scale))
    components = []
    for statement in section[2].split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"FAIL {path}: cannot read component '{statement.strip()[:80]}'")
        status = x = y = orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 3 < len(words):
                status, x, y, orient = word, int(words[index + 1]) / scale, int(words[index + 2]) / scale, words[index + 3]
            elif word == "UNPLACED":
                status = word
        components.append((words[1], words[2], status, x, y, orient))
    if len(components) != int(section[1]):
        sys.exit(f"FAIL {path}: {len(components)} components read, {section[1]} declared")
    die_box = tuple(int(value) / scale for value in die.groups())
    return die_box, rows, components


def core_box(rows, sites, path):
    """The core is the box around every row, as the placer derives it."""
    if not rows:
        sys.exit(f"FAIL {path}: no rows")
    boxes = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            sys.exit(f"FAIL {path}: site {site} is in no LEF file")
        width, height = sites[site]
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def scan_twin(master, masters):
    """The scan flop that takes the place of a plain flop, or the master itself."""
    match = re.fullmatch(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)", master)
    if match:
        twin = f"SDF{match[1]}x{match[2]}_{match[3]}"
        if twin not in masters:
            sys.exit(f"FAIL flop {master} has no scan twin {twin} in the LEF files")
        return twin
    return master


def main():
    parser = argparse.ArgumentParser(description="Utilization of a floorplan against its target.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, required=True, help="percent")
    parser.add_argument("--tolerance", type=float, required=True, help="percentage points")
    args = parser.parse_args()

    masters, sites = read_lef(args.lef)
    die, rows, components = read_def(args.def_file)
    lx, ly, ux, uy = core_box(rows, sites, args.def_file)
    core_area = (ux - lx) * (uy - ly)

    # AREA BY KIND
    # Every flop counts at its scan flop's area, so a floorplan before the scan swap reads as one after it.
    cell_area = macro_area = 0.0
    cells = macros = flops_counted_as_scan = 0
    for name, master, status, x, y, orient in components:
        if master not in masters:
            sys.exit(f"FAIL {args.def_file}: master {master} of {name} is in no LEF file")
        kind = masters[master]["class"]
        if kind in PHYSICAL_CLASSES:
            continue
        counted = scan_twin(master, masters)
        flops_counted_as_scan += counted != master
        width, height = masters[counted]["size"]
        if kind == "BLOCK":
            macro_area += width * height
            macros += 1
        else:
            cell_area += width * height
            cells += 1
    if not cells:
        sys.exit(f"FAIL {args.def_file}: no standard cells")
    used = 100 * (cell_area + macro_area) / core_area

    print(f"core {ux - lx:.3f} x {uy - ly:.3f} um, {core_area:.1f} um2")
    print(f"standard cells {cells}, {cell_area:.1f} um2 ({flops_counted_as_scan} flops at their scan flop's area)")
    print(f"macros {macros}, {macro_area:.1f} um2")
    print(f"utilization {used:.2f}%, target {args.target:.2f}% +/- {args.tolerance:.2f}")
    if abs(used - args.target) > args.tolerance:
        print(f"FAIL utilization {used:.2f}% is {used - args.target:+.2f} points from {args.target:.2f}%")
        sys.exit(1)
    print("PASS utilization")


if __name__ == "__main__":
    main()
