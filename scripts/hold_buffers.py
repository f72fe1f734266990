#!/usr/bin/env python3

import argparse
import collections
import os
import re
import subprocess
import sys
import time

CLASSES = ("port input", "port output", "SRAM pin", "register file pin", "scan", "crossing", "gated register",
           "free register", "gate enable")
REGISTER_CLASSES = ("free register", "gated register", "gate enable")
LAUNCHES = ("free", "gated", "SRAM", "register file", "several")
MACRO_KINDS = ("macro", "register file")
HOLD_NAME = re.compile(r"hold\d+$")
BIT = re.compile(r"\[\d+\]$")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:])|(\S)")


class Failure(Exception):
    pass


def read_lef(path, masters):
    name = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"pins": {}, "clocks": set(), "area": None, "block": False, "related": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not pin:
                masters[name]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif pin and words[0] == "USE" and words[1] == "CLOCK":
                masters[name]["clocks"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                # the SRAM views mark no pin as a clock
                if not masters[name]["clocks"] and "clk" in masters[name]["pins"]:
                    masters[name]["clocks"].add("clk")
                name = None


# clock pins of a macro, and the clock that times each of its other pins, from its Liberty
def read_liberty(path, name, masters):
    with open(path) as liberty:
        text = liberty.read()
    groups = list(re.finditer(r"^\s*(?:pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", text, re.M))
    clocks, related = set(), {}
    for group, following in zip(groups, groups[1:] + [None]):
        body = text[group.end():following.start() if following else len(text)]
        if re.search(r"\bclock\s*:\s*true\b", body):
            clocks.add(group.group(1))
        pin = re.search(r"\brelated_pin\s*:\s*\"?(\w+)", body)
        if pin:
            related[group.group(1)] = pin.group(1)
    if name not in masters or not clocks:
        raise Failure(f"{path} has no clock pin of {name}, or its LEF was not read")
    masters[name]["clocks"] = clocks
    masters[name]["related"] = related


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, punctuation, other = match.groups()
        if other is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise Failure(f"netlist line {line}: cannot read {other!r}")
        if escaped is not None:
            yield "name", escaped
        elif word is not None:
            yield "name", word
        elif constant is not None:
            yield "constant", constant
        elif number is not None:
            yield "number", number
        else:
            yield "mark", punctuation


class Netlist:
    def __init__(self, path, masters):
        self.masters = masters
        self.ports = {}
        self.buses = {}
        self.instances = {}
        with open(path) as source:
            self.text = source.read()
        self.stream = list(tokens(self.text))
        self.position = 0
        self.parse()

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else ("end", "")

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            raise Failure(f"netlist: expected {value or kind} at token {self.position}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def parse(self):
        self.take("name", "module")
        self.top = self.take("name")
        self.take("mark", "(")
        while self.peek()[1] != ")":
            self.take("name")
            if self.peek()[1] == ",":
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
                raise Failure("netlist: assign statements are not expected in a flat netlist")
            else:
                self.instance(word)

    def declaration(self, kind):
        bounds = None
        if self.peek()[1] == "[":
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
                for bit in self.bits(name, bounds):
                    self.ports[bit] = kind
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take("mark", ";")
            return

    @staticmethod
    def bits(name, bounds):
        if not bounds:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take()
            found = []
            while True:
                found += self.expression()
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("mark", "}")
                return found
        if token[0] == "constant":
            self.take()
            return [None] * int(token[1].split("'")[0])
        name = self.take("name")
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take("number"))
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take("number"))
                self.take("mark", "]")
                return self.bits(name, (msb, lsb))
            self.take("mark", "]")
            return [f"{name}[{msb}]"]
        return self.bits(name, self.buses.get(name))

    def instance(self, master):
        name = self.take("name")
        if master not in self.masters:
            raise Failure(f"netlist: {name} is a {master}, which no LEF defines")
        pins = self.masters[master]["pins"]
        connections = {}
        self.take("mark", "(")
        while self.peek()[1] == ".":
            self.take()
            pin = self.take("name")
            self.take("mark", "(")
            nets = self.expression() if self.peek()[1] != ")" else []
            self.take("mark", ")")
            if pin in pins:
                if len(nets) > 1:
                    raise Failure(f"netlist: {name}/{pin} is one bit but gets {len(nets)}")
                connections[pin] = nets[0] if nets else None
            else:
                indices = sorted((int(key[len(pin) + 1:-1]) for key in pins if key.startswith(pin + "[")),
                                 reverse=True)
                if not indices:
                    raise Failure(f"netlist: {master} has no pin {pin} ({name})")
                if len(nets) != len(indices):
                    raise Failure(f"netlist: {name}/{pin} has {len(indices)} bits but gets {len(nets)}")
                for index, net in zip(indices, nets):
                    connections[f"{pin}[{index}]"] = net
            if self.peek()[1] == ",":
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        self.instances[name] = (master, connections)


class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.masters = netlist.masters
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, connections) in netlist.instances.items():
            pins = self.masters[master]["pins"]
            for pin, net in connections.items():
                if net is None:
                    continue
                if pins[pin] == "OUTPUT":
                    if net in self.drivers:
                        raise Failure(f"netlist: net {net} has two drivers, {self.drivers[net]} and {name}/{pin}")
                    self.drivers[net] = (name, pin)
                elif pins[pin] == "INPUT":
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.netlist.instances[name][0]

    def net(self, name, pin):
        return self.netlist.instances[name][1].get(pin)

    def kind(self, name):
        master = self.master(name)
        if master.startswith(("DFF", "SDF")):
            return "flop"
        if self.masters[master]["block"]:
            # a macro with a read and a write clock is a register file
            return "register file" if len(self.masters[master]["clocks"]) > 1 else "macro"
        if master.startswith("ICG"):
            return "gate"
        return "logic"

    def clock_pin(self, name):
        clocks = self.masters[self.master(name)]["clocks"]
        if len(clocks) != 1:
            raise Failure(f"{name} ({self.master(name)}) has {len(clocks)} clock pins")
        return next(iter(clocks))

    def inputs(self, name):
        master, connections = self.netlist.instances[name]
        pins = self.masters[master]["pins"]
        return [(pin, net) for pin, net in connections.items() if pins[pin] == "INPUT" and net is not None]

    def outputs(self, name):
        master, connections = self.netlist.instances[name]
        pins = self.masters[master]["pins"]
        return [(pin, net) for pin, net in connections.items() if pins[pin] == "OUTPUT" and net is not None]

    def clock_pins(self, name):
        if self.kind(name) == "register file":
            return sorted(self.masters[self.master(name)]["clocks"])
        return [self.clock_pin(name)]

    # the clock pin of a register file that times one of its data pins
    def related_clock(self, name, pin):
        master = self.masters[self.master(name)]
        clock = master["related"].get(BIT.sub("", pin))
        if clock not in master["clocks"]:
            raise Failure(f"no clock pin times {name}/{pin}")
        return clock

    # clock port behind a clock pin, through tree buffers, inverters and clock gates, and the gates passed
    def clock_trace(self, name, clock_pin=None):
        net = self.net(name, clock_pin or self.clock_pin(name))
        gates = []
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None, gates
            cell, pin = driver
            if cell == "port":
                return pin, gates
            master = self.master(cell)
            if master.startswith("ICG"):
                gates.append(cell)
                net = self.net(cell, "CLK")
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = self.net(cell, "A")
            else:
                return None, gates
        return None, gates

    def clock_source(self, name):
        return self.clock_trace(name)[0]

    def is_hold(self, name):
        return bool(HOLD_NAME.match(name))

    # timing startpoints behind a net: register and macro outputs and input ports
    def startpoints(self, net):
        found, seen, stack = set(), {net}, [net]
        while stack:
            driver = self.drivers.get(stack.pop())
            if driver is None:
                continue
            cell, pin = driver
            if cell == "port":
                found.add(("port", pin))
                continue
            kind = self.kind(cell)
            if kind in ("flop",) + MACRO_KINDS:
                found.add((kind, cell, pin))
                continue
            if kind == "gate":
                raise Failure(f"the data cone of {net} reaches the clock gate {cell}")
            for _, source in self.inputs(cell):
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        return found

    # timing endpoints ahead of load pins: register, gate and macro inputs and output ports
    def endpoints(self, loads):
        found, seen, stack = set(), set(), list(loads)
        while stack:
            cell, pin = stack.pop()
            if cell == "port":
                found.add(("port", pin))
                continue
            kind = self.kind(cell)
            if kind != "logic":
                if pin in self.masters[self.master(cell)]["clocks"]:
                    raise Failure(f"a data path reaches the clock pin {cell}/{pin}")
                found.add((kind, cell, pin))
                continue
            for _, net in self.outputs(cell):
                if net not in seen:
                    seen.add(net)
                    stack.extend(self.loads[net])
        return found


def pair_class(start, end, clocks, gated):
    if end[0] == "port":
        return "port output"
    if start[0] == "port":
        return "port input"
    if end[0] == "flop" and end[2] == "SI" and start[0] == "flop":
        return "scan"
    if clocks[start[1]] != clocks[end[1]]:
        return "crossing"
    if end[0] == "macro":
        return "SRAM pin"
    if end[0] == "register file":
        return "register file pin"
    if end[0] == "gate":
        return "gate enable"
    return "gated register" if gated[end[1]] else "free register"


def launch_kind(start, gated):
    if start[0] == "port":
        return None
    if start[0] == "macro":
        return "SRAM"
    if start[0] == "register file":
        return "register file"
    return "gated" if gated[start[1]] else "free"


def analyse(design):
    instances = design.netlist.instances
    named = re.findall(r"^\s*\S+\s+\\?(hold\S*)\s*\(", design.netlist.text, re.M)
    holds = sorted((name for name in instances if design.is_hold(name)), key=lambda name: int(name[4:]))
    if named and not holds:
        raise Failure(f"the netlist has {len(named)} cells named hold* but none was found as a hold buffer")
    if len(named) != len(holds):
        raise Failure(f"the netlist text has {len(named)} cells named hold*, the parsed netlist {len(holds)}")
    for name in holds:
        master = design.master(name)
        if not master.startswith("BUF") or len(design.inputs(name)) != 1 or len(design.outputs(name)) != 1:
            raise Failure(f"{name} is a {master}, not a connected buffer")

    clocks, leaves, gated = {}, {}, {}
    for name in instances:
        if design.kind(name) == "register file":
            traces = {pin: design.clock_trace(name, pin) for pin in design.clock_pins(name)}
            sources = {source for source, _ in traces.values()}
            if len(sources) != 1:
                raise Failure(f"the clock pins of {name} trace to {len(sources)} clock ports")
            clocks[name] = sources.pop()
            gated[name] = any(gates for _, gates in traces.values())
            leaves[name] = {pin: design.net(name, pin) for pin in traces}
        elif design.kind(name) in ("flop", "macro", "gate"):
            clocks[name], gates = design.clock_trace(name)
            gated[name] = bool(gates)
            leaves[name] = design.net(name, design.clock_pin(name))

    buffers = {}
    for name in holds:
        head, chain = name, 1
        while True:
            net = design.inputs(head)[0][1]
            driver = design.drivers.get(net)
            if driver is None:
                raise Failure(f"the input of {head} has no driver")
            if driver[0] == "port" or not design.is_hold(driver[0]):
                break
            head, chain = driver[0], chain + 1
        sinks, stack = [], [design.outputs(name)[0][1]]
        while stack:
            for cell, pin in design.loads[stack.pop()]:
                if cell != "port" and design.is_hold(cell):
                    stack.append(design.outputs(cell)[0][1])
                else:
                    sinks.append((cell, pin))
        if not sinks:
            raise Failure(f"{name} drives nothing")
        starts = design.startpoints(net)
        ends = design.endpoints(sinks)
        registers = [point[1] for point in starts | ends if point[0] != "port"]
        unknown = [register for register in registers if not clocks[register]]
        if unknown:
            raise Failure(f"no clock port traced from the clock pin of {unknown[0]} (on a path of {name})")
        pairs = {pair_class(start, end, clocks, gated) for start in starts for end in ends}
        buffers[name] = {"master": design.master(name), "driver": driver, "chain": chain, "sinks": sinks,
                         "starts": starts, "ends": ends, "pairs": pairs}
    return holds, buffers, clocks, leaves, gated


# buffers in batches so that no two buffers of one batch reach the same endpoint
def batches(holds, buffers):
    found, taken = [], []
    for name in holds:
        ends = {endpoint_name(end) for end in buffers[name]["ends"]}
        for index, used in enumerate(taken):
            if not used & ends:
                found[index].append(name)
                used |= ends
                break
        else:
            found.append([name])
            taken.append(set(ends))
    return found


def endpoint_name(point):
    return f"port:{point[1]}" if point[0] == "port" else f"{point[1]}/{point[2]}"


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def run_timer(arguments, paths, holds, groups, endpoints, folder):
    request = os.path.join(folder, "request.tcl")
    result = os.path.join(folder, "result.txt")
    log = os.path.join(folder, "openroad.log")
    with open(request, "w") as out:
        out.write(f"set buffers {tcl_list(holds)}\n")
        out.write("set batches {" + " ".join(tcl_list(group) for group in groups) + "}\n")
        out.write(f"set endpoints {tcl_list(sorted(endpoints))}\n")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, PLATFORM_DIR=arguments.platform, HOLD_DEF=paths["def"], HOLD_SPEF=paths["spef"],
                       HOLD_SDC=arguments.sdc, HOLD_MACROS=" ".join(arguments.macros), HOLD_REQUEST=request,
                       HOLD_RESULT=result, HOLD_THREADS=str(arguments.threads))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_buffers.tcl")
    with open(log, "w") as output:
        try:
            code = subprocess.run([arguments.openroad, "-no_init", "-no_splash", "-exit", script], env=environment,
                                  stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"the timer did not run: {error}")
    with open(log) as output:
        text = output.read()
    failures = re.findall(r"^hold buffers: FAIL: .*$|^Error: .*$", text, re.M)
    if code != 0 or failures or not os.path.exists(result):
        raise Failure(failures[0] if failures else f"the timer ended with code {code}, see {log}")
    power, paths_found, endpoint_slacks, totals = {}, collections.defaultdict(list), {}, {}
    done = False
    with open(result) as lines:
        for line in lines:
            words = line.split() or [""]
            if words[0] in ("design", "macro") and len(words) == 5:
                totals[words[0]] = [float(value) for value in words[1:]]
            elif words[0] == "buffer" and len(words) == 6:
                power[words[1]] = float(words[5])
            elif words[0] == "path" and len(words) == 10:
                paths_found[int(words[1])].append((words[2], words[3], *(float(word) for word in words[4:])))
            elif words[0] == "endpoint" and len(words) == 3:
                endpoint_slacks[words[1]] = min(float(words[2]), endpoint_slacks.get(words[1], float("inf")))
            elif words[0] == "worst" and len(words) == 2:
                totals["worst"] = float(words[1])
            elif words == ["done"]:
                done = True
            else:
                raise Failure(f"{result}: cannot read {line.strip()!r}")
    missing = [name for name in holds if name not in power]
    if not done or missing or "design" not in totals or totals["design"][3] <= 0:
        raise Failure(f"{result} is incomplete: {len(missing)} buffers without power")
    return totals, power, paths_found, endpoint_slacks, log


def point(design, name, direction):
    if design.netlist.ports.get(name) == direction:
        return ("port", name)
    cell, _, pin = name.rpartition("/")
    if cell not in design.netlist.instances:
        raise Failure(f"the timer names {name}, which the netlist does not have")
    return (design.kind(cell), cell, pin)


ORDER = ("scan", "port output", "port input", "SRAM pin", "register file pin", "gated register", "free register",
         "gate enable", "crossing")


def resolve(design, holds, buffers, groups, paths_found, clocks, gated):
    reach = {}
    for index, group in enumerate(groups):
        for name in group:
            for end in buffers[name]["ends"]:
                reach[(index, endpoint_name(end))] = name
    worst = {}
    for index, found in paths_found.items():
        for start, end, slack, *timing in found:
            end_point = point(design, end, "output")
            owner = reach.get((index, endpoint_name(end_point)))
            if owner is None:
                raise Failure(f"a path through batch {index} ends at {end}, which none of its buffers reaches")
            if owner not in worst or slack < worst[owner][2]:
                worst[owner] = (point(design, start, "input"), end_point, slack, *timing)
    for name in holds:
        buffer = buffers[name]
        pairs = buffer["pairs"]
        buffer["path"] = worst.get(name)
        if len(pairs) == 1:
            buffer["class"], buffer["by"] = next(iter(pairs)), "single"
        elif buffer["path"]:
            start, end = buffer["path"][:2]
            buffer["class"], buffer["by"] = pair_class(start, end, clocks, gated), "path"
            if buffer["class"] not in pairs:
                raise Failure(f"the worst path of {name} is {buffer['class']}, outside its cones")
        else:
            buffer["class"], buffer["by"] = next(item for item in ORDER if item in pairs), "order"
        if buffer["class"] not in CLASSES:
            raise Failure(f"{name} could not be classed")
        if buffer["class"] not in REGISTER_CLASSES:
            buffer["launch"] = None
        elif buffer["path"] and buffer["class"] == pair_class(*buffer["path"][:2], clocks, gated):
            buffer["launch"] = launch_kind(buffer["path"][0], gated)
        else:
            kinds = {launch_kind(start, gated) for start in buffer["starts"] for end in buffer["ends"]
                     if pair_class(start, end, clocks, gated) == buffer["class"]}
            buffer["launch"] = kinds.pop() if len(kinds) == 1 else "several"


# the clock net of the register behind a path's start or end; a register file has one for each port
def leaf(design, leaves, item):
    found = leaves[item[1]]
    return found[design.related_clock(item[1], item[2])] if isinstance(found, dict) else found


def leaf_counts(design, buffers, leaves):
    launch, capture, either = collections.Counter(), collections.Counter(), collections.Counter()
    for buffer in buffers.values():
        if buffer["path"]:
            starts, ends = [buffer["path"][0]], [buffer["path"][1]]
        else:
            starts, ends = buffer["starts"], buffer["ends"]
        launched = {leaf(design, leaves, item) for item in starts if item[0] != "port"}
        captured = {leaf(design, leaves, item) for item in ends if item[0] != "port"}
        launch.update(launched)
        capture.update(captured)
        either.update(launched | captured)
    return launch, capture, either


# every scan path between two flops, with the hold buffers on it
def scan_paths(design, leaves):
    found = []
    for name in design.netlist.instances:
        if design.kind(name) != "flop" or "SI" not in design.masters[design.master(name)]["pins"]:
            continue
        net = design.net(name, "SI")
        if net is None:
            continue
        starts = design.startpoints(net)
        if len(starts) != 1:
            raise Failure(f"the scan input of {name} has {len(starts)} startpoints")
        start = next(iter(starts))
        if start[0] != "flop":
            continue
        holds = 0
        while True:
            cell, _ = design.drivers[net]
            if cell == start[1]:
                break
            holds += design.is_hold(cell)
            inputs = design.inputs(cell)
            if len(inputs) != 1:
                holds = None
                break
            net = inputs[0][1]
        found.append((start[1], name, leaves[start[1]] != leaves[name], holds))
    return found


def buffer_lines(holds, buffers):
    lines = ["buffer class launch start end slack launch_clock capture_clock check need path hold_delay"]
    for name in holds:
        buffer = buffers[name]
        fields = [name, buffer["class"].replace(" ", "_"), buffer["launch"] or "-"]
        if buffer["path"]:
            start, end, slack, launched, captured, arrival, held, check = buffer["path"]
            fields += [endpoint_name(start), endpoint_name(end)]
            fields += [f"{value:.1f}" for value in (slack, launched, captured, check, arrival - slack - launched,
                                                    arrival - launched - held, held)]
        else:
            fields += ["-"] * 9
        lines.append(" ".join(fields))
    return "\n".join(lines) + "\n"


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def report(arguments, paths, design, holds, buffers, clocks, leaves, totals, power, endpoint_slacks, seconds):
    masters = design.masters
    area = {name: masters[buffers[name]["master"]]["area"] for name in holds}
    cell_area = sum(masters[master]["area"] for master, _ in design.netlist.instances.values()
                    if not master.startswith(("FILLER", "DECAP", "TAPCELL")) and not masters[master]["block"])
    register_files = any(design.kind(name) == "register file" for name in design.netlist.instances)
    classes = [name for name in CLASSES if register_files or name != "register file pin"]
    launches = [name for name in LAUNCHES if register_files or name != "register file"]
    order = [name for name in ORDER if register_files or name != "register file pin"]
    class_width = max(14, max(len(name) for name in classes))
    design_total = totals["design"][3]
    cell_total = design_total - totals["macro"][3]
    lines = [f"Hold buffers of {design.netlist.top}, label {arguments.label}",
             f"Generated by scripts/hold_buffers.py from {paths['def']}, {paths['v']} and {paths['spef']}.",
             ""]
    kinds = collections.Counter(buffers[name]["master"] for name in holds)
    chained = [name for name in holds if buffers[name]["chain"] > 1]
    heads = [name for name in holds if buffers[name]["chain"] == 1 and
             any(cell != "port" and design.is_hold(cell) for cell, _ in design.loads[design.outputs(name)[0][1]])]
    lines.append(f"{len(holds)} hold buffers ({', '.join(f'{count} {master}' for master, count in sorted(kinds.items()))}), "
                 f"{sum(area.values()):.2f} um2, {share(sum(area.values()), cell_area):.2f}% of the "
                 f"{cell_area:.1f} um2 of standard cells without fill and taps.")
    lines.append(f"{len(chained)} of them stand behind another hold buffer, on {len(heads)} chains of two or more; "
                 f"the longest chain has {max(buffer['chain'] for buffer in buffers.values())}.")
    lines.append(f"Power at TT with the SPEF and OpenSTA's default activity (no activity file): block "
                 f"{design_total * 1e3:.2f} mW, of it {totals['macro'][3] * 1e3:.2f} mW in the SRAMs; hold buffers "
                 f"{sum(power.values()) * 1e3:.3f} mW, {share(sum(power.values()), design_total):.2f}% of the block and "
                 f"{share(sum(power.values()), cell_total):.2f}% of the standard cells.")
    lines.append(f"Worst hold slack at FF with {arguments.sdc}: {totals['worst']:.1f} ps.")
    lines.append("")

    by_class = collections.defaultdict(list)
    for name in holds:
        by_class[buffers[name]["class"]].append(name)
    header = (f"{'class':<{class_width}} {'buffers':>7} {'area um2':>9} {'power uW':>9} {'share %':>8} "
              f"{'endpoints':>9} {'worst FF hold ps':>16} {'spare':>6}")
    lines += [header, "-" * len(header)]
    for name in classes + [""]:
        members = by_class.get(name, []) if name else holds
        ends = {endpoint_name(end) for member in members for end in buffers[member]["ends"]}
        slacks = [endpoint_slacks[end.replace("port:", "")] for end in ends if end.replace("port:", "") in endpoint_slacks]
        worst = f"{min(slacks):.1f}" if slacks else "untimed"
        part = sum(power[member] for member in members)
        spare = sum(1 for member in members if buffers[member]["path"] and
                    buffers[member]["path"][2] - buffers[member]["path"][6] >= arguments.margin)
        lines.append(f"{name or 'all':<{class_width}} {len(members):>7} {sum(area[member] for member in members):>9.2f} "
                     f"{part * 1e6:>9.1f} {share(part, design_total):>8.3f} {len(ends):>9} {worst:>16} {spare:>6}")
    lines.append(f"Spare buffers are those whose worst path at FF keeps {arguments.margin:g} ps of hold slack with every "
                 "hold buffer on it taken out.")
    lines.append("")

    table = collections.Counter((buffers[name]["launch"], buffers[name]["class"]) for name in holds
                                if buffers[name]["class"] in REGISTER_CLASSES)
    lines.append("Buffers on register-to-register paths of one clock, by launch and capture. A register is gated when "
                 "its clock passes a clock gate. "
                 + ("SRAM and register file launches are read data." if register_files else "SRAM launches are read data."))
    launch_width = max(16, max(len(name + " launch") for name in launches))
    header = f"{'launch':<{launch_width}}" + "".join(f"{name:>16}" for name in REGISTER_CLASSES) + f"{'all':>8}"
    lines += [header, "-" * len(header)]
    for launch in launches:
        row = [table[(launch, name)] for name in REGISTER_CLASSES]
        if launch == "several" and not sum(row):
            continue
        lines.append(f"{launch + ' launch':<{launch_width}}" + "".join(f"{count:>16}" for count in row)
                     + f"{sum(row):>8}")
    columns = [sum(table[(launch, name)] for launch in launches) for name in REGISTER_CLASSES]
    lines.append(f"{'all':<{launch_width}}" + "".join(f"{count:>16}" for count in columns) + f"{sum(columns):>8}")
    lines.append("")

    lines.append("Medians over the worst FF hold path of each buffer, in ps. The launch is the early clock arrival at "
                 "the launching register (the input delay point for port inputs), the capture the late arrival at the "
                 "capturing pin, and the skew their difference before common path pessimism removal. The need is the "
                 "required time less the launch, so it holds the library hold time (check), the uncertainty and the "
                 "skew after pessimism removal. The path is the data delay from the launch without the hold buffers.")
    name_width = max(16, class_width)
    kind_width = max(8, max(len(name) for name in launches))
    header = (f"{'class':<{name_width}} {'launch':<{kind_width}} {'paths':>6} {'launch clk':>10} {'capture clk':>11} "
              f"{'skew':>6} {'check':>6} {'need':>6} {'path':>6} {'hold bufs':>9} {'slack':>6}")
    lines += [header, "-" * len(header)]
    for name in classes:
        groups = [(None, [member for member in by_class.get(name, []) if buffers[member]["path"]])]
        if name in REGISTER_CLASSES:
            groups = [(launch, [member for member in groups[0][1] if buffers[member]["launch"] == launch])
                      for launch in launches]
        for launch, members in groups:
            if not members:
                continue
            found = [buffers[member]["path"] for member in members]
            _, _, slack, launched, captured, arrival, held, check = zip(*found)
            skew = [capture - start for start, capture in zip(launched, captured)]
            need = [end - late - start for end, late, start in zip(arrival, slack, launched)]
            bare = [end - start - delay for end, start, delay in zip(arrival, launched, held)]
            values = [median(launched), median(captured), median(skew), median(check), median(need), median(bare),
                      median(held), median(slack)]
            lines.append(f"{name:<{name_width}} {launch or '':<{kind_width}} {len(members):>6} {values[0]:>10.1f} "
                         f"{values[1]:>11.1f} "
                         + " ".join(f"{value:>6.1f}" for value in values[2:6]) + f" {values[6]:>9.1f} {values[7]:>6.1f}")
    lines.append("")

    resolved = collections.Counter((tuple(sorted(buffers[name]["pairs"])), buffers[name]["by"], buffers[name]["class"])
                                   for name in holds if buffers[name]["by"] != "single")
    lines.append("A buffer whose cones join pairs of several classes takes the class of the worst functional hold path "
                 "through it at FF in this mode; without such a path, the first class that it serves in the order "
                 + ", ".join(order) + ".")
    for (pairs, by, chosen), count in sorted(resolved.items(), key=lambda item: (-item[1], item[0])):
        how = "worst path" if by == "path" else "order"
        lines.append(f"  {count:>5} serve {' and '.join(pairs)}, classed {chosen} by {how}")
    untimed = [name for name in holds if not buffers[name]["path"]]
    served = sorted({endpoint_name(end) for name in untimed for end in buffers[name]["ends"]})
    lines.append(f"{len(untimed)} buffers are on no hold path at FF in this mode (paths of another mode or cut paths only)"
                 + (f", serving {', '.join(served[:4])}{' and more' if len(served) > 4 else ''}." if served else "."))
    lines.append("")

    launch, capture, either = leaf_counts(design, buffers, leaves)
    nets = {name: list(found.values()) if isinstance(found, dict) else [found] for name, found in leaves.items()}
    registers = collections.Counter(net for name, found in nets.items() if design.kind(name) != "gate" for net in found)
    owners = {}
    for name, found in nets.items():
        for net in found:
            owners.setdefault(net, clocks[name])
    tree_leaves = [leaf for leaf in registers if leaf.startswith("clknet_leaf_")]
    lines.append("Clock leaf nets by hold buffers whose worst path is launched or captured there (buffers without "
                 "a functional path count with every register of their cones):")
    header = f"{'leaf net':<32} {'launch':>6} {'capture':>7} {'buffers':>7} {'registers':>9}  clock"
    lines += [header, "-" * len(header)]
    ranked = sorted(tree_leaves, key=lambda leaf: (-either[leaf], leaf))
    for leaf in ranked[:10]:
        lines.append(f"{leaf:<32} {launch[leaf]:>6} {capture[leaf]:>7} {either[leaf]:>7} {registers[leaf]:>9}  "
                     f"{owners[leaf]}")
    others = [leaf for leaf in registers if leaf not in tree_leaves]
    lines.append(f"{len([leaf for leaf in tree_leaves if either[leaf]])} of {len(tree_leaves)} clknet_leaf_* nets "
                 f"have a hold buffer. The {len(others)} other register clock nets (SRAM and gated clocks) take "
                 f"{sum(either[leaf] for leaf in others)} buffers, the busiest {max(others, key=lambda leaf: either[leaf])} "
                 f"{max(either[leaf] for leaf in others)}." if others else "")
    lines.append("")

    groups = collections.Counter()
    for name in by_class.get("port input", []):
        ports = [item[1] for item in ([buffers[name]["path"][0]] if buffers[name]["path"] else buffers[name]["starts"])
                 if item[0] == "port"]
        groups.update({BIT.sub("", port) for port in ports})
    lines.append("Port input buffers by port: " + ", ".join(f"{port} {count}" for port, count in groups.most_common()) + ".")
    pins = collections.Counter()
    for name in by_class.get("SRAM pin", []):
        ends = [buffers[name]["path"][1]] if buffers[name]["path"] else buffers[name]["ends"]
        pins.update({f"{design.master(item[1])}/{BIT.sub('', item[2])}" for item in ends
                     if item[0] == "macro"})
    lines.append("SRAM pin buffers by pin: " + ", ".join(f"{pin} {count}" for pin, count in pins.most_common()) + ".")
    if register_files:
        pins = collections.Counter()
        for name in by_class.get("register file pin", []):
            ends = [buffers[name]["path"][1]] if buffers[name]["path"] else buffers[name]["ends"]
            pins.update({f"{design.master(item[1])}/{BIT.sub('', item[2])}" for item in ends
                         if item[0] == "register file"})
        lines.append("Register file pin buffers by pin: "
                     + ", ".join(f"{pin} {count}" for pin, count in pins.most_common()) + ".")
    lines.append("")

    chains = scan_paths(design, leaves)
    across = [path for path in chains if path[2]]
    buffered = [path for path in chains if path[3]]
    buffered_across = [path for path in buffered if path[2]]
    unknown = [path for path in chains if path[3] is None]
    lines.append(f"Scan paths from flop to flop: {len(chains)}, of which {len(across)} "
                 f"({share(len(across), len(chains)):.1f}%) launch and capture on different leaf nets.")
    lines.append(f"{len(buffered)} scan paths carry hold buffers, {len(buffered_across)} of them "
                 f"({share(len(buffered_across), len(buffered)):.1f}%) across leaf nets, so "
                 f"{share(len(buffered_across), len(across)):.1f}% of the paths across leaf nets and "
                 f"{share(len(buffered) - len(buffered_across), len(chains) - len(across)):.2f}% of those within one "
                 f"need a buffer. {sum(path[3] for path in buffered_across)} buffers sit on paths across leaf nets and "
                 f"{sum(path[3] for path in buffered if not path[2])} on paths within one.")
    scan_leaves = collections.defaultdict(set)
    for start, end, _, _ in chains:
        scan_leaves[clocks[end]].update({leaves[start], leaves[end]})
    lines.append("Scan flops sit on " + ", ".join(f"{len(found)} leaf nets of {clock}"
                                                 for clock, found in sorted(scan_leaves.items())) + ".")
    if unknown:
        lines.append(f"{len(unknown)} scan paths pass through logic other than buffers and were not counted.")
    lines.append("")
    lines.append(f"Run time {seconds:.0f} s with {arguments.threads} threads in the timer.")
    return "\n".join(lines) + "\n"


def main():
    started = time.time()
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="folder with the routed DEF, Verilog netlist and SPEF")
    parser.add_argument("label")
    parser.add_argument("--top", default="mudanjiang_idc")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--macros", nargs="+", default=["fakeram7_128x64", "fakeram_256x64", "fakeram7_256x32"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--output", default="build/hold")
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--margin", type=float, default=5.0, help="hold slack in ps that a spare buffer leaves")
    arguments = parser.parse_args()
    try:
        paths = {kind: os.path.join(arguments.database, f"{arguments.top}.{kind}") for kind in ("def", "v", "spef")}
        for path in list(paths.values()) + [arguments.sdc]:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise Failure(f"cannot read {path}")
        masters = {}
        lefs = [os.path.join(arguments.platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        lefs += [os.path.join(arguments.platform, "lef", f"{macro}.lef") for macro in arguments.macros]
        for lef in lefs:
            if not os.path.isfile(lef):
                raise Failure(f"cannot read {lef}")
            read_lef(lef, masters)
        for macro in arguments.macros:
            liberty = os.path.join(arguments.platform, "lib", "NLDM", f"{macro}.lib")
            if not os.path.isfile(liberty):
                raise Failure(f"cannot read {liberty}")
            read_liberty(liberty, macro, masters)
        design = Design(Netlist(paths["v"], masters))
        holds, buffers, clocks, leaves, gated = analyse(design)
        if not holds:
            print(f"hold buffers: {paths['v']} has no cells named hold*")
            return 0
        groups = batches(holds, buffers)
        endpoints = {endpoint_name(end) for buffer in buffers.values() for end in buffer["ends"]}
        folder = os.path.join(arguments.output, arguments.label)
        os.makedirs(folder, exist_ok=True)
        totals, power, paths_found, endpoint_slacks, log = run_timer(arguments, paths, holds, groups, endpoints, folder)
        resolve(design, holds, buffers, groups, paths_found, clocks, gated)
        text = report(arguments, paths, design, holds, buffers, clocks, leaves, totals, power, endpoint_slacks,
                      time.time() - started)
        with open(os.path.join(folder, "buffers.txt"), "w") as out:
            out.write(buffer_lines(holds, buffers))
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"hold buffers: FAIL: {error}")
        return 1
    output = os.path.join(arguments.output, f"{arguments.label}.txt")
    with open(output, "w") as out:
        out.write(text)
    print(text, end="")
    print(f"hold buffers: report in {output}, timer log in {log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
