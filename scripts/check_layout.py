#!/usr/bin/env python3

import argparse
import re
import collections
import math
import sys

import check_floorplan
from check_floorplan import Design, Failure


def logic_cells(design):
    return {name: value for name, value in design.cells.items()
            if value[0] != design.tap and not design.fill.match(value[0])}


def check_slvt(design, fail, notes):
    limit = float(design.settings["slvt_share"])
    cells = logic_cells(design)
    if not cells:
        raise Failure("the layout holds no standard cells")
    slvt = [master for master, *_ in cells.values() if master.endswith("_ASAP7_75t_SL")]
    share = len(slvt) / len(cells)
    area = sum(design.size(master)[0] * design.size(master)[1] for master in slvt)
    total = sum(design.size(master)[0] * design.size(master)[1] for master, *_ in cells.values())
    notes.append(f"slvt: {len(slvt)} of {len(cells)} cells ({100 * share:.1f}%), {100 * area / total:.1f}% of "
                 f"their area")
    if share > limit:
        fail(f"slvt: {100 * share:.1f}% of the cells are SLVT, {100 * limit:.0f}% allowed")


def check_utilization(design, fail, notes):
    check_floorplan.check_utilization(design, fail, notes)

    # every row is filled from end to end
    layout = design.layout
    rows = collections.defaultdict(list)
    for master, x, y, _ in design.cells.values():
        width, height = design.size(master)
        rows[round(y * layout.dbu)].append((x, x + width))
    empty_sites, gaps = 0, []
    for x, y, count, _, step, _ in layout.rows:
        site = step / layout.dbu
        start, end = x / layout.dbu, x / layout.dbu + count * site
        covered = start
        for left, right in sorted(rows.get(y, [])):
            if right <= start or left >= end:
                continue
            if left > covered + 1e-6:
                empty_sites += round((left - covered) / site)
                gaps.append((covered, y / layout.dbu))
            covered = max(covered, right)
        if covered < end - 1e-6:
            empty_sites += round((end - covered) / site)
            gaps.append((covered, y / layout.dbu))
    notes.append(f"fill: {len(layout.rows)} rows, {empty_sites} empty sites")
    if not layout.rows:
        fail("fill: the layout has no rows")
    if empty_sites:
        fail(f"fill: {empty_sites} sites are empty, the first at {gaps[0][0]:.3f} {gaps[0][1]:.3f} um")


def check_m7(design, fail, notes):
    layout = design.layout
    if ("M7", "X") not in layout.tracks:
        raise Failure("no M7 tracks in the DEF")
    start, count, step = layout.tracks[("M7", "X")]
    half_track = 0.016
    touched = [False] * count
    shapes = [(x1, x2) for net, layer, x1, y1, x2, y2 in layout.special_shapes + layout.signal_shapes
              if layer == "M7"]
    for x1, x2 in shapes:
        index = max(0, math.floor(((x1 - half_track) * layout.dbu - start) / step))
        while index < count and (start + index * step) / layout.dbu - half_track < x2:
            if (start + index * step) / layout.dbu + half_track > x1:
                touched[index] = True
            index += 1
    free = touched.count(False)
    runs, run = [], 0
    for used in touched + [True]:
        if used:
            if run:
                runs.append(run)
            run = 0
        else:
            run += 1
    notes.append(f"m7: {count} tracks, {free} free of shapes over the full height ({100.0 * free / count:.1f}%) in "
                 f"{len(runs)} groups of {min(runs, default=0)} to {max(runs, default=0)}, {len(shapes)} M7 shapes")
    if 3 * free < count:
        fail(f"m7: {free} of {count} tracks kept free over the full height, a third wanted")


SPARE_OUTPUTS = {"Y", "H", "L", "QN"}
SPARE_FIXED_INPUTS = {"CLK", "SE", "SI"}


# a spare is free while its inputs sit on its cluster's tie-low net and its output drives nothing, a scan input aside
def free_spare(layout, name, pins):
    for pin, direction in pins.items():
        net = layout.net_of.get((name, pin))
        if pin in SPARE_OUTPUTS:
            if net is not None and any(end != (name, pin) and end[1] != "SI" for end in layout.nets[net]):
                return False
        elif direction == "INPUT" and pin not in SPARE_FIXED_INPUTS:
            if net is None or not re.fullmatch(r"spare_\d+_low", net):
                return False
    return True


# after a metal change only the spares still free count, and every kind must still reach every point
def check_free_spares(design, fail, notes):
    settings = design.settings
    size = design.size
    core = design.core
    layout = design.layout
    kinds = check_floorplan.tcl_list(settings["spare_kinds"])
    reach = float(settings["spare_reach"])
    spares = {name: value for name, value in design.cells.items() if name.startswith("spare_")}
    free = {}
    for name, value in spares.items():
        pins = {pin: direction for pin, (direction, rects) in design.cell_pins[value[0]].items()}
        if free_spare(layout, name, pins):
            free[name] = value
    worst = 0.0
    worst_kind = None
    reaches = []
    for kind in kinds:
        spots = [(x + size(master)[0] / 2, y + size(master)[1] / 2) for master, x, y, _ in free.values()
                 if master.startswith(kind + "_")]
        if not spots:
            fail(f"free spares: no free {kind}")
            continue
        kind_worst = 0.0
        step = 2.0
        y = core[1]
        while y <= core[3]:
            x = core[0]
            while x <= core[2]:
                nearest = min(math.hypot(x - sx, y - sy) for sx, sy in spots)
                kind_worst = max(kind_worst, nearest)
                x += step
            y += step
        reaches.append(f"{kind} {len(spots)} {kind_worst:.1f}")
        if kind_worst > worst:
            worst, worst_kind = kind_worst, kind
    notes.append(f"free spares: {len(free)} of {len(spares)} spare cells free, farthest point {worst:.1f} um from a "
                 f"free spare of some kind ({worst_kind})")
    notes.append("free spares by kind (count, farthest point in um): " + ", ".join(reaches))
    if worst > reach:
        fail(f"free spares: a point of the core lies {worst:.1f} um from the nearest free {worst_kind}, {reach} allowed")


CHECKS = {
    "slvt": check_slvt,
    "spares": check_floorplan.check_spares,
    "free_spares": check_free_spares,
    "utilization": check_utilization,
    "m7": check_m7,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--only", nargs="+", choices=sorted(CHECKS), default=sorted(CHECKS))
    arguments = parser.parse_args()
    failures, notes = [], []
    try:
        design = Design(arguments.def_file, arguments.config, arguments.platform)
        for name in arguments.only:
            CHECKS[name](design, failures.append, notes)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1
    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL: {failure}")
    print("layout check", "failed" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
