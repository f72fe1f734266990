#!/usr/bin/env python3
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import idc_model as m

CASES = os.path.join(ROOT, "tests", "cases")

OP_END = 0x00
OP_WRITE = 0x01
OP_WINDOW = 0x02
OP_SYNC = 0x03
OP_SYNC_AT = 0x04
OP_WAIT_TICK = 0x05
OP_SYMBOL = 0x06
OP_READ = 0x07

FLAG_STREAM_ACROSS = 1

STEP_CYCLES = 8
LOAD_MARGIN_TICKS = 30


# one 192-bit record a line, fields from the top: op 8, selector 8, first 32, second 32, extra 16, value 64, scales 32
def record(op, selector=0, first=0, second=0, extra=0, value=0, scales=0):
    word = (op & 0xFF) << 184
    word |= (selector & 0xFF) << 176
    word |= (first & m.MASK32) << 144
    word |= (second & m.MASK32) << 112
    word |= (extra & 0xFFFF) << 96
    word |= (value & ((1 << 64) - 1)) << 32
    word |= scales & m.MASK32
    return word


class Scenario:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.block = m.Block()
        self.commands = []
        self.symbols = []
        self.tick = None
        self.quiet = []
        self.pushed = [[] for _ in range(m.TIMELINES)]
        self.selected = set()
        self.streamed = set()
        self.finished_at = {}
        self.epoch = [0] * m.OFDM_VICTIMS
        self.unsettled_writes = 0

    # commands

    def write(self, offset, data):
        self.commands.append(record(OP_WRITE, first=m.register_address(offset), second=data))
        self.unsettled_writes += 1
        if 0x200 <= offset < 0x500 and offset & 0xFF == 0 and data & 1:
            victim = (offset - 0x200) // 0x100
            if self.block.steppers[victim] is None:
                self.epoch[victim] += 1
        self.block.write_register(offset, data)

    def read(self, offset):
        expected = self.block.read_register(offset)
        self.commands.append(record(OP_READ, first=m.register_address(offset), second=expected))

    def window(self, port, start, duration, power_class, group):
        window = m.Window(start & m.MASK32, duration, power_class, group, port >= m.CELLULAR_TIMELINES)
        history = self.pushed[port]
        if history:
            previous = history[-1]
            assert start >= previous[0] + previous[1], (self.name, port, start)
            if len(history) > 1:
                assert start >= history[-2][2] + 1, (self.name, port, start)
        if self.tick is not None:
            assert start >= self.tick + LOAD_MARGIN_TICKS, (self.name, port, start, self.tick)
        end = start + duration + (1 if window.connectivity else 0)
        history.append((start, duration, end))
        assert self.block.push_entry(port, window.entry)
        self.commands.append(record(OP_WINDOW, selector=port, value=window.entry))

    def sync(self, tick):
        self.commands.append(record(OP_SYNC, first=tick))
        self.tick = tick
        self.block.tick = tick & m.MASK32
        self.quiet.append((tick, tick + 1))

    def run_until(self, tick):
        """The counter runs up to tick, and the bench waits for it there."""
        if tick == self.tick:
            return
        self.unsettled_writes = 0
        while self.tick != tick:
            self._show(self.tick)
            self.tick += 1
        self.commands.append(record(OP_WAIT_TICK, first=tick & m.MASK32))

    def wait_tick(self, tick):
        self.run_until(tick)

    def sync_at(self, at, new):
        """The bench syncs to new while the counter shows at."""
        # each register write takes a few ticks of ring time
        assert at >= self.tick + 3 * self.unsettled_writes + 8 * (self.unsettled_writes > 0), (self.name, at)
        self.run_until(at)
        self._show(at)
        stepped = self._stepping(new)
        self.commands.append(record(OP_SYNC_AT, first=at & m.MASK32, second=new & m.MASK32))
        settle = -(-stepped * STEP_CYCLES // m.CYCLES_PER_TICK) + 4
        self.quiet.append((at, at + 1))
        self.quiet.append((new, new + settle))
        self.tick = new
        self.block.tick = new & m.MASK32

    def _stepping(self, new):
        most = 0
        for victim in range(m.OFDM_VICTIMS):
            stepper = self.block.steppers[victim]
            if stepper is None or stepper.symbol is None:
                continue
            count = 0
            boundary = stepper.next_start
            probe = m.GridStepper(*self.block.registers.grid(victim))
            probe.symbol = stepper.symbol
            probe.symbol_start = stepper.symbol_start
            probe.accumulator = stepper.accumulator
            probe.next_start = boundary
            while m.reached(new & m.MASK32, probe.next_start):
                probe.advance()
                count += 1
            most = max(most, count)
        return most

    def _show(self, tick):
        before = len(self.block.finished)
        self.block.show_tick(tick & m.MASK32)
        jumped = {}
        for victim, symbol, end_tick, word in self.block.finished[before:]:
            natural = end_tick == tick & m.MASK32
            order = jumped.get(victim, 0)
            extra = 0 if natural else STEP_CYCLES * (order + 1)
            jumped[victim] = order + 1
            key = (victim, self.epoch[victim], symbol)
            self.symbols.append((key, end_tick, extra, word))
            self.finished_at[key] = tick

    # symbols to check

    def select(self, victim, symbol, stream=False):
        key = (victim, self.epoch[victim], symbol)
        self.selected.add(key)
        if stream:
            self.streamed.add(key)

    def select_where(self, rule):
        for key, end_tick, _, _ in self.symbols:
            if rule(key[0], key[2], end_tick):
                self.selected.add(key)

    def select_all(self):
        self.select_where(lambda victim, symbol, end_tick: True)

    def check_quiet(self):
        """No window is active on a tick that a sync cut or that grid stepping may skip."""
        for port, history in enumerate(self.pushed):
            for start, duration, end in history:
                for low, high in self.quiet:
                    assert end <= low or start >= high, (self.name, port, start, low, high)

    def finish(self, comment):
        self.check_quiet()
        lines = []
        seen = set()
        # a symbol whose address is written again in the same grid step is not checked
        reused = set()
        for key in self.selected:
            later = self.finished_at.get((key[0], key[1], key[2] + m.SYMBOL_NUMBERS))
            if later is not None and later == self.finished_at.get(key):
                reused.add(key)
        assert not (reused & self.streamed)
        self.reused = reused
        for key, end_tick, extra, word in self.symbols:
            if key not in self.selected or key in seen or key in reused:
                continue
            seen.add(key)
            victim, _, symbol = key
            flags = FLAG_STREAM_ACROSS if key in self.streamed else 0
            mask, scales = word
            lines.append(record(OP_SYMBOL, selector=victim | flags << 2, first=symbol, second=end_tick, extra=extra,
                                value=mask, scales=scales))
        missing = self.selected - seen - self.reused
        assert not missing, (self.name, sorted(missing)[:4])
        body = lines + self.commands + [record(OP_END)]
        path = os.path.join(CASES, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by tests/generate_cases.py from the reference model in model/; do not edit\n")
            handle.write("// " + comment + "\n")
            for value in body:
                handle.write("%048x\n" % value)
        return len(seen), len(body)


# configuration helpers

def configure_grid(scenario, victim, start, grid):
    length, remainder, extra, period = grid
    base = m.victim_base(victim)
    scenario.write(base + 0x04, start & m.MASK32)
    scenario.write(base + 0x08, length | remainder << 16)
    scenario.write(base + 0x0C, extra | period << 16)


def random_marking(scenario, victim, enable=0xFF):
    rng = scenario.rng
    base = m.victim_base(victim)
    scenario.write(base + 0x10, enable | rng.randint(6, 13) << 8)
    for j in range(4):
        scales = 0
        for b in range(4):
            scales |= rng.choice([0x08, 0x10, 0x20, 0x30, 0x38, 0x3F, 0x41, 0x50, 0x60, 0x80, 0xC0, 0xFF, 0x01]) << (8 * b)
        scenario.write(base + 0x20 + 4 * j, scales)
    for j in range(8):
        word = 0
        for half in range(2):
            first = rng.randrange(32)
            last = rng.randrange(32) if rng.random() < 0.15 else rng.randint(first, min(31, first + rng.choice([0, 3, 7, 12, 31])))
            word |= (first | last << 8) << (16 * half)
        scenario.write(base + 0x40 + 4 * j, word)


def random_gates(scenario):
    rng = scenario.rng
    for victim in range(m.VICTIMS):
        scenario.write(0x100 + 4 * victim, rng.randrange(1, 256) | rng.randrange(0, 8) << 8)


def random_windows(scenario, port, first, last, gap=(0, 40), duration=(0, 90)):
    rng = scenario.rng
    history = scenario.pushed[port]
    start = first
    for _ in range(110):
        start += rng.randint(*gap)
        length = rng.randint(*duration)
        if history:
            start = max(start, history[-1][0] + history[-1][1])
            if history[-1][1] == 0:
                start = max(start, history[-1][0] + 1)
            if len(history) > 1:
                start = max(start, history[-2][2] + 1)
        end = start + length + (1 if port >= m.CELLULAR_TIMELINES else 0)
        if end >= last:
            break
        scenario.window(port, start, length, rng.randrange(16), rng.randrange(16))
        start += length


# lte scales in pairs that differ in bit 6, and ranges with last below and above 16 on even and odd groups
LTE_SCALES = [0xFF, 0xBF, 0x7F, 0x3F, 0xC0, 0x80, 0x41, 0x01, 0x60, 0x20, 0xE5, 0xA5, 0x4C, 0x0C, 0x99, 0x59]
LTE_RANGES = [(0, 7), (3, 12), (8, 15), (16, 23), (12, 19), (24, 31), (5, 9), (20, 29),
              (2, 13), (17, 30), (0, 31), (9, 9), (6, 22), (14, 15), (30, 28), (1, 26)]
LTE_ERASE_MIN = 14


def write_marking(scenario, victim, enable, erase_min, scales, ranges):
    base = m.victim_base(victim)
    scenario.write(base + 0x10, enable | erase_min << 8)
    for j in range(4):
        scenario.write(base + 0x20 + 4 * j, sum(scales[4 * j + b] << (8 * b) for b in range(4)))
    for j in range(8):
        word = 0
        for half in range(2):
            first, last = ranges[2 * j + half]
            word |= (first | last << 8) << (16 * half)
        scenario.write(base + 0x40 + 4 * j, word)


def random_ranges(rng):
    ranges = []
    for group in range(m.GROUPS):
        first = rng.randrange(32)
        if rng.random() < 0.1:
            last = rng.randrange(31)
            first = rng.randint(last + 1, 31)
        elif group % 2 == 0 and first < 16:
            last = rng.randint(first, 15)
        else:
            last = rng.randint(first, 31)
        ranges.append((first, last))
    return ranges


def port_fits(scenario, port, start):
    history = scenario.pushed[port]
    if history:
        previous_start, previous_duration, _ = history[-1]
        if start < previous_start + max(previous_duration, 1):
            return False
        if len(history) > 1 and start < history[-2][2] + 1:
            return False
    return True


def place(scenario, ports, start, end, power_class, group):
    """A window on the first port that takes it, covering start to end - 1; returns the port."""
    for port in ports:
        duration = end - start - (1 if port >= m.CELLULAR_TIMELINES else 0)
        if duration >= 0 and port_fits(scenario, port, start):
            scenario.window(port, start, duration, power_class, group)
            return port
    raise AssertionError((scenario.name, start, ports))


def mark_symbol(scenario, rng, begin, end, k):
    """An erasing window of group k, and two to four derating windows on one quarter band."""
    ports = list(range(m.TIMELINES))
    rng.shuffle(ports)
    if k % 3 == 0:
        first_tick, stop_tick = begin, begin + 1
    elif k % 3 == 1:
        first_tick, stop_tick = end - 2, end
    else:
        first_tick = begin + rng.randint(40, 120)
        stop_tick = first_tick + rng.randint(1, 6)
    used = place(scenario, ports, first_tick, stop_tick, rng.choice([LTE_ERASE_MIN, 15]), k % m.GROUPS)
    ports.remove(used)

    quarter = rng.randrange(m.QUARTERS)
    touching = [group for group, (first, last) in enumerate(LTE_RANGES)
                if first <= last and first <= 8 * quarter + 7 and last >= 8 * quarter]
    classes = [rng.randrange(LTE_ERASE_MIN)]
    other = [c for c in range(LTE_ERASE_MIN) if (LTE_SCALES[c] ^ LTE_SCALES[classes[0]]) & 0x40]
    classes.append(rng.choice(other))
    for _ in range(rng.choice([0, 1, 2])):
        classes.append(rng.randrange(LTE_ERASE_MIN))
    # the first two share their ticks, later ones start on later ticks
    start = begin + rng.randint(150, end - begin - 90)
    for index, power_class in enumerate(classes):
        if index >= 2:
            start += rng.randint(1, 12)
        length = rng.randint(1, 12)
        used = place(scenario, ports, start, start + length, power_class, rng.choice(touching))
        ports.remove(used)


def pair_symbols(scenario, rng, boundaries, first_symbol):
    """Two derating windows on one tick for every pair of timelines, and the current and next window of each
    connectivity timeline on their shared tick; each pair is alone on its quarter band in its symbol."""
    cases = [(a, b) for a in range(m.TIMELINES) for b in range(a + 1, m.TIMELINES)]
    cases += [(c, c) for c in range(m.CELLULAR_TIMELINES, m.TIMELINES) for _ in range(4)]
    rng.shuffle(cases)
    # the lower scale has bit 6 set and the higher has it clear, so that the pair's minimum decides the quarter
    lower = [c for c in range(LTE_ERASE_MIN) if 0x40 <= LTE_SCALES[c] < 0x80]
    higher = [c for c in range(LTE_ERASE_MIN) if 0x80 <= LTE_SCALES[c] < 0xC0]
    quarter_groups = [0, 2, 3, 5]
    for index, (a, b) in enumerate(cases):
        k = first_symbol + index // m.QUARTERS
        quarter = index % m.QUARTERS
        tick = boundaries[k] + 20 + 55 * quarter
        if a == b or rng.random() < 0.5:
            classes = [rng.choice(lower), rng.choice(higher)]
        else:
            first = rng.randrange(LTE_ERASE_MIN)
            classes = [first, rng.choice([c for c in range(LTE_ERASE_MIN) if (LTE_SCALES[c] ^ LTE_SCALES[first]) & 0x40])]
        rng.shuffle(classes)
        group = quarter_groups[quarter]
        if a != b:
            length = rng.randint(1, 4)
            place(scenario, [a], tick, tick + length, classes[0], group)
            place(scenario, [b], tick, tick + length, classes[1], group)
        else:
            # a connectivity window covers its end tick, which is the start tick of the next
            scenario.window(a, tick - 1, 1, classes[0], group)
            scenario.window(a, tick, 1, classes[1], group)
    return first_symbol + -(-len(cases) // m.QUARTERS)


def long_symbols(scenario):
    """Long-symbol periods of 8 and more, and several derating windows per quarter band, on all grids."""
    rng = scenario.rng
    for victim in range(m.OFDM_VICTIMS):
        scenario.write(m.victim_base(victim), 0)
    origin = (scenario.tick | m.MASK32) + 1 + 0x0300_0000
    settings = [(300, 0, 30, 9), (256, 0, 40, 14), (270, 77, 17, 11)]
    offsets = [7, 0, 13]
    random_gates(scenario)
    for victim in range(m.OFDM_VICTIMS):
        configure_grid(scenario, victim, origin + offsets[victim], settings[victim])
    palette = [0xFF, 0xBF, 0xC0, 0x80, 0x7F, 0x3F, 0x40, 0x00, 0x41, 0x01, 0x90, 0xD0, 0x50, 0x10]
    write_marking(scenario, 0, 0xEF, 12, [rng.choice(palette) for _ in range(m.CLASSES)], random_ranges(rng))
    write_marking(scenario, 1, 0xFF, LTE_ERASE_MIN, LTE_SCALES, LTE_RANGES)
    write_marking(scenario, 2, 0xFB, 13, [rng.choice(palette) for _ in range(m.CLASSES)], random_ranges(rng))
    for victim in range(m.OFDM_VICTIMS):
        scenario.write(m.victim_base(victim), 1)

    # lte symbols 0 to 17 marked, the pairs from 18 on, then a jump to symbol 40 and symbols 41 to 44 marked
    lte = m.grid_boundaries(origin, *settings[1], 46)
    for k in range(18):
        mark_symbol(scenario, rng, lte[k], lte[k + 1], k)
    last = pair_symbols(scenario, rng, lte, 18)
    for k in range(41, 45):
        mark_symbol(scenario, rng, lte[k], lte[k + 1], k)
    scenario.sync_at(scenario.tick + 3 * scenario.unsettled_writes + 20, origin - 8)
    scenario.run_until(lte[last] + 12)
    scenario.sync_at(lte[last] + 12, lte[41] - 60)
    scenario.run_until(lte[45] + 12)
    epoch = list(scenario.epoch)
    for key, _, _, _ in scenario.symbols:
        if key[1] == epoch[key[0]]:
            scenario.selected.add(key)


# scenarios

def workload():
    scenario = Scenario("workload", 101)
    origin = 0x6B3C_0000
    grids = [(300, 17, 20, 3), (420, 0, 64, 7), m.GRID_WIFI_4_0US]
    random_gates(scenario)
    for victim, grid in enumerate(grids):
        start = origin - grid[0] + 40 + 17 * victim
        configure_grid(scenario, victim, start, grid)
        random_marking(scenario, victim, scenario.rng.choice([0xFF, 0xF7, 0xBF]))
    for victim in range(m.OFDM_VICTIMS):
        scenario.write(m.victim_base(victim), 1)
    for offset in [0x100, 0x104, 0x108, 0x10C] + [0x400 + local for local in (0x04, 0x08, 0x0C, 0x10, 0x2C, 0x5C)]:
        scenario.read(offset)
    end = origin + 1250
    for port in range(m.TIMELINES):
        random_windows(scenario, port, origin + 2, end - 2, gap=(0, 30), duration=(0, 60))
    scenario.sync(origin)
    scenario.wait_tick(end)
    scenario.select_all()
    return scenario.finish("sustained traffic over three grids, every timeline marking")


def traffic():
    scenario = Scenario("traffic", 202)
    origin = 0x2000_0100
    random_gates(scenario)
    # the grids start far back, so that the marked symbols sit at addresses well inside the stores
    skipped = 77
    for victim in range(m.OFDM_VICTIMS):
        grid = (256, 31 * victim, 0, 0)
        back = m.grid_boundaries(0, *grid, skipped)[skipped]
        configure_grid(scenario, victim, origin + 10 + 5 * victim - back, grid)
        random_marking(scenario, victim)
    for victim in range(m.OFDM_VICTIMS):
        scenario.write(m.victim_base(victim), 1)
    end = origin + 10 + 2 * 256 + 40
    settle = -(-skipped * STEP_CYCLES // m.CYCLES_PER_TICK) + 4
    for port in range(m.TIMELINES):
        random_windows(scenario, port, origin + settle, end - 2, gap=(0, 20), duration=(1, 50))
    scenario.sync(origin)
    scenario.wait_tick(end)
    scenario.select_all()
    return scenario.finish("marked symbols on every grid ahead of a core reset")


def timelines():
    scenario = Scenario("timelines", 303)
    # back-to-back windows across a boundary
    origin = 0x0400_0000
    boundary = origin + 300
    scenario.write(0x100, 0x011)
    scenario.write(0x104, 0x011 | 2 << 8)
    configure_grid(scenario, 0, origin + 20, (280, 0, 0, 0))
    base = m.victim_base(0)
    scenario.write(base + 0x10, 0x11 | 8 << 8)
    scenario.write(base + 0x20, 0x30201008)
    scenario.write(base + 0x24, 0x70605040)
    scenario.write(base + 0x40, 0x0B040300)
    scenario.write(base + 0x44, 0x1F181710)
    scenario.write(base + 0x48, 0x1E1E0505)
    scenario.write(base, 1)
    for port, shift in ((0, 0), (4, 1)):
        first_end = boundary if port == 0 else boundary - 1
        first_start = first_end - 12
        scenario.window(port, first_start, 12, 2 + shift, 0 + shift)
        second_start = first_start + 12
        scenario.window(port, second_start, 9, 9, 2 + shift)
        scenario.window(port, second_start + 9, 5, 4 + shift, 4)
    scenario.sync(origin)
    scenario.wait_tick(origin + 20 + 2 * 280 + 2)
    scenario.select_all()

    # wrap of the counter, windows and the grid at 2^32
    scenario.write(base, 0)
    scenario.write(0x108, 0x0C0 | 1 << 8)
    configure_grid(scenario, 2, m.MASK32 - 700, m.GRID_WIFI_3_6US)
    wifi = m.victim_base(2)
    scenario.write(wifi + 0x10, 0xC0 | 3 << 8)
    scenario.write(wifi + 0x20, 0x20202020)
    scenario.write(wifi + 0x40, 0x1F100F00)
    scenario.write(wifi + 0x44, 0x17080700)
    wrap = 1 << 32
    scenario.sync_at(scenario.tick + 50, wrap - 760)
    scenario.write(wifi, 1)
    scenario.window(6, wrap - 300, 80, 1, 2)
    scenario.window(6, wrap - 20, 30, 2, 1)
    scenario.window(6, wrap + 10, 5, 5, 3)
    scenario.window(7, wrap - 261, 1, 1, 0)
    scenario.window(7, wrap - 5, 9, 1, 0)
    scenario.window(7, wrap + 180, 3, 4, 1)
    scenario.wait_tick(wrap + 200)
    scenario.select_where(lambda victim, symbol, end_tick: victim == 2)
    return scenario.finish("back-to-back windows across a boundary, and the wrap at 2^32")


def grids():
    scenario = Scenario("grids", 404)
    rng = scenario.rng
    origin = 0x9000_0000
    begin = origin + 100
    lengths = [m.GRID_WIFI_3_6US, m.GRID_WIFI_4_0US, m.GRID_WIFI_16US]
    scenario.write(0x100, 0x001)
    scenario.write(0x104, 0x002)
    scenario.write(0x108, 0x004)
    for victim, grid in enumerate(lengths):
        configure_grid(scenario, victim, begin, grid)
        base = m.victim_base(victim)
        scenario.write(base + 0x10, (1 << victim) | 0x10 | (0x20 if victim == 1 else 0) | 8 << 8)
        scenario.write(base + 0x20, 0x18283848)
        scenario.write(base + 0x24, 0x10203040)
        scenario.write(base + 0x40, 0x1F100700 + victim)
        scenario.write(base + 0x44, 0x0F080A03)
    for victim in range(3):
        scenario.write(m.victim_base(victim), 1)

    marks = {}
    for victim, grid in enumerate(lengths):
        boundaries = m.grid_boundaries(begin, *grid, 1530)
        marks[victim] = boundaries

    # around each checked boundary: a derating tick before it, an erasing tick on it
    checkpoints = [begin + 442, begin + 491, begin + 1966, begin + 672399, begin + 673726, begin + 673873]

    def around(point, connectivity=False):
        for victim in range(3):
            if point in marks[victim]:
                scenario.window(victim, point - 1, 1, 2 + victim, 0)
                scenario.window(victim, point, 1, 9 + victim, 1)
        if connectivity:
            scenario.window(4, point - 2, 2, 3, 2)

    scenario.sync(begin - 5)
    scenario.window(0, begin + 30, 1, 5, 1)
    scenario.window(1, begin + 31, 1, 10, 1)
    scenario.window(2, begin + 32, 2, 1, 0)
    around(begin + 442)
    around(begin + 491)
    scenario.window(5, begin + 489, 1, 1, 3)
    scenario.run_until(begin + 45)
    scenario.sync_at(begin + 45, begin + 400)
    scenario.run_until(begin + 520)
    around(begin + 1966)
    scenario.sync_at(begin + 520, begin + 1920)
    scenario.run_until(begin + 1990)
    for point in checkpoints[3:]:
        around(point, True)
    scenario.window(5, begin + 672399 - 1, 0, 12, 3)
    scenario.sync_at(begin + 1990, begin + 672399 - 1130)
    scenario.run_until(begin + 672399 + 20)
    scenario.sync_at(begin + 672399 + 20, begin + 673726 - 60)
    scenario.run_until(begin + 673726 + 20)
    scenario.sync_at(begin + 673726 + 20, begin + 673873 - 40)
    scenario.run_until(begin + 673873 + 20)
    def chosen(victim, symbol, end_tick):
        near = any(abs(end_tick - (point & m.MASK32)) < 2000 for point in checkpoints)
        return near or symbol < 6 or symbol % 97 == 0

    scenario.select_where(chosen)

    # nr and lte grids with their long symbols, across the wrap at 2^32
    for victim in range(3):
        scenario.write(m.victim_base(victim), 0)
    start = (1 << 32) - 61440 + 100
    nr = m.grid_boundaries(start, *m.GRID_NR_30KHZ, 16)
    lte = m.grid_boundaries(start, *m.GRID_LTE_15KHZ, 9)
    short = m.grid_boundaries(start, 300, 0, 0, 0, 3)
    configure_grid(scenario, 0, start, m.GRID_NR_30KHZ)
    configure_grid(scenario, 1, start, m.GRID_LTE_15KHZ)
    configure_grid(scenario, 2, start, (300, 0, 0, 0))
    for victim in range(3):
        base = m.victim_base(victim)
        scenario.write(base + 0x10, 0x3F | 7 << 8)
        scenario.write(base + 0x20, 0x1A2B3C4D)
        scenario.write(base + 0x24, 0x5E6F7081)
        scenario.write(base + 0x40, 0x1F10081F if victim else 0x0F001F10)
        scenario.write(base + 0x44, 0x1C040B02)
        scenario.write(base + 0x48, 0x0E0E1414)
    for victim in range(3):
        scenario.write(m.victim_base(victim), 1)
    scenario.sync_at(scenario.tick + 140, start - 8)
    scenario.window(0, start + 40, 3, 1, 0)
    scenario.window(3, start + 44, 2, 8, 1)
    scenario.window(4, start + 70, 6, 2, 2)
    scenario.run_until(start + 100)
    # symbol 2 of the short grid ends naturally while symbol 0 streams (bank of the same parity)
    scenario.window(1, short[2] + 40, 5, 9, 3)
    scenario.window(5, short[2] + 60, 3, 3, 4)
    scenario.window(0, nr[1] - 4, 3, 2, 5)
    scenario.window(1, nr[1] + 40, 2, 6, 2)
    scenario.window(2, lte[1] - 3, 2, 5, 4)
    scenario.sync_at(start + 100, short[2] - 60)
    scenario.run_until(short[3] + 70)
    scenario.select(2, 0)
    scenario.select(2, 2, stream=True)
    scenario.sync_at(short[3] + 70, nr[1] - 30)
    scenario.run_until(nr[1] + 60)
    scenario.sync_at(nr[1] + 60, lte[1] - 30)
    scenario.run_until(lte[1] + 10)
    for port, point in ((0, nr[14]), (1, nr[15]), (2, lte[8])):
        scenario.window(port, point - 2, 2, 3, 5)
        scenario.window(port + 4, point, 0, 10, 2)
    scenario.window(3, nr[14] - 9, 9, 9, 4)
    scenario.sync_at(lte[1] + 10, nr[14] - 200)
    scenario.run_until(nr[14] + 10)
    scenario.sync_at(nr[14] + 10, nr[15] - 60)
    scenario.run_until(nr[15] + 10)
    scenario.sync_at(nr[15] + 10, lte[8] - 60)
    scenario.run_until(lte[8] + 10)
    scenario.select_where(lambda victim, symbol, end_tick: end_tick >= start or end_tick < 200000)
    long_symbols(scenario)
    return scenario.finish("Wi-Fi grids over 5.484 ms, nr and lte long symbols, long-symbol periods of 8 and more, "
                           "derate scales per quarter band, and a symbol streamed across its end")


def main():
    global CASES
    parser = argparse.ArgumentParser(description="write the bench's cases from the reference model")
    parser.add_argument("--out", default=CASES, help="folder for the case files")
    CASES = parser.parse_args().out
    os.makedirs(CASES, exist_ok=True)
    for generate in (workload, traffic, timelines, grids):
        symbols, records = generate()
        print("%-10s %5d symbols %6d records" % (generate.__name__, symbols, records))


if __name__ == "__main__":
    main()
