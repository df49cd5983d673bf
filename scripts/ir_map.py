#!/usr/bin/env python3
"""Static drop map of a level from a sign-off run's ir folder (NET.voltage.csv).

Each rail is one panel, supply above ground, at one pixel a micron and
scaled up. A pixel holds the worst drop of the cell pins in it, coloured from
blue (none) through green and yellow to red at the limit, and white above
it; grey pixels hold no pin. A hardened block has a single node, drawn as a
square ringed in black.
"""

import argparse
import csv
import pathlib

import klayout.lay as lay
import numpy as np

GREY = 0xD0D0D0
WHITE = 0xFFFFFF
BLACK = 0x000000
GAP = 12


def colour(fraction):
    """Blue, cyan, green, yellow, red from 0 to 1."""
    stops = [(0.0, (40, 60, 200)), (0.25, (0, 190, 230)), (0.5, (40, 180, 60)),
             (0.75, (240, 220, 0)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            rgb = [round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb)]
            return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return 0


def read_rail(path, supply):
    """Pin drops in mV as arrays x, y, drop, and the block nodes."""
    xs, ys, drops, blocks = [], [], [], []
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for row in rows:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = 1000.0 * (supply - volts)
            xs.append(x)
            ys.append(y)
            drops.append(drop)
            if "/" not in row[0] and row[0].endswith("u_tile"):
                blocks.append((x, y, drop))
    if not xs:
        raise SystemExit(f"{path}: no pin")
    return np.array(xs), np.array(ys), np.array(drops), blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir", help="a sign-off run's ir folder")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--volts", type=float, default=0.7, help="supply, V")
    parser.add_argument("--limit", type=float, default=2.0, help="drop at full red, % of the supply")
    parser.add_argument("--scale", type=int, default=2, help="pixels a micron")
    args = parser.parse_args()

    limit_mv = args.volts * 10.0 * args.limit
    columns, rows = int(np.ceil(args.width)), int(np.ceil(args.height))
    scale = args.scale
    image = lay.PixelBuffer(columns * scale, (2 * rows + GAP) * scale)
    image.fill(WHITE)
    for panel, (net, supply) in enumerate((("VDD", args.volts), ("VSS", 0.0))):
        path = pathlib.Path(args.ir) / f"{net}.voltage.csv"
        xs, ys, drops, blocks = read_rail(path, supply)
        if net == "VSS":
            drops, blocks = -drops, [(x, y, -drop) for x, y, drop in blocks]
        worst = np.full((rows, columns), np.nan)
        column = np.clip(xs.astype(int), 0, columns - 1)
        row = np.clip(ys.astype(int), 0, rows - 1)
        order = np.argsort(drops)
        worst[row[order], column[order]] = drops[order]
        top = panel * (rows + GAP)
        for r in range(rows):
            for c in range(columns):
                value = worst[r, c]
                pixel = GREY if np.isnan(value) else WHITE if value > limit_mv else colour(value / limit_mv)
                for dy in range(scale):
                    for dx in range(scale):
                        image.set_pixel(c * scale + dx, (top + rows - 1 - r) * scale + dy, pixel)
        for x, y, drop in blocks:
            cx, cy = int(x) * scale, (top + rows - 1 - int(y)) * scale
            for dy in range(-5 * scale, 5 * scale + 1):
                for dx in range(-5 * scale, 5 * scale + 1):
                    edge = max(abs(dx), abs(dy)) > 4 * scale
                    pixel = BLACK if edge else WHITE if drop > limit_mv else colour(drop / limit_mv)
                    image.set_pixel(cx + dx, cy + dy, pixel)
        print(f"{net}: worst pin {drops.max():.1f} mV, worst block {max(d for _, _, d in blocks):.1f} mV")
    image.write_png(args.output)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
