#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


class Failure(Exception):
    pass


def clock_nets(def_file):
    nets, name, inside = set(), None, False
    with open(def_file) as text:
        for line in text:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    name = match[1]
                if "+ USE CLOCK" in line and name:
                    nets.update({name, name.replace("\\", "")})
    if not nets:
        raise Failure(f"no clock nets in {def_file}")
    return nets


# nets with a logic pin (not a clock or scan pin) on any of the given cells, from the DEF's NETS section
def nets_of_cells(def_file, cells):
    nets, name, inside, pins = set(), None, False, ""
    with open(def_file) as text:
        for line in text:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    name, pins = match[1], ""
                pins += line
                if line.rstrip().endswith(";") and name:
                    if any(cell in cells and pin not in ("CLK", "SE", "SI")
                           for cell, pin in re.findall(r"\( (\S+) (\S+) \)", pins)):
                        nets.update({name, name.replace("\\", "")})
                    name = None
    return nets


# the spare cells that a metal change's record names as used
def used_spares(record):
    spares = set()
    with open(record) as text:
        for line in text:
            match = re.match(r"spare (spare_\S+) \(", line)
            if match:
                spares.add(match[1])
    if not spares:
        raise Failure(f"no spare cells named in {record}")
    return spares


def read_layout(arguments):
    technology = db.Technology()
    technology.load(os.path.join(arguments.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lef_dir = os.path.join(arguments.platform, "lef")
    config.lef_files = ([os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
                        + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
                        + [os.path.join(lef_dir, f"{master}.lef") for master in arguments.macros])
    config.dbu = 0.001

    # the cell LEFs name a GDS as FOREIGN, and without this the reader leaves those cells empty
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{arguments.def_file} gives {len(tops)} top cells")
    return layout, tops[0]


# one flat layer a kind of object, each drawn over the ones before it
KINDS = [
    ("die", "#808080", "#000000", 1),
    ("cells", "#3f6d9e", "#3f6d9e", 0),
    ("macros", "#5e7a3a", "#b8d98c", 0),
    ("clock", "#ffb020", "#ffb020", 0),
    ("change", "#ff40ff", "#ff40ff", 0),
    ("spares", "#ffffff", "#ffffff", 0),
]


def picture_layout(layout, top, clocks, macros, spares=frozenset(), changed=frozenset()):
    picture = db.Layout()
    picture.dbu = layout.dbu
    cell = picture.create_cell(top.name)
    layers = {name: picture.layer(index, 0) for index, (name, *_) in enumerate(KINDS, start=1)}

    die = [index for index in layout.layer_indexes() if layout.get_info(index).name == "DIEAREA"]
    if not die or top.shapes(die[0]).is_empty():
        raise Failure("the layout has no die area")
    cell.shapes(layers["die"]).insert(top.bbox_per_layer(die[0]))

    skipped = ("FILLER", "DECAP", "TAPCELL", "VIA_")
    bounds = {}
    counts = {"cells": 0, "macros": 0}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith(skipped):
            continue
        if instance.cell_index not in bounds:
            bounds[instance.cell_index] = layout.cell(instance.cell_index).bbox()
        kind = "macros" if re.sub(r"\$\d+$", "", name) in macros else "cells"
        cell.shapes(layers[kind]).insert(bounds[instance.cell_index].transformed(instance.trans))
        counts[kind] += 1
        if spares and instance.property(1) in spares:
            cell.shapes(layers["spares"]).insert(bounds[instance.cell_index].transformed(instance.trans))

    # routing shapes carry their net's name as property 1
    kind_of = {}
    for index in layout.layer_indexes():
        if not re.fullmatch(r"M\d+", layout.get_info(index).name):
            continue
        for shape in top.shapes(index).each():
            if shape.prop_id not in kind_of:
                net = dict(layout.properties(shape.prop_id)).get(1)
                kind_of[shape.prop_id] = "clock" if net in clocks else "change" if net in changed else None
            if kind_of[shape.prop_id]:
                cell.shapes(layers[kind_of[shape.prop_id]]).insert(shape)
    counts["clock shapes"] = cell.shapes(layers["clock"]).size()
    needed = ["cells", "macros", "clock shapes"]
    if spares:
        counts["spares"] = cell.shapes(layers["spares"]).size()
        counts["changed shapes"] = cell.shapes(layers["change"]).size()
        needed += ["spares", "changed shapes"]
    for kind in needed:
        if counts[kind] == 0:
            raise Failure(f"no {kind} to draw")
    if spares and counts["spares"] != len(spares):
        raise Failure(f"{counts['spares']} of the {len(spares)} used spares found in the layout")
    return picture, counts


def draw(picture, output, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for index, (name, frame, fill, pattern) in enumerate(KINDS, start=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{index}/0@1"
        node.name = name
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = picture.top_cell().dbbox()
    height = round(width * box.height() / box.width())
    view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
    view.save_image(output, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--change", help="a metal change's record: its spares and their nets are drawn on top")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.def_file):
        print(f"FAIL: missing {arguments.def_file}")
        return 1
    try:
        clocks = clock_nets(arguments.def_file)
        spares = used_spares(arguments.change) if arguments.change else set()
        changed = nets_of_cells(arguments.def_file, spares) - clocks if spares else set()
        layout, top = read_layout(arguments)
        picture, counts = picture_layout(layout, top, clocks, set(arguments.macros), spares, changed)
        draw(picture, arguments.output, arguments.width)
    except (Failure, RuntimeError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    change = (f", {counts['spares']} used spares and {len(changed)} nets of the change "
              f"({counts['changed shapes']} wires)" if spares else "")
    print(f"picture: {counts['cells']} cells, {counts['macros']} macros, {len(clocks)} clock nets "
          f"({counts['clock shapes']} wires){change}, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
