#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

from check_utilization import read_def, read_lef

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLASSES = ("logic", "slew/cap repair buffers", "flops", "clock tree", "clock gates", "setup-repair buffers",
           "hold-repair buffers", "port buffers", "spares", "ties", "macros", "physical")
NOT_STANDARD = {"macros", "physical"}

# CLASS RULES
# Cells that the layout tool adds are known by their name, the netlist's own cells by their master.
BUFFER_CLASSES = (
    (r"hold\d+", "hold-repair buffers"),
    (r"(rebuffer|split)\d+", "setup-repair buffers"),
    (r"(load_slew|wire|max_cap|max_length|fanout)\d+", "slew/cap repair buffers"),
    (r"(input|output)\d+", "port buffers"),
    (r"clkbuf_\w+|macro_clock\d+", "clock tree"),
    (r"scan_out_inverter_\d+", "port buffers"),
)
BUFFER_MASTERS = re.compile(r"(BUF|INV|HB|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
# Synthesis names (_123_, a tie's copies _123__4, or the RTL's own with its hierarchy), and logic
# that timing repair remapped.
NETLIST_NAME = re.compile(r"_\d+_(_\d+)?$|.*[.$\[]|remap\d+$")
MASTER_CLASSES = (
    (r"(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)", "flops"),
    (r"ICG\w*_ASAP7_75t_(L|R|SL)", "clock gates"),
    (r"TIE(HI|LO)\w*_ASAP7_75t_(L|R|SL)", "ties"),
    (r"\w+_ASAP7_75t_(L|R|SL)", "logic"),
)


def classify(instance, cell):
    """The class of one instance, or None where the rules do not decide it."""
    if instance.startswith("spare_"):
        return "spares"
    if re.fullmatch(r"(TAPCELL|FILLER|DECAP)\w*", cell):
        return "physical"
    if cell.startswith("fakeregfile_"):
        return "macros"
    for pattern, name in BUFFER_CLASSES:
        if re.fullmatch(pattern, instance):
            return name if BUFFER_MASTERS.match(cell) else None
    if NETLIST_NAME.match(instance):
        for pattern, name in MASTER_CLASSES:
            if re.fullmatch(pattern, cell):
                return name
    return None


# POWER TABLE
def read_table(path):
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines:
        sys.exit(f"FAIL {path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        sys.exit(f"FAIL {path}: no column {', '.join(missing)}")
    index = [header.index(column) for column in COLUMNS]
    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"FAIL {path} line {number}: {len(fields)} fields, {len(header)} columns")
        instance, cell, *values = (fields[i] for i in index)
        try:
            values = [float(value) for value in values]
        except ValueError:
            sys.exit(f"FAIL {path} line {number}: power is not a number: {line}")
        # Internal power can be a little below zero, where a cell's tables say so.
        if not instance or not cell or not all(math.isfinite(value) for value in values):
            sys.exit(f"FAIL {path} line {number}: no name or cell, or a power that is no number: {line}")
        if abs(sum(values[:3]) - values[3]) > 1e-15 + 1e-6 * abs(values[3]):
            sys.exit(f"FAIL {path} line {number}: total is not the sum of its parts: {line}")
        if instance in seen:
            sys.exit(f"FAIL {path} line {number}: instance {instance} is listed twice")
        seen.add(instance)
        rows.append((instance, cell, values))
    if not rows:
        sys.exit(f"FAIL {path}: no instances")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Power and cell count, and optionally cell area, by class of "
                                                 "instance, from a power table of every instance.")
    parser.add_argument("table", help="instances.tsv of sign-off or of the power estimate")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEF files, for the area of each class")
    parser.add_argument("--def", dest="def_file", help="layout whose components must be the table's instances")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                        help="estimate added for each instance of a macro, as sign-off adds it")
    args = parser.parse_args()

    rows = read_table(args.table)
    estimates = {}
    for item in args.macro_mw:
        match = re.fullmatch(r"(\S+)=([\d.]+)", item)
        if not match:
            sys.exit(f"FAIL --macro-mw {item}: not MASTER=MW")
        estimates[match[1]] = float(match[2])

    # AREA
    # The DEF, where given, must hold exactly the table's instances on the same masters.
    sizes = None
    if args.def_file and not args.lef:
        sys.exit("FAIL --def needs --lef")
    if args.lef:
        masters, _ = read_lef(args.lef)
        sizes = {name: master["size"][0] * master["size"][1] for name, master in masters.items()}
    if args.def_file:
        placed = {name.replace("\\", ""): master for name, master, *_ in read_def(args.def_file)[2]}
        listed = {instance: cell for instance, cell, _ in rows}
        if placed != listed:
            different = sorted(set(placed.items()) ^ set(listed.items()))
            sys.exit(f"FAIL {args.def_file} and {args.table} differ in {len(different)} instances, "
                     f"such as {different[0][0]} ({different[0][1]})")

    # CLASSES
    sums = {name: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    unknown = collections.Counter()
    examples = {}
    for instance, cell, values in rows:
        name = classify(instance, cell)
        if name is None:
            kind = (re.sub(r"\d+", "N", instance.split(".")[0]), cell)
            unknown[kind] += 1
            examples.setdefault(kind, instance)
            continue
        if sizes is not None and cell not in sizes:
            sys.exit(f"FAIL {instance}: cell {cell} is in no LEF file")
        total = sums[name]
        total[0] += 1
        for position, value in enumerate(values, 1):
            total[position] += 1e3 * value
        total[5] += sizes[cell] if sizes is not None else 0.0
    if unknown:
        for kind, count in unknown.most_common(10):
            print(f"FAIL no class for {examples[kind]} ({kind[1]}) and {count - 1} more like it")
        sys.exit(1)

    # REPORT
    standard = [sum(sums[name][i] for name in CLASSES if name not in NOT_STANDARD) for i in range(6)]
    every = [sum(sums[name][i] for name in CLASSES) for i in range(6)]
    area = sizes is not None
    print(f"{'class':<26}{'cells':>8}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}{'share':>8}"
          + (f"{'area':>11}" if area else ""))
    print(f"{'':<26}{'':>8}{'mW':>10}{'mW':>10}{'mW':>10}{'mW':>10}{'%':>8}" + (f"{'um2':>11}" if area else ""))
    for name, total in [(name, sums[name]) for name in CLASSES] + [("standard cells", standard), ("all", every)]:
        share = 100 * total[4] / every[4] if every[4] else 0.0
        print(f"{name:<26}{total[0]:>8}{total[1]:>10.3f}{total[2]:>10.3f}{total[3]:>10.4f}{total[4]:>10.3f}{share:>8.1f}"
              + (f"{total[5]:>11.1f}" if area else ""))
    if estimates:
        added = 0.0
        for instance, cell, _ in rows:
            if classify(instance, cell) == "macros":
                if cell not in estimates:
                    sys.exit(f"FAIL macro {instance} ({cell}) has no --macro-mw estimate")
                added += estimates[cell]
        print(f"all, with {added:.3f} mW of macro estimates: {every[4] + added:.3f} mW")


if __name__ == "__main__":
    main()
