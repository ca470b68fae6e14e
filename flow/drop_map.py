#!/usr/bin/env python3
import argparse
import struct
import zlib

import numpy as np
import pandas as pd

# COLOUR SCALE
# Blue at no drop, through green and yellow, to red at the limit; magenta above it.
RAMP = np.array([[40, 60, 200], [40, 180, 90], [240, 220, 40], [220, 40, 30]], dtype=float)
OVER = np.array([200, 0, 200], dtype=np.uint8)
EMPTY = np.array([255, 255, 255], dtype=np.uint8)
GAP = 8


def colour(drop_mv, limit_mv):
    position = np.clip(drop_mv / limit_mv, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.floor(position).astype(int).clip(0, len(RAMP) - 2)
    share = (position - low)[..., None]
    return (RAMP[low] * (1 - share) + RAMP[low + 1] * share).astype(np.uint8)


def panel(path, supply, die, bin_um, limit_mv):
    pins = pd.read_csv(path)
    if pins.empty:
        raise SystemExit(f"{path} holds no pin")
    ground = pins["Voltage"].mean() < supply / 2
    drop = (pins["Voltage"] if ground else supply - pins["Voltage"]) * 1000
    columns = int(np.ceil(die[0] / bin_um))
    rows = int(np.ceil(die[1] / bin_um))
    worst = np.full((rows, columns), np.nan)
    x = (pins["X location"] / bin_um).astype(int).clip(0, columns - 1)
    y = (pins["Y location"] / bin_um).astype(int).clip(0, rows - 1)
    for column, row, value in zip(x, y, drop):
        if not value <= worst[row, column]:
            worst[row, column] = value
    image = np.empty((rows, columns, 3), dtype=np.uint8)
    image[:] = EMPTY
    known = ~np.isnan(worst)
    image[known] = colour(worst[known], limit_mv)
    image[known & (worst > limit_mv)] = OVER
    return image[::-1], drop.max()


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the static drop of ir/NET.voltage.csv files as a PNG map, one panel a file.")
    parser.add_argument("voltages", nargs="+", help="NET.voltage.csv files, drawn top to bottom")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--supply", type=float, default=0.7, help="V")
    parser.add_argument("--limit", type=float, default=21.0, help="drop in mV drawn red")
    parser.add_argument("--bin", type=float, default=1.0, help="square size in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels a square")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    panels = []
    for path in arguments.voltages:
        image, worst = panel(path, arguments.supply, arguments.die, arguments.bin, arguments.limit)
        print(f"{path}: worst {worst:.1f} mV")
        panels.append(np.kron(image, np.ones((arguments.scale, arguments.scale, 1), dtype=np.uint8)))
    width = max(image.shape[1] for image in panels)
    gap = np.full((GAP, width, 3), 255, dtype=np.uint8)
    stacked = []
    for image in panels:
        stacked += [image, gap]
    write_png(arguments.output, np.concatenate(stacked[:-1]))


if __name__ == "__main__":
    main()
