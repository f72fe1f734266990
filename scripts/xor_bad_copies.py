#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db

from base_layer_xor import Failure, open_top, read_layer_names


# the black boxes have no layout of their own, so they are told apart by their empty cells
def move_one_cell(layout, top, shift, black_box):
    skipped = ("FILLER", "DECAP", "TAPCELL", "VIA_")
    candidates = [instance for instance in top.each_inst()
                  if not layout.cell(instance.cell_index).name.startswith(skipped)
                  and layout.cell(instance.cell_index).bbox().empty() == black_box]
    if not candidates:
        raise Failure(f"no {'black box' if black_box else 'standard cell'} to move")
    instance = min(candidates, key=lambda candidate: (candidate.trans.disp.y, candidate.trans.disp.x))
    before = instance.dcplx_trans.disp
    instance.transform(db.Trans(round(shift / layout.dbu), 0))
    print(f"moved one {layout.cell(instance.cell_index).name} from {before} by {shift} um")


def add_shape(layout, top, technology, name):
    mapped, metals, vias, described = read_layer_names(technology)
    if name not in metals:
        raise Failure(f"{name} is not a metal of the layer map")
    layer = layout.layer(*metals[name])

    # a free place near the centre, so that the XOR gives exactly one shape
    half_width, half_height = round(0.1 / layout.dbu), round(0.009 / layout.dbu)
    clearance = round(0.036 / layout.dbu)
    centre = top.bbox().center()
    window = db.Box(centre, centre).enlarged(round(5.0 / layout.dbu), round(5.0 / layout.dbu))
    wires = db.Region(top.begin_shapes_rec_overlapping(layer, window))
    free = (db.Region(window) - wires.sized(clearance)).sized(-half_width, -half_height, 2)
    if free.is_empty():
        raise Failure(f"no free place for a {name} box near the centre")
    place = next(next(free.each()).each_point_hull())
    box = db.Box(place.x - half_width, place.y - half_height, place.x + half_width, place.y + half_height)
    top.shapes(layer).insert(box)
    print(f"added one {name} box at {db.CplxTrans(layout.dbu) * box}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--move-cell", type=float, metavar="UM", help="move one standard cell east by UM")
    parser.add_argument("--move-black-box", type=float, metavar="UM", help="move one black box east by UM")
    parser.add_argument("--add-shape", metavar="METAL", help="add one box on this metal of the layer map")
    parser.add_argument("--technology")
    arguments = parser.parse_args()
    try:
        layout, top = open_top(arguments.gds, arguments.top)
        if arguments.move_cell is not None:
            move_one_cell(layout, top, arguments.move_cell, False)
        if arguments.move_black_box is not None:
            move_one_cell(layout, top, arguments.move_black_box, True)
        if arguments.add_shape:
            add_shape(layout, top, arguments.technology, arguments.add_shape)
        layout.write(arguments.output)
    except (Failure, RuntimeError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
