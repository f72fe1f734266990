#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class Failure(Exception):
    pass


Layer = collections.namedtuple("Layer", "number datatype name group")


def read_layer_names(technology):
    try:
        root = ElementTree.parse(technology).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer map in {technology}: {error}")

    # the LEF/DEF reader's map names every metal, via, pin and label layer
    mapped = {}
    for text in root.iterfind("reader-options/lefdef/layer-map"):
        entries = re.findall(r"'([^']*)'", text.text or "")
        for entry in entries:
            match = re.fullmatch(r"\s*([A-Za-z][\w.]*)\s*:\s*(\d+)\s*/\s*(\d+)\s*", entry)
            if not match:
                raise Failure(f"unparsed layer map entry '{entry}' in {technology}")
            mapped[(int(match[2]), int(match[3]))] = match[1]
    metals = {name: key for key, name in mapped.items() if re.fullmatch(r"M\d+", name)}
    vias = {name: key for key, name in mapped.items() if re.fullmatch(r"V\d+", name)}
    if "M1" not in metals or "V1" not in vias:
        raise Failure(f"the layer map in {technology} names no M1 or no V1")

    # the layer properties name the front-end layers, which the map leaves out
    properties = root.findtext("layer-properties_file")
    described = {}
    if properties:
        path = os.path.join(os.path.dirname(technology), properties)
        try:
            for entry in ElementTree.parse(path).getroot().iter("properties"):
                match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s+(.+?)\s*", entry.findtext("name") or "")
                if match:
                    described[(int(match[1]), int(match[2]))] = match[3]
        except (OSError, ElementTree.ParseError) as error:
            raise Failure(f"cannot read the layer properties {path}: {error}")
    return mapped, metals, vias, described


def classify(key, mapped, metals, vias, described):
    # V0 lands on the cells' local interconnect, so it stays with the base layers
    upper = {metals[name][0] for name in metals if int(name[1:]) >= 1}
    upper |= {vias[name][0] for name in vias if int(name[1:]) >= 1}
    name = mapped.get(key)
    if name is not None:
        if name.endswith((".PIN", ".LABEL")):
            return Layer(*key, name, "text")
        return Layer(*key, name, "upper" if key[0] in upper else "base")
    name = described.get(key)
    if name is not None and name.split()[-1].lower() in ("pin", "label"):
        return Layer(*key, name, "text")
    if name is None:
        name = "not in the kit's layer map"
    return Layer(*key, name, "upper" if key[0] in upper else "base")


def open_top(path, top_name):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    cell = layout.cell(top_name)
    if cell is None or top_name not in [top.name for top in layout.top_cells()]:
        tops = ", ".join(top.name for top in layout.top_cells()) or "none"
        raise Failure(f"{path} has no top cell {top_name} (top cells: {tops})")
    return layout, cell


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


def flat_counts(layout, cell):
    multiplicity = collections.Counter({cell.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if multiplicity[index]:
            for instance in layout.cell(index).each_inst():
                multiplicity[instance.cell_index] += multiplicity[index] * instance.size()
    counts = collections.Counter()
    for index, times in multiplicity.items():
        child = layout.cell(index)
        for layer in layout.layer_indexes():
            counts[layer] += times * child.shapes(layer).size()
    return counts


# one pass over tiles for every layer, each tile clipped so that merging rejoins the pieces
def xor_tiles(layout_a, top_a, keys_a, layout_b, top_b, keys_b, layers, threads, tile):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = layout_a.dbu
    outputs, script = [], []
    for number, layer in enumerate(layers):
        key = (layer.number, layer.datatype)
        for side, layout, top, keys in (("a", layout_a, top_a, keys_a), ("b", layout_b, top_b, keys_b)):
            if key in keys:
                processor.input(f"{side}{number}", top.begin_shapes_rec(keys[key]))
            else:
                processor.input(f"{side}{number}", db.Region())
        outputs.append(db.Region())
        processor.output(f"x{number}", outputs[-1])
        script.append(f"_output(x{number}, a{number} ^ b{number}, true);")
    processor.queue(" ".join(script))
    processor.execute("base-layer XOR")
    return [output.merged().count() for output in outputs]


# the SRAMs are black boxes without a base layer in the GDS, so their placements stand in for them
def black_box_placements(layout, cell):
    empty = {child.cell_index(): child.name for child in layout.each_cell() if child.bbox().empty()}
    placements = collections.Counter()
    for instance in cell.each_inst():
        if instance.cell_index in empty:
            placements[(empty[instance.cell_index], str(instance.trans))] += instance.size()
    return placements


def compare(arguments):
    names = read_layer_names(arguments.technology)
    layout_a, top_a = open_top(arguments.a, arguments.top)
    layout_b, top_b = open_top(arguments.b, arguments.top)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise Failure(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")

    keys_a, keys_b = layer_keys(layout_a), layer_keys(layout_b)
    layers = [classify(key, *names) for key in sorted(set(keys_a) | set(keys_b))]
    base = [layer for layer in layers if layer.group == "base"]
    upper = [layer for layer in layers if layer.group == "upper"]
    text = [layer for layer in layers if layer.group == "text"]
    if not base:
        raise Failure("neither layout holds a base layer")

    counts_a, counts_b = flat_counts(layout_a, top_a), flat_counts(layout_b, top_b)
    compared = base + upper
    differences = xor_tiles(layout_a, top_a, keys_a, layout_b, top_b, keys_b, compared, arguments.threads,
                            arguments.tile)
    rows, failures, base_shapes = [], [], 0
    for layer, differing in zip(compared, differences):
        key = (layer.number, layer.datatype)
        shapes = counts_a[keys_a[key]] if key in keys_a else 0
        rows.append((layer, shapes, counts_b[keys_b[key]] if key in keys_b else 0, differing))
        if layer.group == "base":
            base_shapes += shapes
            if differing:
                failures.append(f"base layer {layer.number}/{layer.datatype} ({layer.name}): "
                                f"{differing} differing shapes")
    if base_shapes == 0:
        raise Failure(f"{arguments.a} holds no shape on a base layer")

    placements_a = black_box_placements(layout_a, top_a)
    placements_b = black_box_placements(layout_b, top_b)
    moved = max(sum((placements_a - placements_b).values()), sum((placements_b - placements_a).values()))
    if moved:
        failures.append(f"black boxes: {moved} of {sum(placements_a.values())} placements differ")
    return rows, text, failures, sum(placements_a.values()), moved


def write_report(path, arguments, rows, text, failures, boxes, moved, seconds):
    lines = ["base-layer XOR generated by scripts/base_layer_xor.py",
             f"A: {arguments.a}",
             f"B: {arguments.b}",
             f"top cell: {arguments.top}, {arguments.threads} threads, tiles of {arguments.tile:g} um, {seconds:.1f} s",
             "",
             f"{'layer':<8} {'name':<28} {'group':<6} {'shapes A':>10} {'shapes B':>10} {'differing':>10}"]
    for layer, shapes_a, shapes_b, differing in rows:
        group = "base" if layer.group == "base" else "metal"
        key = f"{layer.number}/{layer.datatype}"
        lines.append(f"{key:<8} {layer.name:<28} {group:<6} {shapes_a:>10} {shapes_b:>10} {differing:>10}")
    lines.append(f"{'-':<8} {'black-box placements':<28} {'base':<6} {boxes:>10} {'':>10} {moved:>10}")
    lines.append("")
    lines.append("not compared (pins and labels): "
                 + (", ".join(f"{layer.number}/{layer.datatype}" for layer in text) or "none"))
    lines += ["", *(f"FAIL: {failure}" for failure in failures), "PASS" if not failures else "FAIL"]
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a", required=True)
    parser.add_argument("--b", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # a report left from an earlier run must not stand for this one
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("base-layer XOR generated by scripts/base_layer_xor.py\nFAIL: not finished\n")

    start = time.time()
    try:
        rows, text, failures, boxes, moved = compare(arguments)
    except (Failure, RuntimeError, OSError) as error:
        print(f"FAIL: {error}")
        with open(arguments.report, "a") as report:
            report.write(f"FAIL: {error}\n")
        return 1
    seconds = time.time() - start

    write_report(arguments.report, arguments, rows, text, failures, boxes, moved, seconds)
    changed = [(layer, differing) for layer, _, _, differing in rows if layer.group == "upper" and differing]
    for failure in failures:
        print(f"FAIL: {failure}")
    base_count = sum(1 for layer, *_ in rows if layer.group == "base")
    print(f"xor: {base_count} base layers and {boxes} black-box placements compared in {seconds:.1f} s, "
          f"{len(failures)} differ")
    print("xor: changed metal and via shapes: "
          + (", ".join(f"{layer.name} {layer.number}/{layer.datatype} {count}" for layer, count in changed)
             or "none"))
    print(f"xor: report in {arguments.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
