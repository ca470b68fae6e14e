#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from check_utilization import PHYSICAL_CLASSES, read_def, read_lef

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")


def masters_of_netlist(path):
    masters = []
    with open(path) as source:
        for line in source:
            match = INSTANCE.match(line)
            if match and match[1] not in VERILOG_WORDS:
                masters.append(match[1])
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT among the standard cells of a netlist or DEF.")
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of standard cells")
    args = parser.parse_args()

    masters, _ = read_lef(args.lef)
    if args.design.endswith(".def"):
        used = [component[1] for component in read_def(args.design)[2]]
    else:
        used = masters_of_netlist(args.design)

    # Taps, fillers and decaps are left out, since they carry no logic and would thin the share.
    counts = collections.Counter()
    for master in used:
        if master not in masters:
            sys.exit(f"FAIL {args.design}: cell {master} is in no LEF file")
        if masters[master]["class"] in PHYSICAL_CLASSES or masters[master]["class"] == "BLOCK":
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if not match:
            sys.exit(f"FAIL {args.design}: cell {master} has no threshold voltage in its name")
        counts[match[1]] += 1
    total = sum(counts.values())
    if not total:
        sys.exit(f"FAIL {args.design}: no standard cells")
    share = 100 * counts["SL"] / total

    print(f"standard cells {total}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1f}%)")
    if share > args.limit:
        print(f"FAIL SLVT takes {share:.1f}% of the standard cells, over {args.limit:.0f}%")
        sys.exit(1)
    print(f"PASS SLVT share {share:.1f}% within {args.limit:.0f}%")


if __name__ == "__main__":
    main()
