#!/usr/bin/env python3
"""Compare the static IR-drop maps of two sign-off runs.

Reads <run>/ir/<net>.voltage.csv of each sign-off folder given (the voltage at each cell's supply pin, as the
sign-off's IR step writes it) and prints, for each net, the worst drop with its cell and place, the largest
drop in tiles of the core, and how many cells (fill, taps and edge cells aside) stand in a window. It reports;
it checks nothing. A missing file, a bad header or a line that does not parse stops it with an error.

  ir_map.py --run c0=build/signoff/c0 --run d0=build/signoff/d0 [--window x0,y0,x1,y1] [--tile 27,20]
"""
import argparse
import collections
import csv
import os
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SUPPLY_V = 0.7  # the sign-off's VDD at the slow corner of the IR step
SKIP = ("FILLER", "PHY_", "TAP")


def read_map(path, net):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            sys.exit(f"ir_map: {path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"ir_map: {path}:{number}: line does not parse: {row}")
            drop = SUPPLY_V - volt if net == "VDD" else volt
            rows.append((row[0], x, y, drop))
    if not rows:
        sys.exit(f"ir_map: {path}: no nodes")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="name=sign-off folder")
    parser.add_argument("--window", default=None, help="x0,y0,x1,y1 in um: count cells and worst drop there")
    parser.add_argument("--tile", default="27,20", help="tile width,height in um")
    args = parser.parse_args()
    tile_w, tile_h = (float(v) for v in args.tile.split(","))
    window = [float(v) for v in args.window.split(",")] if args.window else None
    for spec in args.run:
        name, _, folder = spec.partition("=")
        if not folder:
            sys.exit(f"ir_map: --run {spec}: want name=folder")
        for net in ("VDD", "VSS"):
            path = os.path.join(folder, "ir", f"{net}.voltage.csv")
            if not os.path.isfile(path):
                sys.exit(f"ir_map: {path}: missing")
            rows = read_map(path, net)
            worst = max(rows, key=lambda r: r[3])
            print(f"{name} {net}: worst {worst[3] * 1000:.1f} mV ({worst[3] / SUPPLY_V * 100:.2f}%) "
                  f"at ({worst[1]:.1f}, {worst[2]:.1f}) um, {worst[0]}")
            tiles = collections.defaultdict(float)
            for _, x, y, drop in rows:
                key = (int(x // tile_w), int(y // tile_h))
                tiles[key] = max(tiles[key], drop)
            cols = max(k[0] for k in tiles) + 1
            lines = max(k[1] for k in tiles) + 1
            print(f"  largest drop in mV, tiles of {tile_w:g} x {tile_h:g} um, north at the top")
            for row in range(lines - 1, -1, -1):
                cells = " ".join(f"{tiles.get((col, row), 0) * 1000:5.1f}" for col in range(cols))
                print(f"  y {row * tile_h:6.1f} {cells}")
            if window:
                x0, y0, x1, y1 = window
                inside = [r for r in rows if x0 <= r[1] <= x1 and y0 <= r[2] <= y1
                          and not r[0].startswith(SKIP)]
                groups = collections.Counter(r[0].split(".")[0].split("\\")[0] for r in inside)
                named = ", ".join(f"{g} {n}" for g, n in groups.most_common() if n > 1)
                top = max((r[3] for r in inside), default=0.0)
                print(f"  window ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um: {len(inside)} cells, "
                      f"worst {top * 1000:.1f} mV; by unit: {named}")


if __name__ == "__main__":
    main()
