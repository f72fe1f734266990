#!/usr/bin/env python3

import argparse
import math
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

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


def lef_tokens(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    return text.replace(";", " ; ").split()


def lef_statement(tokens, index, path):
    end = index
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        raise Failure(f"{path}: '{' '.join(tokens[index:index + 6])}' has no end")
    return tuple(tokens[index:end]), end + 1


def number(word, path):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise Failure(f"{path}: cannot read '{word}' as a number")


# shapes of a port or of the obstructions, as (layer, kind, mask, coordinates)
def lef_geometry(tokens, index, path, where):
    shapes, layer = [], None
    while index < len(tokens) and tokens[index] != "END":
        statement, index = lef_statement(tokens, index, path)
        if statement[0] == "LAYER" and len(statement) >= 2:
            layer = statement[1:]
        elif statement[0] in ("RECT", "POLYGON") and layer:
            words = list(statement[1:])
            mask = ""
            if words[:1] == ["MASK"]:
                mask, words = words[1], words[2:]
            coordinates = tuple(number(word, path) for word in words)
            if (statement[0] == "RECT" and len(coordinates) != 4) or len(coordinates) % 2 or not coordinates:
                raise Failure(f"{path}: {where}: cannot read '{' '.join(statement)}'")
            shapes.append((layer, statement[0], mask, coordinates))
        else:
            raise Failure(f"{path}: {where}: cannot read '{' '.join(statement)}'")
    if index == len(tokens):
        raise Failure(f"{path}: {where} has no end")
    return shapes, index + 1


def read_abstract(path):
    tokens = lef_tokens(path)
    starts = [index for index, word in enumerate(tokens) if word == "MACRO"]
    if len(starts) != 1 or starts[0] + 1 >= len(tokens):
        raise Failure(f"{path} holds {len(starts)} macros, one wanted")
    index = starts[0] + 2
    name = tokens[index - 1]
    macro = {"name": name, "header": [], "pins": [], "obstructions": []}
    position = 0
    while position < starts[0]:
        if tokens[position:position + 2] == ["END", "UNITS"]:
            position += 2
        elif tokens[position] == "UNITS":
            position += 1
        else:
            statement, position = lef_statement(tokens, position, path)
            if statement[0] != "VERSION":
                macro.setdefault("library", []).append(statement)
    while True:
        if index >= len(tokens):
            raise Failure(f"{path}: macro {name} has no end")
        word = tokens[index]
        if word == "END":
            if tokens[index + 1:index + 2] != [name]:
                raise Failure(f"{path}: macro {name}: unexpected END {' '.join(tokens[index + 1:index + 2])}")
            break
        if word == "OBS":
            shapes, index = lef_geometry(tokens, index + 1, path, "OBS")
            macro["obstructions"] += shapes
        elif word == "PIN":
            pin = tokens[index + 1]
            index += 2
            attributes, ports = [], []
            while tokens[index:index + 2] != ["END", pin]:
                if index >= len(tokens):
                    raise Failure(f"{path}: pin {pin} has no end")
                if tokens[index] == "PORT":
                    shapes, index = lef_geometry(tokens, index + 1, path, f"pin {pin}")
                    ports.append(tuple(sorted(shapes)))
                else:
                    statement, index = lef_statement(tokens, index, path)
                    attributes.append(statement)
            index += 2
            macro["pins"].append((pin, attributes, sorted(ports)))
        else:
            statement, index = lef_statement(tokens, index, path)
            macro["header"].append(statement)
    return macro


def header_items(header):
    items = {}
    for statement in header:
        words = tuple(f"{Decimal(word).normalize():f}" if re.fullmatch(r"-?(\d+\.?\d*|\.\d+)", word) else word
                      for word in statement)
        items.setdefault(words[0], []).append(" ".join(words[1:]))
    items.setdefault("ORIGIN", ["0 0"])
    return {key: sorted(value) for key, value in items.items()}


def pin_use(attributes):
    uses = [statement[1] for statement in attributes if statement[0] == "USE" and len(statement) > 1]
    return uses[0] if uses else "SIGNAL"


# antenna figures follow the wiring behind a pin, so they are left out of the comparison
def pin_terms(attributes):
    return sorted(statement for statement in attributes if not statement[0].startswith("ANTENNA"))


def shape_text(shape):
    layer, kind, mask, coordinates = shape
    return f"{layer[0]} {kind.lower()} {' '.join(str(value) for value in coordinates)}"


def compare_pin(name, attributes, ports, slot_attributes, slot_ports):
    failures = []
    terms, slot_terms = pin_terms(attributes), pin_terms(slot_attributes)
    if terms != slot_terms:
        ours = "; ".join(" ".join(term) for term in terms if term not in slot_terms)
        theirs = "; ".join(" ".join(term) for term in slot_terms if term not in terms)
        failures.append(f"slot: pin {name} has '{ours}', the slot '{theirs}'")
    if ports == slot_ports:
        return failures
    shapes = sorted(shape for port in ports for shape in port)
    slot_shapes = sorted(shape for port in slot_ports for shape in port)
    if shapes == slot_shapes:
        failures.append(f"slot: pin {name} groups its shapes into {len(ports)} PORT blocks, "
                        f"the slot into {len(slot_ports)}")
        return failures
    moves = {tuple(a - b for a, b in zip(shape[3], slot_shape[3]))
             for shape, slot_shape in zip(shapes, slot_shapes) if shape[:3] == slot_shape[:3]
             and len(shape[3]) == len(slot_shape[3])}
    layers = {shape[0][0] for shape in shapes}
    slot_layers = {shape[0][0] for shape in slot_shapes}
    if len(shapes) == len(slot_shapes) and len(moves) == 1 and len(set(next(iter(moves))[0::2])) == 1 \
            and len(set(next(iter(moves))[1::2])) == 1:
        move = next(iter(moves))
        failures.append(f"slot: pin {name} is moved by {move[0]:+} {move[1]:+} um on {' '.join(sorted(layers))}")
    elif layers != slot_layers:
        failures.append(f"slot: pin {name} is on {' '.join(sorted(layers)) or 'no layer'}, "
                        f"the slot's on {' '.join(sorted(slot_layers)) or 'no layer'}")
    else:
        ours = sorted((Counter(shapes) - Counter(slot_shapes)).elements())
        theirs = sorted((Counter(slot_shapes) - Counter(shapes)).elements())
        first = f" ({shape_text(ours[0])})" if ours else ""
        failures.append(f"slot: pin {name} has {len(ours)} shapes that the slot lacks{first} "
                        f"and lacks {len(theirs)} of the slot's")
    return failures


def listed(failures, label, limit=8):
    if len(failures) <= limit:
        return failures
    return failures[:limit] + [f"slot: {len(failures) - limit} more {label}"]


def m7_grid(arguments, width):
    tech = re.search(r"^LAYER M7\b(.*?)^END M7\b", read_text(arguments.tech_lef), re.S | re.M)
    if not tech:
        raise Failure(f"{arguments.tech_lef} has no layer M7")
    values = {}
    for key in ("PITCH", "WIDTH", "OFFSET"):
        match = re.search(rf"^\s*{key} ([\d.]+)\b", tech.group(1), re.M)
        if match:
            values[key] = Decimal(match.group(1))
    if "PITCH" not in values or "WIDTH" not in values:
        raise Failure(f"{arguments.tech_lef} gives M7 no pitch or width")
    pitch, offset = values["PITCH"], values.get("OFFSET")

    # The kit's tech LEF leaves the M7 offset to its default of half a pitch, while the router's grid starts a
    # quarter pitch in. The grid is then taken from the track script that the floorplan sources.
    if arguments.tracks:
        grid = re.search(r"^\s*make_tracks M7 .*-x_offset ([\d.]+) -x_pitch ([\d.]+)", read_text(arguments.tracks),
                         re.M)
        if not grid:
            raise Failure(f"{arguments.tracks} sets no M7 tracks")
        offset = Decimal(grid.group(1))
        if Decimal(grid.group(2)) != pitch:
            raise Failure(f"{arguments.tracks} gives M7 a pitch of {grid.group(2)}, the tech LEF {pitch}")
    if offset is None:
        raise Failure(f"{arguments.tech_lef} gives M7 no offset and no track script is named")
    count = int((width - offset) // pitch) + 1
    return [offset + index * pitch for index in range(count)], values["WIDTH"] / 2


def blocked_tracks(macro, tracks, reserved, half_width):
    spans = []
    for _, _, shapes in macro["pins"]:
        spans += [shape for port in shapes for shape in port]
    spans += macro["obstructions"]
    spans = sorted((min(shape[3][0::2]), max(shape[3][0::2])) for shape in spans if shape[0][0] == "M7")
    blocked = []
    for index in reserved:
        x = tracks[index]
        if any(x1 < x + half_width and x2 > x - half_width for x1, x2 in spans):
            blocked.append(index)
    return blocked


def check_slot(arguments):
    try:
        return slot_failures(arguments)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        return [f"slot: {error}"]


def slot_failures(arguments):
    macro, slot = read_abstract(arguments.lef), read_abstract(arguments.against)
    failures = []

    # outline, class and origin
    if macro["name"] != slot["name"]:
        failures.append(f"slot: the macro is {macro['name']}, the slot's {slot['name']}")
    if macro.get("library") != slot.get("library"):
        failures.append("slot: units, bus bit or divider characters differ from the slot's")
    items, slot_items = header_items(macro["header"]), header_items(slot["header"])
    for key in sorted(set(items) | set(slot_items)):
        if items.get(key) != slot_items.get(key):
            failures.append(f"slot: {key} is '{' | '.join(items.get(key, ['none']))}', "
                            f"the slot's '{' | '.join(slot_items.get(key, ['none']))}'")
    if "SIZE" not in items or len(items["SIZE"]) != 1:
        raise Failure(f"{arguments.lef}: macro {macro['name']} has no single size")
    width = Decimal(items["SIZE"][0].split()[0])

    # signal pins in the slot's order, supply pins as a set
    pins = [pin for pin in macro["pins"] if pin_use(pin[1]) not in ("POWER", "GROUND")]
    slot_pins = [pin for pin in slot["pins"] if pin_use(pin[1]) not in ("POWER", "GROUND")]
    names, slot_names = [pin[0] for pin in pins], [pin[0] for pin in slot_pins]
    lookup, slot_lookup = {pin[0]: pin for pin in pins}, {pin[0]: pin for pin in slot_pins}
    if len(lookup) != len(names) or len(slot_lookup) != len(slot_names):
        failures.append("slot: a pin name is repeated")
    failures += listed([f"slot: pin {name} is not in the slot" for name in names if name not in slot_lookup],
                       "pins not in the slot")
    failures += listed([f"slot: the slot's pin {name} is missing" for name in slot_names if name not in lookup],
                       "missing pins")
    common = [name for name in names if name in slot_lookup]
    slot_common = [name for name in slot_names if name in lookup]
    moved = [index for index, (name, slot_name) in enumerate(zip(common, slot_common)) if name != slot_name]
    if moved:
        first = moved[0]
        failures.append(f"slot: {len(moved)} of {len(common)} pins out of the slot's order, the first at "
                        f"position {first + 1}: {common[first]}, where the slot has {slot_common[first]}")
    mismatches = []
    for name in common:
        mismatches += compare_pin(name, *lookup[name][1:], *slot_lookup[name][1:])
    failures += listed(mismatches, "pin differences")

    supplies = {pin[0]: pin for pin in macro["pins"] if pin_use(pin[1]) in ("POWER", "GROUND")}
    slot_supplies = {pin[0]: pin for pin in slot["pins"] if pin_use(pin[1]) in ("POWER", "GROUND")}
    if set(supplies) != set(slot_supplies):
        failures.append(f"slot: supply pins {' '.join(sorted(supplies)) or 'none'}, "
                        f"the slot's {' '.join(sorted(slot_supplies)) or 'none'}")
    for name in sorted(set(supplies) & set(slot_supplies)):
        failures += compare_pin(name, *supplies[name][1:], *slot_supplies[name][1:])
    supply_shapes = sum(len(port) for pin in supplies.values() for port in pin[2])

    # reserved M7 stripes open in both
    settings = tcl_settings(arguments.config)
    if "m7_period_tracks" not in settings or "m7_reserved_tracks" not in settings:
        raise Failure(f"{arguments.config} sets no M7 reservation")
    period, stripe = int(settings["m7_period_tracks"]), int(settings["m7_reserved_tracks"])
    tracks, half_width = m7_grid(arguments, width)
    reserved = [index for index in range(len(tracks)) if index % period < stripe]
    if not reserved:
        raise Failure("no reserved M7 track")
    for label, abstract in (("the abstract", macro), ("the slot", slot)):
        blocked = blocked_tracks(abstract, tracks, reserved, half_width)
        if blocked:
            failures.append(f"slot: {len(blocked)} of {len(reserved)} reserved M7 tracks are blocked in {label}, "
                            f"the first at x = {tracks[blocked[0]]} um")
    if failures:
        return failures

    # obstructions follow each layout's own wiring, so they are reported only
    layers = {}
    for index, abstract in enumerate((macro, slot)):
        for shape in abstract["obstructions"]:
            layers.setdefault(shape[0][0], ([], []))[index].append(shape)
    differ = [layer for layer, (ours, theirs) in layers.items() if sorted(ours) != sorted(theirs)]
    print(f"slot: {macro['name']} {items['SIZE'][0].replace(' BY ', ' x ')} um, {len(pins)} signal pins in the "
          f"slot's order, {len(supplies)} supply pins with {supply_shapes} shapes, {len(reserved)} reserved M7 "
          f"tracks open in both; obstructions {len(macro['obstructions'])} shapes against "
          f"{len(slot['obstructions'])}, differing on {' '.join(differ) or 'no layer'}")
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
    slot = commands.add_parser("slot")
    slot.add_argument("--lef", required=True)
    slot.add_argument("--against", required=True)
    slot.add_argument("--tech-lef", required=True)
    slot.add_argument("--tracks")
    slot.add_argument("--config", required=True)
    arguments = parser.parse_args()
    checks = {"ports": check_ports, "abstract": check_abstract, "gds": check_gds, "slot": check_slot}
    try:
        failures = checks[arguments.command](arguments)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1
    for failure in failures:
        print(f"FAIL: {failure}")
    if arguments.command != "slot":
        print(f"views {arguments.command}", "failed" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
