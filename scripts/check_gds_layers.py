#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import klayout.db as kdb


def layer_numbers(technology, names):
    """GDS layer numbers of the named layers, from the layer map of a KLayout technology file."""
    text = pathlib.Path(technology).read_text()
    numbers = {}
    for name, number in re.findall(r"'(\w+)(?:\.\w+)?\s*:\s*(\d+)/\d+'", text):
        numbers.setdefault(name, set()).add(int(number))
    missing = [name for name in names if name not in numbers]
    if missing:
        sys.exit(f"FAIL {technology}: no layer map entry for {' '.join(missing)}")
    return {name: numbers[name] for name in names}


def strap_shares(path):
    """Strap share of each layer as the power grid step reports it, in percent."""
    shares = {}
    for layer, share in re.findall(r"^strap share (\w+) ([\d.]+)% of tracks over standard cells",
                                   pathlib.Path(path).read_text(), re.M):
        shares[layer] = float(share)
    return shares


def main():
    parser = argparse.ArgumentParser(description="Removed layers in a GDS file and the strap share of the top layers.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file with the full stack's layer map")
    parser.add_argument("--removed", nargs="+", required=True)
    parser.add_argument("--kept", required=True, help="a layer that must hold geometry, so an empty file fails")
    parser.add_argument("--pdn-report", required=True)
    parser.add_argument("--strap-layers", nargs="+", required=True)
    parser.add_argument("--strap-limit", type=float, required=True, help="percent of tracks")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    numbers = layer_numbers(args.technology, args.removed + [args.kept])
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"FAIL {args.gds}: no single top cell")

    # SHAPES BY LAYER
    # Every datatype of a layer counts (drawing, pin and label), through the whole hierarchy.
    shapes = {name: 0 for name in numbers}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, layer_set in numbers.items():
            if info.layer in layer_set:
                iterator = top.begin_shapes_rec(index)
                while not iterator.at_end():
                    shapes[name] += 1
                    iterator.next()

    lines = [f"GDS {args.gds}, top cell {top.name}"]
    faults = []
    for name in args.removed:
        lines.append(f"layer {name} ({'/'.join(str(number) for number in sorted(numbers[name]))}): {shapes[name]} shapes")
        if shapes[name]:
            faults.append(f"{shapes[name]} shapes on removed layer {name}")
    if not shapes[args.kept]:
        faults.append(f"no shapes on {args.kept}: the file holds no layout")

    # STRAP SHARE
    shares = strap_shares(args.pdn_report)
    for layer in args.strap_layers:
        if layer not in shares:
            faults.append(f"{args.pdn_report} gives no strap share for {layer}")
            continue
        lines.append(f"strap share {layer}: {shares[layer]:.1f}% of tracks over standard cells (limit {args.strap_limit:.0f}%)")
        if shares[layer] > args.strap_limit:
            faults.append(f"straps take {shares[layer]:.1f}% of {layer} tracks, over {args.strap_limit:.0f}%")

    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("FAIL removed layers and strap share" if faults else "PASS no geometry on removed layers, strap share within its limit")
    pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
