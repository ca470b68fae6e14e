import argparse
import re
import sys

# A copy of a DEF in which one supply strap is moved sideways, as a grid drawn at another
# offset would place it.
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="source", required=True)
parser.add_argument("--net", default="VDD")
parser.add_argument("--layer", default="M7")
parser.add_argument("--shift", type=float, default=0.576, help="microns along x")
parser.add_argument("--out", required=True)
args = parser.parse_args()

wire = re.compile(r"^(\s*(?:NEW|\+ ROUTED) " + re.escape(args.layer) + r" [1-9]\d* .*?)\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$")
units = None
net = None
moved = None
with open(args.source) as source, open(args.out, "w") as target:
    for line in source:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["-"] and len(words) > 1:
            net = words[1]
        match = wire.match(line)
        if moved is None and net == args.net and match and units:
            step = round(args.shift * units)
            head, x1, y1, x2, y2 = match.groups()
            line = f"{head}( {int(x1) + step} {y1} ) ( {int(x2) + step} {y2} )\n"
            moved = (int(x1), int(y1), int(x2), int(y2), step)
        target.write(line)
if moved is None:
    sys.exit(f"error: {args.source} has no {args.layer} wire of {args.net}")
x1, y1, x2, y2, step = moved
print(f"{args.net} strap on {args.layer} from ({x1}, {y1}) to ({x2}, {y2}) moved by {step} along x, in {args.out}")
