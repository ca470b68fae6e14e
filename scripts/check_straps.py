import argparse
import collections
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="DEF whose straps the layout must keep")
parser.add_argument("--layout", required=True)
parser.add_argument("--layer", default="M7")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
args = parser.parse_args()

WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def special_net_shapes(path):
    """Shapes on the layer of each supply net in SPECIALNETS, in microns, counted."""
    units = None
    statements = []
    with open(path) as source:
        inside = False
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "SPECIALNETS":
                inside = True
                text = []
            elif words[0] == "END" and words[1:2] == ["SPECIALNETS"]:
                statements = " ".join(text).replace("(", " ( ").replace(")", " ) ").split(";")
                break
            elif inside:
                text.append(line)
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if not statements:
        fail(f"{path}: no SPECIALNETS section")

    shapes = {net: collections.Counter() for net in args.nets}
    for statement in statements:
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            fail(f"{path}: special net statement not understood: {statement.strip()[:80]}")
        net = tokens[1]
        if net not in shapes:
            continue
        position = 2
        while position < len(tokens):
            token = tokens[position]
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if token == "+" and following in WIRING:
                # A shield names the net it shields ahead of its layer.
                start = position + (3 if following == "SHIELD" else 2)
                position = read_wire(path, net, tokens, start, shapes, units)
            elif token == "NEW":
                position = read_wire(path, net, tokens, position + 1, shapes, units)
            elif token == "+" and following in ("RECT", "POLYGON"):
                layer = tokens[position + 2]
                position += 3
                if tokens[position:position + 2] == ["+", "MASK"]:
                    position += 3
                points, position = read_points(path, tokens, position)
                if layer == args.layer:
                    shapes[net][(following.lower(), layer, None, tuple((x / units, y / units) for x, y in points))] += 1
            else:
                position += 1
    return shapes


def read_points(path, tokens, position):
    """Points given as ( x y ) or ( x y extension ), '*' repeating the last coordinate."""
    points = []
    while position < len(tokens) and tokens[position] == "(":
        closing = tokens.index(")", position)
        values = tokens[position + 1:closing]
        if len(values) not in (2, 3):
            fail(f"{path}: point not understood: {' '.join(tokens[position:closing + 1])}")
        x, y = values[0], values[1]
        if points:
            x = points[-1][0] if x == "*" else x
            y = points[-1][1] if y == "*" else y
        try:
            points.append((int(x), int(y)))
        except ValueError:
            fail(f"{path}: point not understood: {' '.join(tokens[position:closing + 1])}")
        position = closing + 1
    return points, position


def read_wire(path, net, tokens, position, shapes, units):
    """One wiring segment: layer, width, options, then points and vias. Returns the next position."""
    layer = tokens[position]
    try:
        width = int(tokens[position + 1])
    except (IndexError, ValueError):
        fail(f"{path}: wire of {net} on {layer} has no width")
    position += 2
    while tokens[position:position + 1] == ["+"] and tokens[position + 1:position + 2] in (["SHAPE"], ["STYLE"], ["MASK"]):
        position += 3
    last = None
    while position < len(tokens) and tokens[position] not in ("NEW", "+"):
        if tokens[position] == "(":
            points, position = read_points(path, tokens, position)
            for point in points:
                if last is not None and layer == args.layer:
                    ends = tuple(sorted((last, point)))
                    shapes[net][("wire", layer, width / units, tuple((x / units, y / units) for x, y in ends))] += 1
                last = point
        elif tokens[position] == "MASK":
            position += 2
        else:
            if last is None:
                fail(f"{path}: via {tokens[position]} of {net} has no point")
            if layer == args.layer:
                shapes[net][("via " + tokens[position], layer, None, ((last[0] / units, last[1] / units),))] += 1
            position += 1
    return position


def describe(net, shape):
    kind, layer, width, points = shape
    where = " to ".join(f"({x:.3f}, {y:.3f})" for x, y in points)
    size = f" width {width:.3f}" if width is not None else ""
    return f"{net} {kind} on {layer}{size} {where}"


reference = special_net_shapes(args.reference)
layout = special_net_shapes(args.layout)

# SHAPE FOR SHAPE
faults = 0
for net in args.nets:
    if not reference[net]:
        fail(f"{args.reference}: net {net} has no shape on {args.layer}")
    missing = reference[net] - layout[net]
    extra = layout[net] - reference[net]
    for shape, count in sorted(missing.items(), key=str):
        print(f"FAIL {describe(net, shape)} is missing" + (f" ({count} times)" if count > 1 else ""))
    for shape, count in sorted(extra.items(), key=str):
        print(f"FAIL {describe(net, shape)} is not in the reference" + (f" ({count} times)" if count > 1 else ""))
    faults += sum(missing.values()) + sum(extra.values())
    print(f"{net}: {sum(layout[net].values())} shapes on {args.layer}, reference {sum(reference[net].values())}")

total = sum(sum(reference[net].values()) for net in args.nets)
if faults:
    fail(f"{args.layer} straps of {args.layout}: {faults} shapes differ from {args.reference}")
print(f"PASS {args.layer} straps of {args.layout}: all {total} shapes of {', '.join(args.nets)} as in {args.reference}")
