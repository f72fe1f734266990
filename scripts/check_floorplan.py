#!/usr/bin/env python3

import argparse
import glob
import json
import math
import os
import re
import subprocess
import sys


class Failure(Exception):
    pass


def tcl_settings(config):
    script = f"""
        package require json::write
        foreach name {{PLATFORM_DIR FLOW_BUILD THREADS}} {{ set ::env($name) {{}} }}
        source {{{config}}}
        set pairs {{}}
        foreach name [info vars] {{
            if {{[array exists $name] || $name in {{pairs env argv argv0 argc auto_path tcl_interactive
                tcl_library tcl_patchLevel tcl_version tcl_pkgPath errorInfo errorCode name script}}}} continue
            lappend pairs $name [json::write string [set $name]]
        }}
        puts [json::write object {{*}}$pairs]
    """
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"cannot read {config}: {result.stderr.strip()}")
    return json.loads(result.stdout)


def tcl_list(text):
    items, depth, word, index = [], 0, "", 0
    while index < len(text):
        char = text[index]
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            elif depth == 0:
                items.append(word)
                word = None
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            if word is None:
                word = ""
            word += char
        index += 1
        if word is None:
            word = ""
    if word:
        items.append(word)
    if depth:
        raise Failure(f"unbalanced braces in setting {text!r}")
    return items


def read_lef(paths):
    sizes, pins, vias = {}, {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            pins[name] = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))]
                pins[name][pin.group(1)] = (direction.group(1) if direction else "INOUT", rects)
        for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
            shapes = []
            for layer, body in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|\Z)", match.group(2), re.S):
                for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body):
                    shapes.append((layer, *map(float, rect)))
            vias[match.group(1)] = shapes
    return sizes, pins, vias


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


class Layout:
    def __init__(self, path, lef_vias):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not units or not die:
            raise Failure(f"{path}: no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.tracks = {}
        for axis, start, count, step, layer in re.findall(
                r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            self.tracks[(layer, axis)] = (int(start), int(count), int(step))
        self.rows = [tuple(int(value) for value in row) for row in
                     re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
        part = sections(text)
        if not part["COMPONENTS"] or not part["PINS"]:
            raise Failure(f"{path}: no COMPONENTS or PINS")
        self.components = {}
        for statement in part["COMPONENTS"].split(";"):
            match = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                              statement, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
            elif statement.strip().startswith("-"):
                raise Failure(f"{path}: unplaced component: {statement.strip()[:80]}")
        self.pins = {}
        self.pin_text = part["PINS"]
        for statement in part["PINS"].split(";"):
            match = re.search(r"- (\S+) \+ NET (\S+)", statement)
            if not match:
                continue
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            special = "+ SPECIAL" in statement
            self.pins[match.group(1)] = (layer.group(1) if layer else None,
                                         (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
                                         if place else None, special)
        self.layer_blockages, self.placement_blockages = [], []
        for statement in part["BLOCKAGES"].split(";"):
            rects = [tuple(int(value) / self.dbu for value in rect) for rect in
                     re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
            layer = re.search(r"- LAYER (\S+)", statement)
            if layer:
                self.layer_blockages += [(layer.group(1), *rect) for rect in rects]
            elif "- PLACEMENT" in statement:
                self.placement_blockages += [("+ SOFT" in statement, *rect) for rect in rects]
        self.vias = dict(lef_vias)
        for statement in part["VIAS"].split(";"):
            self.read_via(statement)
        self.special_shapes = self.routing_shapes(part["SPECIALNETS"], special=True)
        self.nets, self.net_of = {}, {}
        for statement in part["NETS"].split(";"):
            match = re.match(r"\s*- (\S+)", statement)
            if not match:
                continue
            net = match.group(1)
            ends = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            self.nets[net] = ends
            for inst, pin in ends:
                self.net_of[(inst, pin)] = net
        self.signal_shapes = self.routing_shapes(part["NETS"], special=False)

    def read_via(self, statement):
        match = re.match(r"\s*- (\S+)", statement)
        if not match:
            return
        name, shapes = match.group(1), []
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            shapes.append((layer, *(int(value) / self.dbu for value in (x1, y1, x2, y2))))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+\+ CUTSPACING (\d+) (\d+)"
                         r"\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:\s+\+ ROWCOL (\d+) (\d+))?", statement)
        if rule:
            cut_x, cut_y, bottom, _, top, space_x, space_y, bx, by, tx, ty, rows, cols = rule.groups()
            rows, cols = int(rows or 1), int(cols or 1)
            width = cols * int(cut_x) + (cols - 1) * int(space_x)
            height = rows * int(cut_y) + (rows - 1) * int(space_y)
            for layer, ex, ey in ((bottom, int(bx), int(by)), (top, int(tx), int(ty))):
                half_x, half_y = width / 2 + ex, height / 2 + ey
                shapes.append((layer, -half_x / self.dbu, -half_y / self.dbu, half_x / self.dbu, half_y / self.dbu))
        if not shapes:
            raise Failure(f"cannot read via {name}")
        self.vias[name] = shapes

    def routing_shapes(self, text, special):
        shapes = []
        for statement in text.split(";"):
            match = re.match(r"\s*- (\S+)", statement)
            if not match:
                continue
            net = match.group(1)
            for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD)|\bNEW\b", statement)[1:]:
                tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens:
                    continue
                layer = tokens[0]
                width = int(tokens[1]) / self.dbu if special and len(tokens) > 1 and tokens[1].isdigit() else None
                points, index, last = [], 1, None
                while index < len(tokens):
                    if tokens[index] == "RECT" and last:
                        x1, y1, x2, y2 = (int(value) / self.dbu for value in tokens[index + 2:index + 6])
                        shapes.append((net, layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                        index += 7
                        continue
                    if tokens[index] == "(":
                        x, y = tokens[index + 1], tokens[index + 2]
                        last = (int(x) / self.dbu if x != "*" else last[0],
                                int(y) / self.dbu if y != "*" else last[1])
                        points.append(last)
                        index += 3
                        while index < len(tokens) and tokens[index] != ")":
                            index += 1
                    elif tokens[index] in self.vias and last:
                        for via_layer, x1, y1, x2, y2 in self.vias[tokens[index]]:
                            shapes.append((net, via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                    elif tokens[index].startswith("via") or tokens[index].startswith("VIA"):
                        raise Failure(f"unknown via {tokens[index]} on net {net}")
                    index += 1
                half = (width if width is not None else 0.032) / 2
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    shapes.append((net, layer, min(x1, x2) - half, min(y1, y2) - half,
                                   max(x1, x2) + half, max(y1, y2) + half))
        return shapes


class Design:
    def __init__(self, def_file, config, platform):
        self.settings = tcl_settings(config)
        lef_dir = os.path.join(platform, "lef")
        lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
        lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
        self.sram_masters = set(tcl_list(self.settings["sram_masters"]))
        lefs += [os.path.join(lef_dir, f"{master}.lef") for master in sorted(self.sram_masters)]
        for path in lefs:
            if not os.path.exists(path):
                raise Failure(f"missing {path}")
        self.sizes, self.cell_pins, lef_vias = read_lef(lefs)
        self.layout = Layout(def_file, lef_vias)

        # a macro of the kit that the settings do not name is taken from the DEF, so that its place is checked
        self.unnamed_masters = set()
        for master in sorted({value[0] for value in self.layout.components.values()} - set(self.sizes)):
            path = os.path.join(lef_dir, f"{master}.lef")
            if not os.path.exists(path):
                continue
            with open(path) as handle:
                if not re.search(rf"^MACRO {re.escape(master)}\s.*?^\s*CLASS BLOCK", handle.read(), re.S | re.M):
                    continue
            sizes, cell_pins, _ = read_lef([path])
            self.sizes.update(sizes)
            self.cell_pins.update(cell_pins)
            self.sram_masters.add(master)
            self.unnamed_masters.add(master)
        die_x1, die_y1, die_x2, die_y2 = self.layout.die
        margin = float(self.settings["core_margin"])
        self.core = (die_x1 + margin, die_y1 + margin, die_x2 - margin, die_y2 - margin)
        self.macros, self.cells = {}, {}
        for name, (master, x, y, orient) in self.layout.components.items():
            (self.macros if master in self.sram_masters else self.cells)[name] = (master, x, y, orient)
        self.fill = re.compile(r"^(FILLER|DECAP)")
        self.tap = self.settings["tap_master"]

    def size(self, master):
        if master not in self.sizes:
            raise Failure(f"no LEF size for {master}")
        return self.sizes[master]


def check_outline(design, fail, notes):
    settings = design.settings
    core = design.core
    die_x1, die_y1, die_x2, die_y2 = design.layout.die
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = float(settings["aspect"])
    ratio = core_width / core_height
    notes.append(f"outline: die {die_x2 - die_x1:.2f} x {die_y2 - die_y1:.2f} um, core {core_width:.2f} x "
                 f"{core_height:.2f} um, ratio {ratio:.3f}")
    if abs(ratio - aspect) > 0.03 * aspect:
        fail(f"outline: core ratio {ratio:.3f}, {aspect} wanted with west and east the short edges")
    frozen = (float(settings["die_width"]), float(settings["die_height"]))
    if abs(die_x2 - die_x1 - frozen[0]) > 1e-3 or abs(die_y2 - die_y1 - frozen[1]) > 1e-3:
        fail(f"outline: the die is not the frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")


# the plan's outlines, die width and height in um, and their utilization at the floorplan: A0's, and C0's lower one
PLANNED_UTILIZATION = {(218.16, 138.24): 0.60, (218.16, 123.12): 0.639}


def check_utilization(design, fail, notes):
    settings = design.settings
    size = design.size
    macros = design.macros
    cells = design.cells
    fill = design.fill
    core = design.core
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    if len(macros) != 20:
        fail(f"macros: {len(macros)} SRAMs, 20 expected")
    macro_area = sum(size(master)[0] * size(master)[1] for master, *_ in macros.values())
    cell_area = sum(size(master)[0] * size(master)[1] for master, *_ in cells.values() if not fill.match(master))
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["utilization"])
    notes.append(f"utilization: {100 * utilization:.1f}% (cells {cell_area:.1f} um2 with taps, macros "
                 f"{macro_area:.1f} um2), floorplan target {100 * target:.0f}%")
    # density over the rows that logic can use: rows outside the channels' soft blockages
    row_height = 0.27
    open_rows = 0.0
    for x, y, count, _, step, _ in design.layout.rows:
        x1, y1 = x / design.layout.dbu, y / design.layout.dbu
        x2, y2 = x1 + count * step / design.layout.dbu, y1 + row_height
        area = (x2 - x1) * (y2 - y1)
        for soft, bx1, by1, bx2, by2 in design.layout.placement_blockages:
            if soft:
                area -= max(0.0, min(x2, bx2) - max(x1, bx1)) * max(0.0, min(y2, by2) - max(y1, by1))
        open_rows += area
    if open_rows <= 0:
        fail("utilization: the layout has no open rows")
    else:
        notes.append(f"utilization: cells over the open rows {100 * cell_area / open_rows:.1f}% "
                     f"({cell_area:.1f} of {open_rows:.1f} um2 outside the channels)")
    die = (round(design.layout.die[2] - design.layout.die[0], 2), round(design.layout.die[3] - design.layout.die[1], 2))
    planned = PLANNED_UTILIZATION.get(die)
    if planned is None:
        fail(f"utilization: the plan gives no outline of {die[0]:.2f} x {die[1]:.2f} um")
    elif target != planned:
        fail(f"utilization: the floorplan is sized for {100 * target:.1f}%, {100 * planned:.1f}% is the plan's")
    growth = float(settings.get("utilization_growth", 0.12))
    if not target - 0.02 <= utilization <= target + growth:
        fail(f"utilization: {100 * utilization:.1f}% is outside {100 * (target - 0.02):.0f} to "
             f"{100 * (target + growth):.0f}%")


def check_macros(design, fail, notes):
    settings = design.settings
    layout = design.layout
    cell_pins = design.cell_pins
    size = design.size
    core = design.core
    macros = design.macros
    cells = design.cells
    die_x1, die_y1, die_x2, die_y2 = layout.die
    # macros: orientation, rows, pin edges facing channels
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        width, height = size(master)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
        if orient not in ("N", "FN"):
            fail(f"macros: {name} is {orient}, only N or FN keep the M4 pins on track")
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            fail(f"macros: {name} leaves the core")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                fail(f"macros: {first} overlaps {second}")
    north = [name for name in macros if macros[name][0] == settings["timeline_master"]]
    south = [name for name in macros if macros[name][0] != settings["timeline_master"]]
    if len(north) != 8 or any(abs(boxes[name][3] - core[3]) > 1e-3 for name in north):
        fail("macros: the eight timeline SRAMs do not form one row flush with the north edge of the core")
    if len(south) != 12 or any(abs(boxes[name][1] - core[1]) > 1e-3 for name in south):
        fail("macros: the twelve mask and scale SRAMs do not form one row flush with the south edge of the core")
    channels = []
    for row in (north, south):
        ordered = sorted(row, key=lambda name: boxes[name][0])
        for left, right in zip(ordered, ordered[1:]):
            if macros[left][3] == "FN" and macros[right][3] == "N":
                channels.append((boxes[left][2], max(boxes[left][1], boxes[right][1]),
                                 boxes[right][0], min(boxes[left][3], boxes[right][3])))
        for position, name in enumerate(ordered):
            pin_x = [rect[0] for pin, (direction, rects) in cell_pins[macros[name][0]].items()
                     if pin not in ("VDD", "VSS") for rect in rects]
            if not pin_x:
                raise Failure(f"no signal pins in the LEF of {macros[name][0]}")
            west = (max(pin_x) < 0.1) == (macros[name][3] == "N")
            step = -1 if west else 1
            neighbour = ordered[position + step] if 0 <= position + step < len(ordered) else None
            if neighbour is None:
                fail(f"macros: the pin edge of {name} faces the core edge")
                continue
            other_x = [rect[0] for pin, (direction, rects) in cell_pins[macros[neighbour][0]].items()
                       if pin not in ("VDD", "VSS") for rect in rects]
            other_west = (max(other_x) < 0.1) == (macros[neighbour][3] == "N")
            if other_west == west:
                fail(f"macros: the pin edge of {name} faces the back of {neighbour}")
    notes.append(f"macros: {len(north)} north, {len(south)} south, {len(channels)} pin channels")
    if design.unnamed_masters:
        notes.append(f"macros: {', '.join(sorted(design.unnamed_masters))} read from the DEF, not named in "
                     f"sram_masters")
    if len(channels) != 10:
        fail(f"macros: {len(channels)} pin channels, 10 expected (4 north, 6 south)")

    # keep-outs
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    tap = settings["tap_master"]
    intruders = 0
    for name, (master, x, y, orient) in cells.items():
        if master == tap:
            continue
        width, height = size(master)
        for box in boxes.values():
            if x < box[2] + halo_x - 1e-6 and box[0] - halo_x + 1e-6 < x + width and \
                    y < box[3] + halo_y - 1e-6 and box[1] - halo_y + 1e-6 < y + height:
                intruders += 1
                if intruders <= 5:
                    fail(f"keep-outs: {name} lies in the halo of a macro")
                break
    if intruders > 5:
        fail(f"keep-outs: {intruders} cells in macro halos in all")
    for channel in channels:
        covered = 0.0
        for soft, x1, y1, x2, y2 in layout.placement_blockages:
            covered += max(0.0, min(x2, channel[2]) - max(x1, channel[0])) * \
                max(0.0, min(y2, channel[3]) - max(y1, channel[1]))
        area = (channel[2] - channel[0]) * (channel[3] - channel[1])
        if covered < 0.9 * area:
            fail(f"keep-outs: the channel at x {channel[0]:.1f} to {channel[2]:.1f} um has no blockage")

    # pin sides
    # A macro whose halo leaves less than least_gap of rows to the west or east edge of the core has no rows
    # beside it, so the registers of a pin that it faces cannot be placed at the edge.
    least_gap = float(settings["least_gap"])
    edge_macros = {"left": {name: box[0] - core[0] for name, box in boxes.items()
                            if box[0] - halo_x - core[0] < least_gap - 1e-6},
                   "right": {name: core[2] - box[2] for name, box in boxes.items()
                             if core[2] - box[2] - halo_x < least_gap - 1e-6}}
    faced = 0
    sides = tcl_list(settings["pin_sides"])
    if len(sides) % 4:
        raise Failure("pin_sides is not a list of side, start, end and patterns")
    placed = 0
    for side, low, high, patterns in zip(*[iter(sides)] * 4):
        patterns = tcl_list(patterns)
        regex = re.compile("|".join(re.escape(pattern).replace(r"\*", ".*") + "$" for pattern in patterns))
        ports = [name for name, pin in layout.pins.items() if not pin[2] and regex.match(name.replace("\\", ""))]
        if not ports:
            fail(f"pins: no port matches {' '.join(patterns)}")
        for port in ports:
            layer, place, _ = layout.pins[port]
            if place is None:
                fail(f"pins: {port} is not placed")
                continue
            x, y = place
            found = "left" if abs(x - die_x1) < 0.5 else "right" if abs(x - die_x2) < 0.5 else \
                "bottom" if abs(y - die_y1) < 0.5 else "top" if abs(y - die_y2) < 0.5 else "inside"
            if found != side:
                fail(f"pins: {port} is on the {found} edge, {side} wanted")
            elif side in ("top", "bottom") and not \
                    float(low) * (die_x2 - die_x1) - 0.5 <= x <= float(high) * (die_x2 - die_x1) + 0.5:
                fail(f"pins: {port} at x {x:.2f} um is outside its stretch of the {side} edge")
            elif side in ("left", "right") and not core[1] <= y <= core[3]:
                fail(f"pins: {port} at y {y:.2f} um is outside the rows of the core")
            elif side in ("left", "right"):
                beside = sorted(name for name in edge_macros[side]
                                if boxes[name][1] - halo_y + 1e-6 < y < boxes[name][3] + halo_y - 1e-6)
                if beside:
                    faced += 1
                    fail(f"pins: {port} at y {y:.2f} um faces " + " and ".join(
                        f"{name} ({macros[name][0]}, {edge_macros[side][name]:.2f} um from the {side} edge of the "
                        f"core)" for name in beside))
            placed += 1
    unassigned = [name for name, pin in layout.pins.items() if not pin[2]]
    notes.append(f"pins: {placed} of {len(unassigned)} signal ports checked by side")
    notes.append(f"pins: {len(edge_macros['left'])} macros within {halo_x + least_gap:.1f} um of the left edge and "
                 f"{len(edge_macros['right'])} of the right edge, {faced} left and right pins beside them")
    if placed != len(unassigned):
        fail(f"pins: {len(unassigned) - placed} ports have no side in the settings")


def check_routing(design, fail, notes):
    settings = design.settings
    layout = design.layout
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
    low_layer, high_layer = settings["signal_layers"].split("-")
    if high_layer != "M7":
        fail(f"routing: signals reach {high_layer}, M7 is the top signal layer")
    for net, layer, *_ in layout.signal_shapes:
        if layer in order and order.index(layer) > order.index(high_layer):
            fail(f"routing: net {net} uses {layer}")
            break
    for name, (layer, place, special) in layout.pins.items():
        if not special and layer in order and order.index(layer) > order.index(high_layer):
            fail(f"routing: port {name} is on {layer}")
    supply = {net for net, layer, *_ in layout.special_shapes if layer in ("M8", "M9")}
    if supply - {"VDD", "VSS"}:
        fail(f"routing: M8 or M9 carries {', '.join(sorted(supply - {'VDD', 'VSS'}))}")
    if not {"VDD", "VSS"} <= supply:
        fail("routing: the M8 and M9 mesh is missing")


def check_m7(design, fail, notes):
    layout = design.layout
    die_x1, die_y1, die_x2, die_y2 = layout.die
    if ("M7", "X") not in layout.tracks:
        raise Failure("no M7 tracks in the DEF")
    start, count, step = layout.tracks[("M7", "X")]
    track_x = [(start + index * step) / layout.dbu for index in range(count)]
    half_track = 0.016
    stripes = [(x1, x2) for layer, x1, y1, x2, y2 in layout.layer_blockages
               if layer == "M7" and y1 <= die_y1 + 1e-6 and y2 >= die_y2 - 1e-6]
    pitch = step / layout.dbu
    for x1, x2 in stripes:
        for edge in (x1, x2):
            offset = (edge - start / layout.dbu) / pitch - 0.5
            if abs(offset - round(offset)) > 1e-3 and die_x1 + 1e-6 < edge < die_x2 - 1e-6:
                fail(f"m7: stripe edge at {edge:.3f} um is not midway between tracks")
    m7_shapes = sorted((x1, x2) for net, layer, x1, y1, x2, y2 in layout.special_shapes + layout.signal_shapes
                       if layer == "M7")
    reserved = free = 0
    for x in track_x:
        blocked = any(x1 <= x - half_track and x + half_track <= x2 for x1, x2 in stripes)
        touched = any(x1 < x + half_track and x - half_track < x2 for x1, x2 in m7_shapes)
        reserved += blocked
        free += blocked and not touched
    notes.append(f"m7: {count} tracks, {reserved} under reservation stripes, {free} of them free of shapes "
                 f"({100.0 * free / count:.1f}%), {len(m7_shapes)} M7 shapes")
    if 3 * free < count:
        fail(f"m7: {free} of {count} tracks kept free over the full height, a third wanted")


def check_scan(design, fail, notes):
    settings = design.settings
    layout = design.layout
    cell_pins = design.cell_pins
    cells = design.cells
    port_directions = {name: kind for name, kind in
                       re.findall(r"- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", layout.pin_text)}

    def is_input_port(name):
        return port_directions.get(name) == "INPUT"

    def driver(net):
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                if is_input_port(pin):
                    return ("PIN", pin)
            elif cell_pins.get(layout.components[inst][0], {}).get(pin, ("INOUT",))[0] == "OUTPUT":
                return (inst, pin)
        return None

    def clock_of(inst):
        net = layout.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = layout.components[source[0]][0]
            if master.startswith("ICG"):
                net = layout.net_of.get((source[0], "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = layout.net_of.get((source[0], "A"))
            else:
                return None
        return None

    # repair may buffer a scan path with a clock inverter (CKINVDC), which passes the shift as any inverter
    def loads_through_buffers(net, pin_name):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in layout.nets.get(current, []):
                if inst == "PIN":
                    if not is_input_port(pin):
                        found.append(("PIN", pin))
                    continue
                master = layout.components[inst][0]
                if pin == pin_name:
                    found.append((inst, pin))
                elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master):
                    queue.append(layout.net_of.get((inst, "Y")))
        return found

    flops = {name for name, (master, *_) in cells.items() if master.startswith("SDFH")}
    chain_domains = {}
    members = set()
    expected = {}
    scan_domains = tcl_list(settings["scan_domains"])
    for domain, chains in zip(scan_domains[0::2], scan_domains[1::2]):
        expected[domain] = int(chains)
    total_chains = sum(expected.values())
    for chain in range(total_chains):
        start_net = layout.net_of.get(("PIN", f"scan_in[{chain}]"))
        if start_net is None:
            fail(f"chains: scan_in[{chain}] is not connected")
            continue
        net, length, domains, last, ended = start_net, 0, set(), None, False
        while length <= len(flops):
            loads = loads_through_buffers(net, "SI")
            shift = [load for load in loads if load[0] != "PIN"]
            outputs = [load for load in loads if load[0] == "PIN" and load[1] == f"scan_out[{chain}]"]
            if outputs and not shift:
                ended = True
                break
            if len(shift) != 1:
                fail(f"chains: chain {chain} forks or breaks after {length} flops ({len(shift)} next flops)")
                break
            inst = shift[0][0]
            if inst in members:
                fail(f"chains: {inst} is in two chains or a loop")
                break
            members.add(inst)
            domains.add(clock_of(inst))
            last = inst
            length += 1
            net = layout.net_of.get((inst, "QN"))
            if net is None:
                fail(f"chains: {inst} drives nothing")
                break
        if not ended:
            fail(f"chains: chain {chain} does not reach scan_out[{chain}]")
            continue
        if len(domains) != 1:
            fail(f"chains: chain {chain} mixes clocks {sorted(str(domain) for domain in domains)}")
        domain = next(iter(domains)) if domains else None
        chain_domains.setdefault(domain, []).append(length)
    for domain, chains in expected.items():
        lengths = chain_domains.get(domain, [])
        notes.append(f"chains: {domain} {len(lengths)} chains, lengths {min(lengths, default=0)} to "
                     f"{max(lengths, default=0)}")
        if len(lengths) != chains:
            fail(f"chains: {len(lengths)} chains on {domain}, {chains} wanted")
    for domain in chain_domains:
        if domain not in expected:
            fail(f"chains: a chain runs on {domain}")
    unstitched = flops - members
    if unstitched:
        fail(f"chains: {len(unstitched)} scan flops are in no chain, such as {sorted(unstitched)[0]}")

    # flops left out of scan must be named synchronizer first stages that read another clock, or reset synchronizers
    sync_names = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
                  for pattern in tcl_list(settings["sync_first_stage_names"])]

    def foreign_clocks(inst):
        clocks, nets = set(), [layout.net_of.get((inst, "D"))]
        for _ in range(3):
            following = []
            for net in nets:
                source = driver(net) if net else None
                if source is None or source[0] == "PIN":
                    continue
                master = layout.components[source[0]][0]
                if re.match(r"(DFF|SDF)", master):
                    clocks.add(clock_of(source[0]))
                    continue
                following += [layout.net_of.get((source[0], pin)) for pin, (kind, _) in
                              cell_pins.get(master, {}).items() if kind == "INPUT"]
            nets = following
        return clocks - {clock_of(inst)}

    left_out = 0
    for name, (master, *_) in cells.items():
        if not re.match(r"DFF", master) or master.startswith("DFFASRHQN"):
            continue
        left_out += 1
        if not any(pattern.match(name) for pattern in sync_names):
            fail(f"chains: {name} is not scanned and is not named as a synchronizer first stage")
        elif not foreign_clocks(name):
            fail(f"chains: {name} is left out of scan as a synchronizer but reads no other clock")
    notes.append(f"chains: {left_out} synchronizer first stages left out of scan")


def check_spares(design, fail, notes):
    settings = design.settings
    size = design.size
    core = design.core
    cells = design.cells
    fill = design.fill
    tap = design.tap
    kinds = tcl_list(settings["spare_kinds"])
    spares = {name: value for name, value in cells.items() if name.startswith("spare_")}
    spare_area = sum(size(master)[0] * size(master)[1] for master, *_ in spares.values())
    logic_area = sum(size(master)[0] * size(master)[1] for name, (master, *_) in cells.items()
                     if name not in spares and master != tap and not fill.match(master))
    share = spare_area / logic_area if logic_area else 0.0
    reach = float(settings["spare_reach"])
    worst = 0.0
    for kind in kinds:
        spots = [(x + size(master)[0] / 2, y + size(master)[1] / 2) for master, x, y, _ in spares.values()
                 if master.startswith(kind + "_")]
        if not spots:
            fail(f"spares: no {kind}")
            continue
        step = 2.0
        y = core[1]
        while y <= core[3]:
            x = core[0]
            while x <= core[2]:
                nearest = min(math.hypot(x - sx, y - sy) for sx, sy in spots)
                worst = max(worst, nearest)
                x += step
            y += step
    notes.append(f"spares: {len(spares)} cells, {spare_area:.1f} um2, {100 * share:.2f}% of the standard-cell "
                 f"area, farthest point {worst:.1f} um from a spare of some kind")
    if share < float(settings["spare_share"]) - 1e-9:
        fail(f"spares: {100 * share:.2f}% of the standard-cell area, 2% wanted")
    if worst > reach:
        fail(f"spares: a point of the core lies {worst:.1f} um from the nearest spare of some kind, {reach} allowed")


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    part = sections(text)
    if not units or not die or not part["PINS"]:
        raise Failure(f"{path}: no UNITS, DIEAREA or PINS")
    dbu = int(units.group(1))
    pins = {}
    for statement in part["PINS"].split(";"):
        match = re.search(r"- (\S+) \+ NET", statement)
        if not match or "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not layer or not place:
            raise Failure(f"{path}: pin {match.group(1)} has no layer or place")
        pins[match.group(1)] = (layer.group(1), int(place.group(1)) / dbu, int(place.group(2)) / dbu)
    return tuple(int(value) / dbu for value in die.groups()), pins


def check_pin_source(design, fail, notes):
    settings = design.settings
    source = settings.get("pin_source", "")
    if not source:
        notes.append("pin source: none, pins placed by side")
        return
    respaced = tcl_list(settings.get("pin_respace_sides", ""))
    source_die, source_pins = read_pins(source)
    die = design.layout.die
    pins = {name: (pin[0], *pin[1]) for name, pin in design.layout.pins.items() if not pin[2] and pin[1]}
    if set(pins) != set(source_pins):
        fail(f"pin source: {len(set(pins) ^ set(source_pins))} ports differ from {source}")
        return
    edges = {}
    kept = 0
    for name, (layer, x, y) in source_pins.items():
        side = "left" if x <= source_die[0] + 0.5 else "right" if x >= source_die[2] - 0.5 else \
            "bottom" if y <= source_die[1] + 0.5 else "top"
        edges.setdefault(side, []).append(name)
        if side in respaced:
            continue
        # the top edge moves with the die height, the others stay
        wanted = (layer, x, y - source_die[3] + die[3] if side == "top" else y)
        if pins[name][0] != wanted[0] or abs(pins[name][1] - wanted[1]) > 1e-3 or abs(pins[name][2] - wanted[2]) > 1e-3:
            fail(f"pin source: {name} at {pins[name][1]:.3f} {pins[name][2]:.3f} um on {pins[name][0]}, "
                 f"{wanted[1]:.3f} {wanted[2]:.3f} on {wanted[0]} wanted")
        kept += 1
    reordered = 0
    for side in respaced:
        names = edges.get(side, [])
        before = sorted(names, key=lambda name: (source_pins[name][2], name))
        after = sorted(names, key=lambda name: (pins[name][2], name))
        if before != after:
            reordered += 1
            fail(f"pin source: the {side} edge's {len(names)} pins are not in the order of {source}")
    notes.append(f"pin source: {kept} pins where {source} has them, the top edge moved with the die; "
                 f"{sum(len(edges.get(side, [])) for side in respaced)} pins of the {' and '.join(respaced) or 'no'} "
                 f"edges respaced, {len(respaced) - reordered} of {len(respaced)} edges in its order")


CHECKS = (check_outline, check_utilization, check_macros, check_pin_source, check_routing, check_m7, check_scan,
          check_spares)


def run(arguments):
    design = Design(arguments.def_file, arguments.config, arguments.platform)
    failures, notes = [], []
    for check in CHECKS:
        check(design, failures.append, notes)
    return failures, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    arguments = parser.parse_args()
    try:
        failures, notes = run(arguments)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1
    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL: {failure}")
    print("floorplan check", "failed" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
