#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

VT_SUFFIXES = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description="File list for a simulation of a netlist with the kit's cell models.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    kit_files = sorted(pathlib.Path(args.cells).glob("asap7sc7p5t_*.v")) + [pathlib.Path(args.cells) / "empty.v"]
    if len(kit_files) < 2 or not all(path.is_file() for path in kit_files):
        sys.exit(f"FAIL no cell models in {args.cells}")

    # CELL MODELS
    # The kit models its RVT cells only. Each file is copied for the other threshold voltages
    # with the module names changed; its primitives are guarded, so they are defined once.
    libraries = []
    for vt in VT_SUFFIXES:
        for path in kit_files:
            text = path.read_text()
            if vt != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            copy = out / f"{path.stem}_{vt}.v"
            copy.write_text(text)
            libraries.append(copy)

    sources = libraries + [pathlib.Path(path) for path in args.models + [args.netlist, args.bench]]
    (out / "files.f").write_text("".join(f"{path.resolve()}\n" for path in sources))


if __name__ == "__main__":
    main()
