from collections import deque
from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
HALF_RANGE = 1 << 31

CYCLES_PER_TICK = 12
LLR_LATENCY = 7
TIMELINE_DEPTH = 128
TIMELINES = 8
CELLULAR_TIMELINES = 4
VICTIMS = 4
OFDM_VICTIMS = 3
SUBBANDS = 32
QUARTERS = 4
SYMBOL_NUMBERS = 512
CLASSES = 16
GROUPS = 16
MINIMUM_SYMBOL_LENGTH = 256
MARK_SETTLE_CYCLES = 32
RING_WINDOW = 0x3

VICTIM_NONE = 3

CODE_KEEP = 0
CODE_DERATE = 1
CODE_ERASE = 2
CODE_RESERVED = 3

SCALE_UNITY = 0x40
KEEP_MASK = 0
UNITY_SCALES = 0x40404040

OPCODE_IDLE = 0
OPCODE_WRITE = 1
OPCODE_READ = 2
OPCODE_RESPONSE = 3

# grid settings of the specification: L, R, E, N
GRID_NR_30KHZ = (4384, 0, 64, 14)
GRID_LTE_15KHZ = (8768, 0, 64, 7)
GRID_WIFI_4_0US = (491, 65, 0, 0)
GRID_WIFI_3_6US = (442, 46, 0, 0)
GRID_WIFI_16US = (1966, 10, 0, 0)


def reached(t, reference):
    """(t - reference) modulo 2^32 is below 2^31."""
    return ((t - reference) & MASK32) < HALF_RANGE


# schedule entries

@dataclass(frozen=True)
class Window:
    start: int
    duration: int
    power_class: int = 0
    group: int = 0
    connectivity: bool = False

    @classmethod
    def from_entry(cls, entry, connectivity):
        return cls(
            start=entry & MASK32,
            duration=(entry >> 32) & 0xFFFFF,
            power_class=(entry >> 52) & 0xF,
            group=(entry >> 56) & 0xF,
            connectivity=connectivity,
        )

    @property
    def entry(self):
        return (
            (self.start & MASK32)
            | (self.duration & 0xFFFFF) << 32
            | (self.power_class & 0xF) << 52
            | (self.group & 0xF) << 56
        )

    @property
    def end(self):
        extra = 1 if self.connectivity else 0
        return (self.start + self.duration + extra) & MASK32

    def active(self, t):
        start = self.start
        end = self.end
        t &= MASK32
        if end >= start:
            return start <= t < end
        return t >= start or t < end


# llr arithmetic

def derate(x, scale):
    product = x * scale
    magnitude = (abs(product) + 32) // 64
    y = -magnitude if product < 0 else magnitude
    return max(-127, min(127, y))


def lane_output(code, x, scale):
    if code == CODE_KEEP:
        return x
    if code == CODE_DERATE:
        return derate(x, scale)
    return 0


def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def code_of(mask, subband):
    return (mask >> (2 * subband)) & 3


def scale_of(scales, subband):
    return (scales >> (8 * (subband // 8))) & 0xFF


def process_beat(lookup, victim, symbol, llrs, subbands):
    """Output LLRs of one beat; lookup(victim, symbol) gives (mask, scales)."""
    if victim == VICTIM_NONE:
        mask, scales = KEEP_MASK, UNITY_SCALES
    else:
        mask, scales = lookup(victim, symbol)
    result = []
    for x, subband in zip(llrs, subbands):
        result.append(lane_output(code_of(mask, subband), x, scale_of(scales, subband)))
    return result


def pack_tuser(victim, symbol, subbands):
    value = (victim & 3) | (symbol & 0x1FF) << 2
    for lane, subband in enumerate(subbands):
        value |= (subband & 0x1F) << (11 + 5 * lane)
    return value


def unpack_tuser(value, lanes):
    victim = value & 3
    symbol = (value >> 2) & 0x1FF
    subbands = [(value >> (11 + 5 * lane)) & 0x1F for lane in range(lanes)]
    return victim, symbol, subbands


def pack_tdata(llrs):
    value = 0
    for lane, x in enumerate(llrs):
        value |= (x & 0xFF) << (8 * lane)
    return value


def unpack_tdata(value, lanes):
    return [to_signed8(value >> (8 * lane)) for lane in range(lanes)]


# sample counter, one call per core edge

class SampleCounter:
    def __init__(self):
        self.reset()

    def reset(self):
        self.valid = False
        self.value = 0
        self.phase = 0
        self.pending = None

    def edge(self, sync_valid=False, sync_tick=0):
        """Advance to the next cycle; sync_valid is sampled at this edge."""
        if self.pending is not None:
            self.value = self.pending
            self.phase = 0
            self.valid = True
            self.pending = None
        elif self.valid:
            self.phase += 1
            if self.phase == CYCLES_PER_TICK:
                self.phase = 0
                self.value = (self.value + 1) & MASK32
        if sync_valid:
            self.pending = sync_tick & MASK32

    def shown(self):
        return self.value if self.valid else None


def first_cycle_of_tick(sync_edge, sync_tick, tick):
    """Core cycle in which the counter first shows tick after a sync sampled at sync_edge."""
    return sync_edge + 1 + CYCLES_PER_TICK * ((tick - sync_tick) & MASK32)


# timelines and trackers

class Timeline:
    def __init__(self, connectivity):
        self.connectivity = connectivity
        self.entries = deque()

    @property
    def full(self):
        return len(self.entries) >= TIMELINE_DEPTH

    @property
    def level(self):
        return len(self.entries)

    def push(self, entry):
        if self.full:
            return False
        self.entries.append(Window.from_entry(entry, self.connectivity))
        return True

    def clear(self):
        self.entries.clear()


class Tracker:
    """Current and next window of one timeline.

    The model refills a free slot at once. The block takes up to 10 core cycles, which the
    specification covers for every window that starts a tick after the end of the window two
    places ahead of it.
    """

    def __init__(self):
        self.current = None
        self.next = None

    def clear(self):
        self.current = None
        self.next = None

    def held(self):
        return [w for w in (self.current, self.next) if w is not None]

    def update(self, t, timeline):
        """Retire ended windows and refill from the timeline; t is None while invalid."""
        while True:
            if t is not None and self.current is not None and reached(t, self.current.end):
                self.current = self.next
                self.next = None
                continue
            if self.current is None and self.next is not None:
                self.current = self.next
                self.next = None
                continue
            if self.next is None and timeline.entries:
                window = timeline.entries.popleft()
                if t is not None and reached(t, window.end):
                    continue
                if self.current is None:
                    self.current = window
                else:
                    self.next = window
                continue
            break


# symbol grid

def grid_boundaries(start, length, remainder, extra, period, count):
    """B_0 to B_count as unwrapped integers."""
    boundaries = [start]
    accumulator = 0
    value = start
    for k in range(count):
        total = accumulator + remainder
        carry = 1 if total >= 125 else 0
        accumulator = total - 125 if carry else total
        step = length + carry
        if period > 0 and k % period == 0:
            step += extra
        value += step
        boundaries.append(value)
    return boundaries


class GridStepper:
    """Symbol index, boundaries and remainder accumulator of one enabled grid."""

    def __init__(self, start, length, remainder, extra, period):
        self.length = length
        self.remainder = remainder
        self.extra = extra
        self.period = period
        self.symbol = None
        self.symbol_start = start & MASK32
        self.accumulator = 0
        self.next_start = self._following(0, self.symbol_start, 0)[0]

    def _following(self, k, begin, accumulator):
        total = accumulator + self.remainder
        carry = 1 if total >= 125 else 0
        accumulator = total - 125 if carry else total
        step = self.length + carry
        if self.period > 0 and k % self.period == 0:
            step += self.extra
        return (begin + step) & MASK32, accumulator

    def advance(self):
        k = self.symbol
        begin, accumulator = self._following(k, self.symbol_start, self.accumulator)
        self.symbol = k + 1
        self.symbol_start = begin
        self.accumulator = accumulator
        self.next_start, _ = self._following(k + 1, begin, accumulator)


# marks

@dataclass
class SymbolMarks:
    codes: list = field(default_factory=lambda: [CODE_KEEP] * SUBBANDS)
    scales: list = field(default_factory=lambda: [None] * QUARTERS)
    seen: bool = False

    def mark(self, first, last, erase, scale):
        if first > last:
            return
        for subband in range(first, last + 1):
            code = CODE_ERASE if erase else CODE_DERATE
            self.codes[subband] = max(self.codes[subband], code)
        if not erase:
            for quarter in range(QUARTERS):
                if first <= 8 * quarter + 7 and last >= 8 * quarter:
                    old = self.scales[quarter]
                    self.scales[quarter] = scale if old is None else min(old, scale)

    def word(self):
        """(mask, scales); a quarter that no derating window touched shows unity."""
        mask = 0
        for subband, code in enumerate(self.codes):
            mask |= code << (2 * subband)
        scales = 0
        for quarter, scale in enumerate(self.scales):
            scales |= (SCALE_UNITY if scale is None else scale) << (8 * quarter)
        return mask, scales


# registers

ID_VALUE = 0x1DC00000
REVISION = 0


def victim_base(victim):
    return 0x200 + 0x100 * victim


class Registers:
    """Configuration registers of the core domain."""

    def __init__(self, lanes=24):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.gate_config = [0] * VICTIMS
        self.grid_control = [0] * OFDM_VICTIMS
        self.grid_start = [0] * OFDM_VICTIMS
        self.symbol_length = [0] * OFDM_VICTIMS
        self.long_symbol = [0] * OFDM_VICTIMS
        self.mark_config = [0] * OFDM_VICTIMS
        self.derate_scale = [[UNITY_SCALES] * 4 for _ in range(OFDM_VICTIMS)]
        self.group_range = [[0x1F001F00] * 8 for _ in range(OFDM_VICTIMS)]

    def _locate(self, offset):
        if 0x100 <= offset < 0x110:
            return "gate_config", (offset - 0x100) // 4, 0x00000FFF
        if 0x200 <= offset < 0x500:
            victim = (offset - 0x200) // 0x100
            local = offset & 0xFF
            if local == 0x00:
                return "grid_control", victim, 0x00000001
            if local == 0x04:
                return "grid_start", victim, 0xFFFFFFFF
            if local == 0x08:
                return "symbol_length", victim, 0x007FFFFF
            if local == 0x0C:
                return "long_symbol", victim, 0x01FFFFFF
            if local == 0x10:
                return "mark_config", victim, 0x00000FFF
            if 0x20 <= local < 0x30:
                return "derate_scale", (victim, (local - 0x20) // 4), 0xFFFFFFFF
            if 0x40 <= local < 0x60:
                return "group_range", (victim, (local - 0x40) // 4), 0x1F1F1F1F
        return None

    def write(self, offset, data):
        """Returns the victim whose grid was enabled by this write, or None."""
        located = self._locate(offset & 0xFFC)
        if located is None:
            return None
        name, index, mask = located
        value = data & mask
        table = getattr(self, name)
        if isinstance(index, tuple):
            table[index[0]][index[1]] = value
            return None
        started = name == "grid_control" and not (table[index] & 1) and (value & 1)
        table[index] = value
        return index if started else None

    def read(self, offset, status=None):
        """status holds tick_valid, tick, clearing, levels[8]."""
        offset &= 0xFFC
        if offset == 0x000:
            return ID_VALUE | (self.lanes & 0xFF) << 8 | REVISION
        if offset in (0x004, 0x008, 0x00C, 0x010):
            status = status or {}
            levels = status.get("levels", [0] * TIMELINES)
            if offset == 0x004:
                value = 1 if status.get("tick_valid") else 0
                value |= 2 if status.get("clearing") else 0
                for i, level in enumerate(levels):
                    if level >= TIMELINE_DEPTH:
                        value |= 1 << (8 + i)
                return value
            if offset == 0x008:
                return sum((levels[i] & 0xFF) << (8 * i) for i in range(4))
            if offset == 0x00C:
                return sum((levels[4 + i] & 0xFF) << (8 * i) for i in range(4))
            return status.get("tick", 0) if status.get("tick_valid") else 0
        located = self._locate(offset)
        if located is None:
            return 0
        name, index, _ = located
        table = getattr(self, name)
        if isinstance(index, tuple):
            return table[index[0]][index[1]]
        return table[index]

    # field views

    def gate_enable(self, victim):
        return self.gate_config[victim] & 0xFF

    def gate_class_min(self, victim):
        return (self.gate_config[victim] >> 8) & 0xF

    def mark_enable(self, victim):
        return self.mark_config[victim] & 0xFF

    def erase_min(self, victim):
        return (self.mark_config[victim] >> 8) & 0xF

    def grid(self, victim):
        length = self.symbol_length[victim] & 0xFFFF
        remainder = (self.symbol_length[victim] >> 16) & 0x7F
        extra = self.long_symbol[victim] & 0xFFFF
        period = (self.long_symbol[victim] >> 16) & 0x1FF
        return self.grid_start[victim], length, remainder, extra, period

    def class_scale(self, victim, power_class):
        word = self.derate_scale[victim][power_class // 4]
        return (word >> (8 * (power_class % 4))) & 0xFF

    def group_bounds(self, victim, group):
        word = self.group_range[victim][group // 2]
        if group % 2:
            word >>= 16
        return word & 0x1F, (word >> 8) & 0x1F


def register_address(offset):
    return (RING_WINDOW << 12) | (offset & 0xFFF)


# ring flits and the node's rule

def pack_flit(opcode, address, data):
    return (opcode & 3) << 48 | (address & 0xFFFF) << 32 | (data & MASK32)


def unpack_flit(flit):
    return (flit >> 48) & 3, (flit >> 32) & 0xFFFF, flit & MASK32


def node_takes(opcode, address, request_room, core_in_reset, outstanding_reads):
    """Whether the node takes a request flit, or passes it on."""
    if opcode not in (OPCODE_WRITE, OPCODE_READ):
        return False
    if (address >> 12) & 0xF != RING_WINDOW:
        return False
    if core_in_reset or not request_room:
        return False
    if opcode == OPCODE_READ and outstanding_reads >= 4:
        return False
    return True


def error_response(address):
    return pack_flit(OPCODE_RESPONSE, address | 1, 0)


# the block at tick level

class MaskStore:
    def __init__(self):
        self.clear()

    def clear(self):
        self.words = [(KEEP_MASK, UNITY_SCALES)] * SYMBOL_NUMBERS

    def write(self, symbol, word):
        self.words[symbol % SYMBOL_NUMBERS] = word

    def read(self, symbol):
        return self.words[symbol % SYMBOL_NUMBERS]


class Block:
    def __init__(self, lanes=24):
        self.lanes = lanes
        self.registers = Registers(lanes)
        self.timelines = [Timeline(i >= CELLULAR_TIMELINES) for i in range(TIMELINES)]
        self.trackers = [Tracker() for _ in range(TIMELINES)]
        self.stores = [MaskStore() for _ in range(OFDM_VICTIMS)]
        self.steppers = [None] * OFDM_VICTIMS
        self.marks = [None] * OFDM_VICTIMS
        self.tick = None
        self.finished = []
        self.reset_core()

    def reset_core(self):
        self.registers.reset()
        for timeline in self.timelines:
            timeline.clear()
        for tracker in self.trackers:
            tracker.clear()
        for store in self.stores:
            store.clear()
        self.steppers = [None] * OFDM_VICTIMS
        self.marks = [None] * OFDM_VICTIMS
        self.tick = None

    # ports

    def push_entry(self, timeline, entry):
        accepted = self.timelines[timeline].push(entry)
        self.trackers[timeline].update(self.tick, self.timelines[timeline])
        return accepted

    def write_register(self, offset, data):
        started = self.registers.write(offset, data)
        if started is not None:
            self.steppers[started] = GridStepper(*self.registers.grid(started))
            self.marks[started] = SymbolMarks()
        victim = (offset - 0x200) // 0x100 if 0x200 <= offset < 0x500 else None
        if victim is not None and (offset & 0xFF) == 0 and not (data & 1):
            self.steppers[victim] = None
            self.marks[victim] = None

    def read_register(self, offset, clearing=False):
        status = {
            "tick_valid": self.tick is not None,
            "tick": self.tick or 0,
            "clearing": clearing,
            "levels": [t.level for t in self.timelines],
        }
        return self.registers.read(offset, status)

    def held_windows(self):
        result = []
        for index, tracker in enumerate(self.trackers):
            for window in tracker.held():
                result.append((index, window))
        return result

    def gates(self, t):
        """blank_gate while the counter shows t (seen on the port one cycle later)."""
        value = 0
        if t is None:
            return 0
        for victim in range(VICTIMS):
            enable = self.registers.gate_enable(victim)
            class_min = self.registers.gate_class_min(victim)
            for index, window in self.held_windows():
                if (enable >> index) & 1 and window.power_class >= class_min and window.active(t):
                    value |= 1 << victim
                    break
        return value

    def show_tick(self, t):
        """The counter shows t; returns the gates that follow it."""
        t &= MASK32
        self.tick = t
        for index, tracker in enumerate(self.trackers):
            tracker.update(t, self.timelines[index])
        for victim in range(OFDM_VICTIMS):
            self._grid_tick(victim, t)
        return self.gates(t)

    def invalidate(self):
        self.tick = None

    def _grid_tick(self, victim, t):
        stepper = self.steppers[victim]
        if stepper is None:
            return
        if stepper.symbol is None:
            if not reached(t, stepper.symbol_start):
                return
            stepper.symbol = 0
            self.marks[victim] = SymbolMarks()
        while reached(t, stepper.next_start):
            self._finish(victim, stepper.symbol, stepper.next_start)
            stepper.advance()
            self.marks[victim] = SymbolMarks()
        marks = self.marks[victim]
        marks.seen = True
        enable = self.registers.mark_enable(victim)
        erase_min = self.registers.erase_min(victim)
        for index, window in self.held_windows():
            if not (enable >> index) & 1 or not window.active(t):
                continue
            first, last = self.registers.group_bounds(victim, window.group)
            erase = window.power_class >= erase_min
            scale = self.registers.class_scale(victim, window.power_class)
            marks.mark(first, last, erase, scale)

    def _finish(self, victim, symbol, end_tick):
        marks = self.marks[victim]
        if marks is None or not marks.seen:
            word = (KEEP_MASK, UNITY_SCALES)
        else:
            word = marks.word()
        self.stores[victim].write(symbol, word)
        self.finished.append((victim, symbol, end_tick, word))

    def lookup(self, victim, symbol):
        if victim == VICTIM_NONE or self.steppers[victim] is None:
            return KEEP_MASK, UNITY_SCALES
        return self.stores[victim].read(symbol)

    def beat(self, tdata, tuser):
        victim, symbol, subbands = unpack_tuser(tuser, self.lanes)
        llrs = unpack_tdata(tdata, self.lanes)
        out = process_beat(self.lookup, victim, symbol, llrs, subbands)
        return pack_tdata(out), tuser
