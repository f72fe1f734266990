#!/usr/bin/env python3

import argparse
import collections
import math
import os
import re
import sys

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
FLOPS = ("DFF", "SDF", "DHL", "DLL")
BUFFERS = ("BUF", "INV", "HB", "CKINV")
SPARE = "spare_"
HOLD_NAME = re.compile(r"hold\d+$")
INDEX = re.compile(r"\[\d+\]")
LAST_INDEX = re.compile(r"\[\d+\]$")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:])|(\S)")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")
CLASSES = (
    ("flops", "flop"),
    ("clock gates, registers", "register gate"),
    ("clock gates, SRAMs", "sram gate"),
    ("clock-tree buffers above gates", "tree above"),
    ("clock-tree buffers below gates", "tree below"),
    ("SRAM macros", "macro"),
    ("hold buffers", "hold"),
    ("other buffers and inverters", "buffer"),
    ("other logic", "logic"),
    ("spare gates, buffers and inverters", "spare"),
    ("fill, decap and tap cells", "physical"),
)


class Failure(Exception):
    pass


def readable(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise Failure(f"{path} is empty")
    return path


# pin directions of the standard cells and of each macro in the netlist
class Library:
    def __init__(self, platform):
        self.folder = os.path.join(platform, "lef")
        self.masters = {}
        for threshold in ("R", "L", "SL"):
            self.read(os.path.join(self.folder, f"asap7sc7p5t_28_{threshold}_1x_220121a.lef"))

    def read(self, path):
        name = pin = None
        with open(readable(path)) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    self.masters[name] = {}
                elif name is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    self.masters[name][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None

    def pins(self, master):
        if master not in self.masters:
            path = os.path.join(self.folder, f"{master}.lef")
            if not os.path.isfile(path):
                raise Failure(f"no LEF defines {master}")
            self.read(path)
            if master not in self.masters:
                raise Failure(f"{path} does not define {master}")
        return self.masters[master]


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = {}
        self.buses = {}
        self.instances = {}
        with open(readable(path)) as source:
            text = COMMENT.sub(" ", source.read())
        self.stream = []
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, mark, other = match.groups()
            if other is not None:
                line = text.count("\n", 0, match.start()) + 1
                raise Failure(f"{path} line {line}: cannot read {other!r}")
            if escaped is not None:
                self.stream.append(("name", escaped))
            elif word is not None:
                self.stream.append(("name", word))
            elif constant is not None:
                self.stream.append(("constant", constant))
            elif number is not None:
                self.stream.append(("number", number))
            else:
                self.stream.append(("mark", mark))
        self.position = 0
        self.parse()
        if not self.instances:
            raise Failure(f"{path} holds no instances")
        self.connect()

    def take(self, kind=None, value=None):
        if self.position >= len(self.stream):
            raise Failure(f"{self.path} ends early, {value or kind} expected")
        token = self.stream[self.position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise Failure(f"{self.path}: {value or kind} expected at token {self.position}, {token[1]!r} found")
        self.position += 1
        return token[1]

    def next_is(self, value):
        return self.position < len(self.stream) and self.stream[self.position][1] == value

    def parse(self):
        self.take("name", "module")
        self.top = self.take("name")
        self.take("mark", "(")
        while not self.next_is(")"):
            self.take("name")
            if self.next_is(","):
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        while True:
            word = self.take("name")
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                raise Failure(f"{self.path}: assign statements are not expected in a flat netlist")
            else:
                self.instance(word)
        if self.position != len(self.stream):
            raise Failure(f"{self.path}: text after endmodule")

    def declaration(self, kind):
        bounds = None
        if self.next_is("["):
            self.take()
            msb = int(self.take("number"))
            self.take("mark", ":")
            lsb = int(self.take("number"))
            self.take("mark", "]")
            bounds = (msb, lsb)
        while True:
            name = self.take("name")
            if bounds:
                self.buses[name] = bounds
            if kind != "wire":
                for bit in bits(name, bounds):
                    self.ports[bit] = kind
            if self.next_is(","):
                self.take()
                continue
            self.take("mark", ";")
            return

    def expression(self):
        if self.next_is("{"):
            self.take()
            found = []
            while True:
                found += self.expression()
                if self.next_is(","):
                    self.take()
                    continue
                self.take("mark", "}")
                return found
        if self.position < len(self.stream) and self.stream[self.position][0] == "constant":
            width = int(self.take().split("'")[0])
            return [None] * width
        name = self.take("name")
        if self.next_is("["):
            self.take()
            msb = int(self.take("number"))
            if self.next_is(":"):
                self.take()
                lsb = int(self.take("number"))
                self.take("mark", "]")
                return bits(name, (msb, lsb))
            self.take("mark", "]")
            return [f"{name}[{msb}]"]
        return bits(name, self.buses.get(name))

    def instance(self, master):
        name = self.take("name")
        pins = self.library.pins(master)
        connections = {}
        self.take("mark", "(")
        while self.next_is("."):
            self.take()
            pin = self.take("name")
            self.take("mark", "(")
            nets = self.expression() if not self.next_is(")") else []
            self.take("mark", ")")
            if pin in pins:
                if len(nets) > 1:
                    raise Failure(f"{self.path}: {name}/{pin} is one bit but gets {len(nets)}")
                connections[pin] = nets[0] if nets else None
            else:
                indices = sorted((int(key[len(pin) + 1:-1]) for key in pins if key.startswith(pin + "[")),
                                 reverse=True)
                if not indices:
                    raise Failure(f"{self.path}: {master} has no pin {pin} ({name})")
                if len(nets) != len(indices):
                    raise Failure(f"{self.path}: {name}/{pin} has {len(indices)} bits but gets {len(nets)}")
                for index, net in zip(indices, nets):
                    connections[f"{pin}[{index}]"] = net
            if self.next_is(","):
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        if name in self.instances:
            raise Failure(f"{self.path}: {name} is declared twice")
        self.instances[name] = (master, connections)

    def connect(self):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
        for name, (master, connections) in self.instances.items():
            pins = self.library.pins(master)
            for pin, net in connections.items():
                if net is None:
                    continue
                if pins[pin] == "OUTPUT":
                    if net in self.drivers:
                        raise Failure(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif pins[pin] == "INPUT":
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)


def bits(name, bounds):
    if not bounds:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def kind_of(master):
    if master.startswith(PHYSICAL):
        return "physical"
    if master.startswith(FLOPS):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("fake"):
        return "macro"
    if master.startswith(BUFFERS):
        return "buffer"
    return "logic"


def unit_of(name):
    if name.startswith(SPARE):
        return "spare cells"
    if "." not in name:
        return "(top level)"
    return INDEX.sub("", name.split(".")[0])


def register_of(name):
    base = LAST_INDEX.sub("", name.split("$")[0])
    return INDEX.sub("[*]", base)


# clock structure: every clock pin traced back through buffers and inverters to a port or a gate output
class ClockTree:
    def __init__(self, netlist):
        self.netlist = netlist
        self.root = {}
        self.buffers = {}
        self.behind = collections.defaultdict(list)
        self.sinks = {}
        for name, (master, _) in netlist.instances.items():
            kind = kind_of(master)
            if kind in ("flop", "gate"):
                pins = ["CLK"]
            elif kind == "macro":
                # a register file has a read and a write clock, each behind a gate of its own
                pins = ["rclk", "wclk"] if master.startswith("fakeregfile") else ["clk"]
            else:
                continue
            for pin in pins:
                net = netlist.net(name, pin)
                if net is None:
                    raise Failure(f"{name} ({master}) has no clock on {pin}")
                source = self.source(net)
                self.sinks.setdefault(name, source)
                self.behind[source].append(name)
        self.gates = {}
        for name, (master, _) in netlist.instances.items():
            if kind_of(master) != "gate":
                continue
            below = self.behind.get(("gate", name), [])
            macros = [cell for cell in below if kind_of(netlist.master(cell)) == "macro"]
            flops = [cell for cell in below if kind_of(netlist.master(cell)) == "flop"]
            if macros and flops:
                raise Failure(f"the clock gate {name} drives both SRAM and register clocks")
            self.gates[name] = {"kind": "sram gate" if macros else "register gate", "flops": flops,
                                "macros": macros}

    def source(self, net):
        path = []
        while net not in self.root:
            driver = self.netlist.drivers.get(net)
            if driver is None:
                raise Failure(f"clock net {net} has no driver")
            cell, pin = driver
            if cell == "port":
                self.root[net] = ("port", pin)
                break
            master = self.netlist.master(cell)
            if kind_of(master) == "gate" and pin == "GCLK":
                self.root[net] = ("gate", cell)
                break
            if kind_of(master) != "buffer":
                raise Failure(f"clock net {net} is driven by {cell} ({master}), neither a buffer nor a clock gate")
            inputs = [value for key, value in self.netlist.instances[cell][1].items()
                      if self.netlist.library.pins(master)[key] == "INPUT"]
            if len(inputs) != 1 or inputs[0] is None:
                raise Failure(f"clock buffer {cell} ({master}) has no single input")
            path.append((net, cell))
            net = inputs[0]
            if any(step == net for step, _ in path):
                raise Failure(f"clock net {net} lies on a loop of buffers")
        found = self.root[net]
        for step, cell in path:
            self.root[step] = found
            self.buffers[cell] = found
        return found

    def classify(self, name):
        master = self.netlist.master(name)
        kind = kind_of(master)
        if name in self.buffers:
            return "tree below" if self.buffers[name][0] == "gate" else "tree above"
        if kind == "gate":
            return self.gates[name]["kind"]
        if kind == "buffer" and HOLD_NAME.search(name):
            return "hold"
        if kind in ("buffer", "logic") and name.startswith(SPARE):
            return "spare"
        return kind

    def gated(self, name):
        return self.sinks[name][0] == "gate"


def read_power(path):
    rows = {}
    with open(readable(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path} line 1: header {header} is not {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not line.endswith("\n"):
                raise Failure(f"{path} line {number}: cannot parse {line.rstrip()!r}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: cannot parse {line.rstrip()!r}")
            # the cells' internal-power tables hold small negative energies on some arcs, so an instance's
            # internal power may fall just below zero; switching, leakage and the total may not
            if any(not math.isfinite(value) for value in values) or min(values[1:]) < 0 or values[0] < -1e-9:
                raise Failure(f"{path} line {number}: power out of range")
            if not math.isclose(values[3], sum(values[:3]), rel_tol=1e-5, abs_tol=1e-15):
                raise Failure(f"{path} line {number}: total is not the sum of its parts")
            if fields[0] in rows:
                raise Failure(f"{path} line {number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values[3])
    if not rows:
        raise Failure(f"{path} holds no instances")
    return rows


def read_activity(path):
    duty = {}
    tail = False
    with open(readable(path)) as source:
        for number, line in enumerate(source, start=1):
            line = line.rstrip("\n")
            match = ACTIVITY.match(line)
            if match and not tail:
                try:
                    duty[TCL_ESCAPE.sub(r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Failure(f"{path} line {number}: cannot parse {line!r}")
                continue
            # the file ends in the loop that applies the table
            if line.startswith("foreach ") and duty:
                tail = True
            if not tail or (line.startswith("set ") and "::so::activity(" in line):
                raise Failure(f"{path} line {number}: cannot parse {line!r}")
    if not duty:
        raise Failure(f"{path} holds no activity")
    if not tail:
        raise Failure(f"{path} ends before the loop that applies it, so it may be cut short")
    return duty


class Breakdown:
    def __init__(self, label, netlist, tree, power, activity):
        self.label = label
        self.netlist = netlist
        self.tree = tree
        self.power = power
        self.classes = collections.Counter()
        self.class_power = collections.defaultdict(list)
        names = list(netlist.instances)
        if power is not None:
            names += [name for name in power if name not in netlist.instances]
        self.kind = {}
        for name in names:
            if name in netlist.instances:
                kind = tree.classify(name)
            else:
                kind = "physical"
            self.kind[name] = kind
            self.classes[kind] += 1
            if power is not None:
                self.class_power[kind].append(power[name][1])
        if power is not None:
            self.total = math.fsum(row[1] for row in power.values())
            summed = math.fsum(math.fsum(values) for values in self.class_power.values())
            if sum(self.classes.values()) != len(power) or not math.isclose(summed, self.total, rel_tol=1e-9):
                raise Failure(f"{label}: the classes hold {summed * 1e3:.6f} mW in {sum(self.classes.values())} "
                              f"cells, the power report {self.total * 1e3:.6f} mW in {len(power)}")
        self.duty = {}
        if activity is not None:
            missing = []
            for gate in tree.gates:
                found = activity.get(f"{gate}.ENA") or activity.get(f"{gate}/ENA")
                if found is None:
                    missing.append(gate)
                else:
                    self.duty[gate] = found[1]
            if missing:
                raise Failure(f"{label}: no activity for the enable of {len(missing)} clock gate(s), such as {missing[0]}")

    def watts(self, name):
        return self.power[name][1] if self.power is not None else 0.0

    def class_mw(self, kind):
        return math.fsum(self.class_power.get(kind, [])) * 1e3

    def units(self):
        found = collections.defaultdict(lambda: {"gated": [0, []], "ungated": [0, []]})
        for name, kind in self.kind.items():
            if kind != "flop":
                continue
            entry = found[unit_of(name)]["gated" if self.tree.gated(name) else "ungated"]
            entry[0] += 1
            entry[1].append(self.watts(name))
        return found


def cells(count):
    return f"{count} cell" if count == 1 else f"{count} cells"


def matched(netlist, power, label):
    absent, other, physical = [], [], []
    for name, (cell, _) in power.items():
        if name in netlist.instances:
            if netlist.master(name) != cell:
                (physical if cell.startswith(PHYSICAL) else other).append(name)
        elif not cell.startswith(PHYSICAL):
            absent.append(name)
    extra = [name for name in netlist.instances if name not in power]
    if not (absent or other or physical or extra):
        return
    found = []
    if absent:
        found.append(f"{cells(len(absent))} of the power report absent from the netlist, such as {absent[0]} "
                     f"({power[absent[0]][0]})")
    logic = [name for name in extra if not netlist.master(name).startswith(PHYSICAL)]
    if logic:
        found.append(f"{cells(len(logic))} of the netlist absent from the power report, such as {logic[0]} "
                     f"({netlist.master(logic[0])})")
    if len(extra) > len(logic):
        found.append(f"{cells(len(extra) - len(logic))} of fill, decap or taps of the netlist absent from it")
    if other:
        found.append(f"{cells(len(other))} of another master in the netlist, such as {other[0]} ({power[other[0]][0]} "
                     f"against {netlist.master(other[0])})")
    if physical:
        found.append(f"{cells(len(physical))} of fill, decap or taps of another master, such as {physical[0]}")
    raise Failure(f"{label}: {netlist.path} is not the layout of the power report: " + "; ".join(found))


def table(caption, header, rows, total=None):
    rows = [[str(cell) for cell in row] for row in rows]
    header = [str(cell) for cell in header]
    if total:
        total = [str(cell) for cell in total]
    everything = [header] + rows + ([total] if total else [])
    widths = [max(len(row[index]) for row in everything) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "   " + "  ".join(cells).rstrip()

    lines = [f".. table:: {caption}", ""]
    lines += ["   " + rule, line(header), "   " + rule]
    lines += [line(row) for row in rows]
    if total:
        lines += ["   " + rule.replace("=", "-"), line(total)]
    lines += ["   " + rule, ""]
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def change(value):
    return f"{value:+.3f}" if round(value, 3) else "0.000"


def class_table(result):
    with_power = result.power is not None
    header = ["cells", "count"] + (["mW", "share %"] if with_power else [])
    rows = []
    for title, kind in CLASSES:
        row = [title, result.classes[kind]]
        if with_power:
            part = result.class_mw(kind)
            row += [mw(part), f"{100 * part / (result.total * 1e3):.1f}" if result.total else "0.0"]
        rows.append(row)
    total = ["total", sum(result.classes.values())]
    if with_power:
        total += [mw(result.total * 1e3), "100.0"]
    return table(f"Cell power by class, {result.label}", header, rows, total)


def compare_table(after, before):
    header = ["cells", f"{before.label} count", f"{before.label} mW", f"{after.label} count", f"{after.label} mW",
              "change mW"]
    rows = []
    for title, kind in CLASSES:
        rows.append([title, before.classes[kind], mw(before.class_mw(kind)), after.classes[kind],
                     mw(after.class_mw(kind)), change(after.class_mw(kind) - before.class_mw(kind))])
    total = ["total", sum(before.classes.values()), mw(before.total * 1e3), sum(after.classes.values()),
             mw(after.total * 1e3), change((after.total - before.total) * 1e3)]
    return table(f"Cell power by class, {before.label} and {after.label}", header, rows, total)


def unit_table(result):
    units = result.units()
    with_power = result.power is not None

    def part(entry):
        return math.fsum(entry[1]) * 1e3

    order = sorted(units, key=lambda unit: (-(part(units[unit]["gated"]) + part(units[unit]["ungated"])),
                                             -(units[unit]["gated"][0] + units[unit]["ungated"][0]), unit))
    header = ["unit", "gated", "ungated", "flops"]
    if with_power:
        header = ["unit", "gated", "gated mW", "ungated", "ungated mW", "flops", "mW"]
    rows = []
    sums = [0, 0.0, 0, 0.0]
    for unit in order:
        gated, ungated = units[unit]["gated"], units[unit]["ungated"]
        if with_power:
            rows.append([unit, gated[0], mw(part(gated)), ungated[0], mw(part(ungated)), gated[0] + ungated[0],
                         mw(part(gated) + part(ungated))])
        else:
            rows.append([unit, gated[0], ungated[0], gated[0] + ungated[0]])
        sums = [sums[0] + gated[0], sums[1] + part(gated), sums[2] + ungated[0], sums[3] + part(ungated)]
    if with_power:
        total = ["total", sums[0], mw(sums[1]), sums[2], mw(sums[3]), sums[0] + sums[2], mw(sums[1] + sums[3])]
    else:
        total = ["total", sums[0], sums[2], sums[0] + sums[2]]
    return table(f"Flop power by unit, {result.label}", header, rows, total)


def unit_compare_table(after, before):
    totals = {}
    for result in (before, after):
        for unit, entry in result.units().items():
            totals.setdefault(unit, [0.0, 0.0])
            totals[unit][result is after] += math.fsum(entry["gated"][1] + entry["ungated"][1]) * 1e3
    order = sorted(totals, key=lambda unit: (-totals[unit][0], unit))
    rows = [[unit, mw(totals[unit][0]), mw(totals[unit][1]), change(totals[unit][1] - totals[unit][0])]
            for unit in order]
    total = ["total", mw(sum(value[0] for value in totals.values())), mw(sum(value[1] for value in totals.values())),
             change(sum(value[1] - value[0] for value in totals.values()))]
    return table(f"Flop power by unit, {before.label} and {after.label}",
                 ["unit", f"{before.label} mW", f"{after.label} mW", "change mW"], rows, total)


def gate_tables(result):
    tree = result.tree
    with_power = result.power is not None
    header = ["gates", "count", "min", "mean", "max"]
    if with_power:
        header.append("mW")
    if result.duty:
        header.append("mean duty")
    rows = []
    for title, kind, behind in (("register gates (flops behind)", "register gate", "flops"),
                                ("SRAM gates (macros behind)", "sram gate", "macros")):
        gates = [name for name, gate in tree.gates.items() if gate["kind"] == kind]
        counts = [len(tree.gates[name][behind]) for name in gates]
        row = [title, len(gates)]
        if counts:
            row += [min(counts), f"{sum(counts) / len(counts):.1f}", max(counts)]
        else:
            row += ["-", "-", "-"]
        if with_power:
            row.append(mw(math.fsum(result.watts(name) for name in gates) * 1e3))
        if result.duty:
            row.append(f"{sum(result.duty[name] for name in gates) / len(gates):.3f}" if gates else "-")
        rows.append(row)
    text = [table(f"Clock gates, {result.label}", header, rows)]

    groups = collections.defaultdict(lambda: [0, set(), 0.0])
    for name, gate in tree.gates.items():
        if gate["kind"] != "register gate":
            continue
        for flop in gate["flops"]:
            entry = groups[register_of(flop)]
            entry[0] += 1
            entry[1].add(name)
            entry[2] += result.duty.get(name, 0.0)
    if groups:
        header = ["register group", "bits", "gates"] + (["mean duty"] if result.duty else [])
        order = sorted(groups, key=lambda group: (-groups[group][0], group))
        rows = []
        for group in order:
            bits_found, gates, duty = groups[group]
            rows.append([group, bits_found, len(gates)] + ([f"{duty / bits_found:.3f}"] if result.duty else []))
        total = ["total", sum(entry[0] for entry in groups.values()),
                 len({gate for entry in groups.values() for gate in entry[1]})]
        if result.duty:
            total.append(f"{sum(entry[2] for entry in groups.values()) / total[1]:.3f}")
        text.append(table(f"Gated registers by group, {result.label}" +
                          (" (enable duty weighted by bits)" if result.duty else ""), header, rows, total))

    memories = collections.defaultdict(list)
    for name, gate in tree.gates.items():
        if gate["kind"] == "sram gate":
            memories[INDEX.sub("[*]", name)].append(name)
    if memories and result.duty:
        rows = [[group, len(gates), f"{sum(result.duty[name] for name in gates) / len(gates):.3f}"]
                for group, gates in sorted(memories.items())]
        text.append(table(f"SRAM clock gates by group, {result.label}", ["SRAM gate group", "gates", "mean duty"],
                          rows))
    return "\n".join(text)


def load(label, netlist_path, power_path, activity_path, library):
    netlist = Netlist(netlist_path, library)
    power = read_power(power_path) if power_path else None
    if power is not None:
        matched(netlist, power, label)
    tree = ClockTree(netlist)
    activity = read_activity(activity_path) if activity_path else None
    return Breakdown(label, netlist, tree, power, activity)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final netlist of the layout that the power report was run on")
    parser.add_argument("--power", help="instances.tsv of a sign-off run")
    parser.add_argument("--activity", help="activity.tcl of the same run")
    parser.add_argument("--label", default="this run")
    parser.add_argument("--compare", nargs=2, metavar=("NETLIST", "POWER"), help="an earlier run, shown before this one")
    parser.add_argument("--compare-activity")
    parser.add_argument("--compare-label", default="before")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--output")
    arguments = parser.parse_args()
    try:
        library = Library(arguments.platform)
        result = load(arguments.label, arguments.netlist, arguments.power, arguments.activity, library)
        before = None
        if arguments.compare:
            if not arguments.power:
                raise Failure("--compare needs --power")
            before = load(arguments.compare_label, arguments.compare[0], arguments.compare[1],
                          arguments.compare_activity, library)
        parts = []
        if before:
            parts.append(compare_table(result, before))
        parts.append(class_table(result))
        if before:
            parts.append(unit_compare_table(result, before))
        parts.append(unit_table(result))
        parts.append(gate_tables(result))
        if before:
            parts.append(gate_tables(before))
        text = "\n".join(parts)
    except (Failure, OSError) as error:
        print(f"power breakdown: FAIL: {error}")
        return 1
    if arguments.output:
        folder = os.path.dirname(arguments.output)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(arguments.output, "w") as out:
            out.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
