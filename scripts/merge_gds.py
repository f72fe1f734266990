#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

import klayout.db as db


class Failure(Exception):
    pass


def lef_files(platform, masters):
    lef_dir = os.path.join(platform, "lef")
    files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    files += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    files += [os.path.join(lef_dir, f"{master}.lef") for master in masters]
    for path in files:
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
    return files


def cell_library(platform):
    library = db.Layout()
    files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    if not files:
        raise Failure(f"no cell GDS in {platform}/gds")
    for path in files:
        library.read(path)
    return library


def merge(arguments):
    technology = db.Technology()
    technology.load(os.path.join(arguments.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files(arguments.platform, arguments.black_box)
    library = cell_library(arguments.platform)
    config.macro_layouts = [library]
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != arguments.top:
        raise Failure(f"the layout has top cells {[cell.name for cell in tops]}, {arguments.top} wanted")
    top = tops[0]

    # every placed master must come from the kit's cell layouts, except the macros that have none;
    # the reader places the DEF's vias as cells of their own
    placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    placed = {name for name in placed if not name.startswith("VIA_")}
    boxes = set()
    for name in placed:
        base = re.sub(r"\$\d+$", "", name)
        if base in arguments.black_box:
            layout.cell(name).clear()
            boxes.add(base)
        elif "_ASAP7_75t_" not in base:
            raise Failure(f"placed master {name} is neither a kit cell nor a listed black box")
    empty = [name for name in placed if re.sub(r"\$\d+$", "", name) not in arguments.black_box
             and layout.cell(name).bbox().empty()]
    if empty:
        raise Failure(f"cells without layout: {', '.join(sorted(empty)[:5])}")
    missing = set(arguments.black_box) - boxes
    if missing:
        raise Failure(f"black boxes not placed: {', '.join(sorted(missing))}")

    wires = sum(top.shapes(index).size() for index in layout.layer_indexes())
    if wires == 0:
        raise Failure("the top cell holds no wires")
    layout.write(arguments.output)
    print(f"gds: {len(placed)} masters, {len(boxes)} black boxes, {wires} shapes in the top cell, "
          f"written to {arguments.output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", nargs="+", default=[])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.def_file) or os.path.getsize(arguments.def_file) == 0:
        print(f"FAIL: cannot read {arguments.def_file}")
        return 1
    try:
        merge(arguments)
    except (Failure, RuntimeError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
