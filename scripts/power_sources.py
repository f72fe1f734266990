#!/usr/bin/env python3

import argparse
import math
import sys

from check_floorplan import Design, Failure


def straps(design, net, layer):
    found = [(x1, y1, x2, y2) for name, level, x1, y1, x2, y2 in design.layout.special_shapes
             if name == net and level == layer and y2 - y1 > 10 * (x2 - x1)]
    if not found:
        raise Failure(f"no {layer} straps of {net} in the DEF")
    return sorted(set(found))


# bumps of one rail on a grid of at most the pitch over the core, the other rail's half a pitch apart;
# each bump is centred on its nearest strap and fed at points along the straps under its pad
def sources(design, net, offset, pitch, pad, step, layer):
    x1, y1, x2, y2 = design.core
    columns = math.ceil((x2 - x1) / pitch)
    rows = math.ceil((y2 - y1) / pitch)
    column_pitch, row_pitch = (x2 - x1) / columns, (y2 - y1) / rows
    lines = straps(design, net, layer)
    bumps, points = [], []
    for column in range(columns):
        for row in range(rows):
            x = x1 + (column + offset) * column_pitch
            y = y1 + (row + offset) * row_pitch
            centre = min(lines, key=lambda line: abs((line[0] + line[2]) / 2 - x))
            x = (centre[0] + centre[2]) / 2
            bumps.append((x, y))
            fed = []
            for left, bottom, right, top in lines:
                middle = (left + right) / 2
                if abs(middle - x) > pad / 2:
                    continue
                low, high = max(bottom, y - pad / 2), min(top, y + pad / 2)
                count = max(1, int((high - low) / step) + 1)
                fed += [(middle, low + index * (high - low) / max(1, count - 1)) for index in range(count)]
            if not fed:
                raise Failure(f"the {net} bump at {x:.2f} {y:.2f} um lands on no strap")
            points += fed
    return bumps, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        design = Design(arguments.def_file, arguments.config, arguments.platform)
        settings = design.settings
        pitch, pad, step = (float(settings[name]) for name in ("bump_pitch", "bump_pad", "bump_feed_step"))
        layer = settings["bump_layer"]
        text = []
        for net, offset in (("VDD", 0.25), ("VSS", 0.75)):
            bumps, points = sources(design, net, offset, pitch, pad, step, layer)
            print(f"power sources: {net} {len(bumps)} bumps of {pad:g} um on {layer}, {len(points)} feed points")
            text.append(f"sources.{net} = [" + ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in points) + "]")
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1
    with open(arguments.output, "w") as output:
        output.write("\n".join(text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
