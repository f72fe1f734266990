#!/usr/bin/env python3

import argparse
import math
import re
import sys

from check_floorplan import Failure, tcl_settings


def read_text(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        raise Failure(f"{path} is empty")
    return text


def read_figures(paths):
    figures = {}
    for path in paths:
        found = 0
        for line in read_text(path).splitlines():
            if not line.startswith("views: port "):
                continue
            fields = line.split()
            if len(fields) != 8 or fields[2] not in ("block", "model", "netlist") \
                    or fields[4] not in ("setup", "clock_to_output"):
                raise Failure(f"{path}: cannot read '{line}'")
            label, corner, kind, port, clock = fields[2:7]
            try:
                value = float(fields[7])
            except ValueError:
                raise Failure(f"{path}: cannot read '{line}'")
            figures.setdefault(label, {})[(corner, kind, port, clock)] = value
            found += 1
        if not found:
            raise Failure(f"{path} holds no port figures")
    return figures


def check_ports(arguments):
    figures = read_figures(arguments.figures)
    block, model = figures.get("block", {}), figures.get("model", {})
    netlist = figures.get("netlist", {})
    if not block or not model:
        raise Failure("the figures need both the block's and the model's lines")
    failures = []
    for key in sorted(set(model) - set(block)):
        failures.append(f"{' '.join(key)}: the model has a figure that the block lacks")
    rows, notes = [], []
    for key in block:
        corner, kind, port, clock = key
        if key not in model:
            failures.append(f"{corner} {kind} {port}: no figure from the model")
            continue
        difference = model[key] - block[key]
        row = f"{corner} {port:32} {kind:16} {clock:17} block {block[key]:8.2f}  model {model[key]:8.2f}  " \
              f"{difference:+6.2f} ps"
        if key in netlist:
            row += f"  netlist {netlist[key]:8.2f} ({model[key] - netlist[key]:+6.2f})"
            if abs(model[key] - netlist[key]) > arguments.tolerance:
                notes.append(f"note: {corner} {kind} {port}: the netlist's read-back is "
                             f"{model[key] - netlist[key]:+.2f} ps off the model")
        rows.append(row)
        if abs(difference) > arguments.tolerance:
            failures.append(f"{corner} {kind} {port}: the model is {difference:+.2f} ps off the block, "
                            f"{arguments.tolerance:g} ps allowed")
    for row in rows + notes:
        print(row)
    worst = max((abs(model[key] - block[key]) for key in block if key in model), default=math.inf)
    print(f"ports: {len(rows)} figures, the model within {worst:.2f} ps of the block")
    return failures


def lef_macro(text):
    match = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not match:
        raise Failure("the LEF holds no macro")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", match.group(2), re.M)
    if not size:
        raise Failure(f"macro {match.group(1)} has no size")
    return match.group(1), float(size.group(1)), float(size.group(2)), match.group(2)


def layer_rects(body, layer):
    rects, current = [], None
    for line in body.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            current = words[1]
        elif words[:1] == ["RECT"] and current == layer:
            rects.append(tuple(float(word) for word in words[1:5]))
        elif words[:1] in (["PIN"], ["OBS"]):
            current = None
    return rects


def check_abstract(arguments):
    name, width, height, body = lef_macro(read_text(arguments.lef))
    header = []
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            header.append(line)
    header = "".join(header)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", header, re.M)
    tracks = re.search(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", header, re.M)
    if not (units and die and tracks):
        raise Failure(f"{arguments.def_file} has no units, die area or M7 tracks")
    dbu = int(units.group(1))
    die_width = (int(die.group(3)) - int(die.group(1))) / dbu
    die_height = (int(die.group(4)) - int(die.group(2))) / dbu
    tech = re.search(r"^LAYER M7\b.*?^\s*WIDTH ([\d.]+) ;", read_text(arguments.tech_lef), re.S | re.M)
    if not tech:
        raise Failure(f"{arguments.tech_lef} gives M7 no width")
    half_width = float(tech.group(1)) / 2

    failures = []
    if abs(width - die_width) > 0.0005 or abs(height - die_height) > 0.0005:
        failures.append(f"abstract: {name} is {width} x {height} um, the die {die_width} x {die_height} um")

    start, count, step = (int(value) for value in tracks.groups())
    used = [False] * count
    for x1, _, x2, _ in layer_rects(body, "M7"):
        first = max(0, math.floor(((x1 - half_width) * dbu - start) / step))
        for index in range(first, count):
            x = (start + index * step) / dbu
            if x - half_width >= x2:
                break
            if x + half_width > x1:
                used[index] = True
    free = used.count(False)

    # the stripes that the floorplan reserves for the top start at the first track of every period
    settings = tcl_settings(arguments.config)
    if "m7_period_tracks" not in settings or "m7_reserved_tracks" not in settings:
        raise Failure(f"{arguments.config} sets no M7 reservation")
    period, width_in_tracks = int(settings["m7_period_tracks"]), int(settings["m7_reserved_tracks"])
    reserved = [index for index in range(count) if index % period < width_in_tracks]
    blocked = [index for index in reserved if used[index]]
    print(f"abstract: {name} {width} x {height} um, {free} of {count} M7 tracks free over the full height "
          f"({100.0 * free / count:.1f}%), {len(reserved) - len(blocked)} of the {len(reserved)} reserved")
    if 3 * free < count:
        failures.append(f"abstract: {free} of {count} M7 tracks free, a third wanted for the top")
    if blocked:
        failures.append(f"abstract: {len(blocked)} reserved M7 tracks are blocked, the first at "
                        f"x = {(start + blocked[0] * step) / dbu:.3f} um")
    return failures


def check_gds(arguments):
    import klayout.db

    name, width, height, _ = lef_macro(read_text(arguments.lef))
    layout = klayout.db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise Failure(f"cannot read {arguments.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        raise Failure(f"gds: top cells {tops}, the abstract's macro is {name}")
    box = layout.top_cell().dbbox()
    print(f"gds: top cell {name}, {box.width():.3f} x {box.height():.3f} um")
    if box.left != 0 or box.bottom != 0 or abs(box.width() - width) > 0.0005 or abs(box.height() - height) > 0.0005:
        return [f"gds: {name} spans {box}, the abstract {width} x {height} um"]
    return []


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    ports = commands.add_parser("ports")
    ports.add_argument("--figures", nargs="+", required=True)
    ports.add_argument("--tolerance", type=float, required=True)
    abstract = commands.add_parser("abstract")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--def", dest="def_file", required=True)
    abstract.add_argument("--tech-lef", required=True)
    abstract.add_argument("--config", required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--lef", required=True)
    arguments = parser.parse_args()
    checks = {"ports": check_ports, "abstract": check_abstract, "gds": check_gds}
    try:
        failures = checks[arguments.command](arguments)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"views {arguments.command}", "failed" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
