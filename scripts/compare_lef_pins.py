#!/usr/bin/env python3
import argparse
import re
import sys


def read_pins(path):
    """Each PIN block of a LEF abstract, as its statements in order, with spaces normalised."""
    with open(path) as source:
        text = source.read()
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        statements = [" ".join(line.split()) for line in match[2].splitlines() if line.strip()]
        pins[match[1]] = statements
    if not pins:
        sys.exit(f"FAIL {path}: no PIN blocks")
    return pins


parser = argparse.ArgumentParser(description="Compare the pins of two LEF abstracts.")
parser.add_argument("reference")
parser.add_argument("candidate")
args = parser.parse_args()

reference = read_pins(args.reference)
candidate = read_pins(args.candidate)
faults = []
for name in sorted(set(reference) - set(candidate)):
    faults.append(f"pin {name} is missing from {args.candidate}")
for name in sorted(set(candidate) - set(reference)):
    faults.append(f"pin {name} is new in {args.candidate}")
for name in sorted(set(reference) & set(candidate)):
    if reference[name] != candidate[name]:
        faults.append(f"pin {name} differs: {len(reference[name])} and {len(candidate[name])} statements")

order_reference = list(reference)
order_candidate = list(candidate)
if not faults and order_reference != order_candidate:
    faults.append("the pins are in another order")

shapes = sum(sum(1 for line in block if line.startswith("RECT")) for block in reference.values())
print(f"{len(reference)} pins and {shapes} pin shapes in {args.reference}")
for fault in faults[:20]:
    print(f"FAIL {fault}")
if faults:
    sys.exit(1)
print(f"PASS every pin of {args.candidate} equals {args.reference}: name, direction, use, layers, shapes and order")
