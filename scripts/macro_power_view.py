#!/usr/bin/env python3
import argparse
import re
import sys


def without_groups(text, name):
    """The Liberty text with every group of this name, braces and all, taken out."""
    pieces = []
    position = 0
    for match in re.finditer(rf"^[ \t]*{name}\s*\([^)]*\)\s*{{", text, re.M):
        if match.start() < position:
            continue
        depth = 1
        end = match.end()
        while depth:
            if end >= len(text):
                sys.exit(f"FAIL unbalanced braces in a {name} group")
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        pieces.append(text[position:match.start()])
        position = end + (text[end] == "\n" if end < len(text) else 0)
    pieces.append(text[position:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description="A register file's Liberty view without its own power, whose "
                                                 "power is then the specification's estimate alone.")
    parser.add_argument("source", help="the kit's Liberty file of the macro")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()
    groups = len(re.findall(r"^\s*internal_power\s*\(", text, re.M))
    text = without_groups(text, "internal_power")
    text, leakages = re.subn(r"^(\s*cell_leakage_power\s*:\s*)[\d.eE+-]+", r"\g<1>0", text, flags=re.M)
    if not groups or leakages != 1 or re.search(r"^\s*internal_power\s*\(", text, re.M):
        sys.exit(f"FAIL {args.source}: {groups} internal power groups and {leakages} leakage values found")
    with open(args.output, "w") as target:
        target.write(f"/* Written by scripts/macro_power_view.py from {args.source}: internal power and leakage removed. */\n")
        target.write(text)
    print(f"{args.output}: {groups} internal power groups removed, leakage set to 0")


if __name__ == "__main__":
    main()
