#!/usr/bin/env python3

import argparse
import json
import random
import re
import sys

CHAIN_CLOCKS = ["core_clk"] * 16 + ["connectivity_clk"] * 2 + ["ring_clk"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
MIN_COMPARED = 64
MARGIN = 200

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Failure(Exception):
    pass


def cell_kind(master):
    name = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    if re.match(r"SDF[HL]x", name):
        return "scan"
    if re.match(r"(BUF|HB)", name):
        return "buffer"
    if re.match(r"(INV|CKINV)", name):
        return "inverter"
    if re.match(r"ICG", name):
        return "gate"
    return "other"


class Netlist:

    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.inputs = {}
        self.outputs = {}
        self.instances = {}
        self.parent = {}
        self.parse()
        self.index()

    # tokens
    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise Failure("netlist ends inside a statement")
        if expected is not None and token != expected:
            raise Failure(f"netlist: expected '{expected}' near token {self.position}, found '{token}'")
        self.position += 1
        return token

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def skip_statement(self):
        while self.take() != ";":
            pass

    # module body
    def parse(self):
        while self.peek() is not None and self.peek() != "module":
            self.position += 1
        if self.peek() is None:
            raise Failure("netlist has no module")
        self.take("module")
        self.module = self.name(self.take())
        self.skip_statement()
        while True:
            token = self.peek()
            if token is None:
                raise Failure("netlist has no endmodule")
            if token == "endmodule":
                break
            if token in ("input", "output", "inout"):
                self.declaration()
            elif token in ("wire", "supply0", "supply1", "tri", "reg"):
                self.skip_statement()
            elif token == "assign":
                self.assignment()
            else:
                self.instance()

    def declaration(self):
        direction = self.take()
        width = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        while True:
            port = self.name(self.take())
            bits = [port] if width is None else [f"{port}[{bit}]" for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                (self.inputs if direction == "input" else self.outputs)[bit] = port
            if self.take() == ";":
                break

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'")
            return [f"const'{value}"] * int(size or 1)
        name = self.name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return [name]

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise Failure(f"netlist: assignment of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.join(target, source)

    def instance(self):
        master = self.name(self.take())
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.name(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression() if self.peek() != ")" else []
            self.take(")")
            pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise Failure(f"netlist: instance {name} appears twice")
        self.instances[name] = (master, pins)

    # nets joined by assignments
    def root(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[first] = second

    def index(self):
        self.loads = {}
        self.driver = {}
        self.ports_on = {}
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = self.root(bits[0])
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in list(self.inputs) + list(self.outputs):
            self.ports_on.setdefault(self.root(port), []).append(port)

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        return self.root(bits[0]) if len(bits) == 1 else None

    def kind(self, instance):
        return cell_kind(self.instances[instance][0])

    # forward through buffers and inverters to scan inputs and scan outputs
    def successors(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for port in self.ports_on.get(current, []):
                if port in self.outputs and port.startswith("scan_out["):
                    found.append(("port", port, parity))
            for instance, pin in self.loads.get(current, []):
                kind = self.kind(instance)
                if kind == "buffer" and pin == "A":
                    stack.append((self.pin_net(instance, "Y"), parity))
                elif kind == "inverter" and pin == "A":
                    stack.append((self.pin_net(instance, "Y"), parity ^ 1))
                elif kind == "scan" and pin == "SI":
                    found.append(("flop", instance, parity))
        return found

    # back through buffers, inverters and clock gates to a port
    def source(self, net):
        parity = 0
        for _ in range(256):
            if net is None:
                return None, parity
            for port in self.ports_on.get(net, []):
                if port in self.inputs:
                    return port, parity
            if net.startswith("const"):
                return net, parity
            if net not in self.driver:
                return None, parity
            instance, _ = self.driver[net]
            kind = self.kind(instance)
            if kind == "buffer":
                net = self.pin_net(instance, "A")
            elif kind == "inverter":
                net = self.pin_net(instance, "A")
                parity ^= 1
            elif kind == "gate":
                net = self.pin_net(instance, "CLK")
            else:
                return f"cell {instance} ({self.instances[instance][0]})", parity
        return None, parity


def trace(netlist):
    chains = []
    errors = []
    on_chain = set()
    for index in range(len(CHAIN_CLOCKS)):
        chain = {"index": index, "clock": CHAIN_CLOCKS[index], "flops": [], "inversions": 0, "errors": []}
        chains.append(chain)
        start = f"scan_in[{index}]"
        if start not in netlist.inputs:
            chain["errors"].append(f"the netlist has no port {start}")
            continue
        net = netlist.root(start)
        where = start
        while True:
            following = netlist.successors(net)
            if not following:
                chain["errors"].append(f"cut: nothing after {where} reaches a scan input or scan_out[{index}]")
                break
            if len(following) > 1:
                names = ", ".join(item[1] for item in following[:4])
                chain["errors"].append(f"fork: {where} reaches {len(following)} scan inputs or outputs ({names})")
                break
            kind, item, parity = following[0]
            chain["inversions"] += parity
            if kind == "port":
                if item != f"scan_out[{index}]":
                    chain["errors"].append(f"ends at {item}")
                break
            if item in on_chain:
                chain["errors"].append(f"loop or crossing: {item} is on a chain already")
                break
            on_chain.add(item)
            chain["flops"].append(item)
            chain["inversions"] += 1
            where = item
            net = netlist.pin_net(item, "QN")

        # shift enable and clock of every flop on the chain
        for flop in chain["flops"]:
            source, parity = netlist.source(netlist.pin_net(flop, "SE"))
            if source != "scan_enable" or parity:
                chain["errors"].append(f"{flop}: shift enable comes from {source}{' inverted' if parity else ''}")
                break
        clocks = {}
        for flop in chain["flops"]:
            source, parity = netlist.source(netlist.pin_net(flop, "CLK"))
            clocks.setdefault((source, parity), flop)
        for (source, parity), flop in clocks.items():
            if source != chain["clock"] or parity:
                chain["errors"].append(f"{flop} is clocked from {source}{' inverted' if parity else ''}, "
                                       f"not {chain['clock']}")

    scan_flops = [name for name in netlist.instances if netlist.kind(name) == "scan"]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
    if not scan_flops:
        errors.append("the netlist has no scan flops")
    return chains, errors, len(scan_flops)


def read_report(path):
    planned = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 6 and fields[0] == "chain":
                    planned[int(fields[1])] = {
                        "clock": fields[2],
                        "length": int(fields[3]),
                        "first": fields[4].replace("\\[", "[").replace("\\]", "]"),
                        "last": fields[5].replace("\\[", "[").replace("\\]", "]"),
                    }
    except OSError as error:
        raise Failure(f"cannot read the stitching report {path}: {error.strerror}")
    if not planned:
        raise Failure(f"the stitching report {path} lists no chains")
    return planned


def pattern(index, length):
    generator = random.Random(1000 + index)
    return "".join(str(generator.getrandbits(1)) for _ in range(length))


def command_trace(arguments):
    netlist = Netlist(arguments.netlist)
    if netlist.module != "mudanjiang_idc":
        raise Failure(f"the netlist's module is {netlist.module}")
    chains, errors, scan_count = trace(netlist)
    planned = read_report(arguments.report)
    if sorted(planned) != list(range(len(CHAIN_CLOCKS))):
        errors.append(f"the stitching report lists chains {sorted(planned)}, not 0 to {len(CHAIN_CLOCKS) - 1}")
    for chain in chains:
        plan = planned.get(chain["index"])
        chain["length"] = len(chain["flops"])
        chain["first"] = chain["flops"][0] if chain["flops"] else None
        chain["last"] = chain["flops"][-1] if chain["flops"] else None
        if plan is None:
            continue
        chain["planned"] = plan["length"]
        if plan["clock"] != chain["clock"]:
            chain["errors"].append(f"the report puts it on {plan['clock']}")
        if not chain["errors"]:
            if plan["length"] != chain["length"]:
                chain["errors"].append(f"{chain['length']} flops, {plan['length']} in the stitching report")
            elif (plan["first"], plan["last"]) != (chain["first"], chain["last"]):
                chain["errors"].append(f"runs from {chain['first']} to {chain['last']}, not as in the report")

    longest = max([chain["length"] for chain in chains] + [plan["length"] for plan in planned.values()])
    cycles = longest + MARGIN
    streams = [pattern(chain["index"], cycles) for chain in chains]
    with open(arguments.stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(streams[index][cycle] for index in reversed(range(len(chains)))) + "\n")
    for chain in chains:
        del chain["flops"]
    with open(arguments.out, "w") as handle:
        json.dump({"netlist": arguments.netlist, "scan_flops": scan_count, "cycles": cycles,
                   "errors": errors, "chains": chains}, handle, indent=1)
    failed = len(errors) + sum(bool(chain["errors"]) for chain in chains)
    print(f"scan chains: {arguments.netlist}, {scan_count} scan flops, {len(chains)} chains traced, "
          f"{failed} structural faults, {cycles} shift cycles")
    return 0


def read_stream(path, cycles, width):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise Failure(f"cannot read the shift response {path}: {error.strerror}")
    if len(lines) != cycles:
        raise Failure(f"the shift response has {len(lines)} cycles, {cycles} were shifted")
    for line in lines:
        if len(line) != width:
            raise Failure(f"a line of the shift response has {len(line)} bits, not {width}")
    return ["".join(line[width - 1 - index] for line in lines).lower() for index in range(width)]


def flip(stream):
    return stream.translate(str.maketrans("01", "10"))


def find_source(output, streams):
    cycles = len(output)
    for source, stream in enumerate(streams):
        for inverted in (0, 1):
            reference = flip(stream) if inverted else stream
            for lag in range(1, cycles - MIN_COMPARED + 1):
                if output[lag:] == reference[:cycles - lag]:
                    return source, lag, inverted
    return None


def command_check(arguments):
    with open(arguments.chains) as handle:
        traced = json.load(handle)
    cycles = traced["cycles"]
    chains = traced["chains"]
    streams = read_stream(arguments.stimulus, cycles, len(chains))
    outputs = read_stream(arguments.response, cycles, len(chains))

    faults = 0
    for message in traced["errors"]:
        print(f"FAIL netlist: {message}")
        faults += 1
    for chain, stream, output in zip(chains, streams, outputs):
        label = f"chain {chain['index']:2d} {chain['clock']:16s}"
        for message in chain["errors"]:
            print(f"FAIL {label} structure: {message}")
        faults += bool(chain["errors"])
        length = chain.get("planned", chain["length"])
        unknown = sum(bit not in "01" for bit in output[length:])
        expected = (flip(stream) if chain["inversions"] % 2 else stream)[:cycles - length]
        if length > 0 and length + MIN_COMPARED <= cycles and output[length:] == expected:
            parity = "inverting" if chain["inversions"] % 2 else "true"
            verdict = "FAIL" if chain["errors"] else "pass"
            print(f"{verdict} {label} {length} flops, {chain['inversions']} inversions ({parity}), "
                  f"{cycles - length} bits intact after {length} shifts")
            continue
        faults += 1
        found = find_source(output, streams)
        if found is None:
            mismatches = sum(bit != want for bit, want in zip(output[length:], expected))
            print(f"FAIL {label} shift: no shifted pattern at scan_out[{chain['index']}], {mismatches} of "
                  f"{cycles - length} bits differ after {length} shifts, {unknown} unknown")
        else:
            source, lag, inverted = found
            print(f"FAIL {label} shift: scan_out[{chain['index']}] carries scan_in[{source}] after {lag} shifts"
                  f"{' inverted' if inverted else ''}, expected scan_in[{chain['index']}] after {length}"
                  f"{' inverted' if chain['inversions'] % 2 and not chain['errors'] else ''}")
    if faults:
        print(f"SCAN-SHIFT FAIL: {faults} faults in {traced['netlist']}")
        return 1
    print(f"SCAN-SHIFT PASS: {len(chains)} chains, {traced['scan_flops']} scan flops, {cycles} shift cycles, "
          f"every chain of its stitched length and every bit intact")
    return 0


# test input: swap the scan inputs of two flops, and cut a chain by tying a scan input low
def command_damage(arguments):
    netlist = Netlist(arguments.netlist)
    chains, _, _ = trace(netlist)
    with open(arguments.netlist) as handle:
        text = handle.read()

    def scan_input(chain, position):
        flop = chains[chain]["flops"][position]
        match = re.search(re.escape(flop_token(flop)) + r"\s*\((.*?)\);", text, flags=re.S)
        if match is None:
            raise Failure(f"cannot find {flop} in the netlist text")
        connection = re.search(r"\.SI\(([^()]*)\)", match.group(1))
        return flop, match.start(1) + connection.start(1), match.start(1) + connection.end(1)

    edits = []
    first_chain, first_position, second_chain, second_position = arguments.swap
    first = scan_input(first_chain, first_position)
    second = scan_input(second_chain, second_position)
    edits.append((first[1], first[2], text[second[1]:second[2]]))
    edits.append((second[1], second[2], text[first[1]:first[2]]))
    cut_chain, cut_position = arguments.cut
    cut = scan_input(cut_chain, cut_position)
    edits.append((cut[1], cut[2], "1'b0"))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"damaged copy: scan inputs of {first[0]} (chain {first_chain}) and {second[0]} (chain {second_chain}) "
          f"swapped, {cut[0]} (chain {cut_chain}) tied low")
    return 0


def flop_token(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else " " + name + " "


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist and judge a shift run")
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--netlist", required=True)
    trace_parser.add_argument("--report", required=True)
    trace_parser.add_argument("--out", required=True)
    trace_parser.add_argument("--stimulus", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--chains", required=True)
    check_parser.add_argument("--stimulus", required=True)
    check_parser.add_argument("--response", required=True)
    damage_parser = commands.add_parser("damage")
    damage_parser.add_argument("--netlist", required=True)
    damage_parser.add_argument("--out", required=True)
    damage_parser.add_argument("--swap", type=int, nargs=4, default=[2, 300, 9, 310])
    damage_parser.add_argument("--cut", type=int, nargs=2, default=[17, 50])
    arguments = parser.parse_args()
    try:
        return {"trace": command_trace, "check": command_check, "damage": command_damage}[arguments.command](arguments)
    except Failure as failure:
        print(f"SCAN-SHIFT FAIL: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
