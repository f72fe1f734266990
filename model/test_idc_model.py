import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import idc_model as m


def test_grid_lengths():
    nr = m.grid_boundaries(0, *m.GRID_NR_30KHZ, 14)
    assert nr[14] == 61440
    assert nr[1] == 4384 + 64
    assert nr[2] - nr[1] == 4384
    lte = m.grid_boundaries(0, *m.GRID_LTE_15KHZ, 7)
    assert lte[7] == 61440
    wifi = m.grid_boundaries(0, *m.GRID_WIFI_4_0US, 1000)
    assert wifi[1000] == 491520
    short = m.grid_boundaries(0, *m.GRID_WIFI_3_6US, 125)
    assert short[125] == 55296
    long = m.grid_boundaries(0, *m.GRID_WIFI_16US, 25)
    assert long[25] == 49152


def test_grid_does_not_drift():
    # 5.484 ms of 3.6 us symbols
    symbols = 1524
    boundaries = m.grid_boundaries(1000, *m.GRID_WIFI_3_6US, symbols)
    for k in range(symbols + 1):
        assert boundaries[k] == 1000 + (k * 55296) // 125


def test_stepper_matches_boundaries():
    for grid in (m.GRID_NR_30KHZ, m.GRID_WIFI_4_0US, (300, 17, 20, 3)):
        start = m.MASK32 - 5000
        expected = m.grid_boundaries(start, *grid, 40)
        stepper = m.GridStepper(start, *grid)
        stepper.symbol = 0
        for k in range(40):
            assert stepper.symbol_start == expected[k] & m.MASK32
            assert stepper.next_start == expected[k + 1] & m.MASK32
            stepper.advance()


def test_derate_rounding():
    assert m.derate(100, 32) == 50
    assert m.derate(1, 32) == 1
    assert m.derate(-1, 32) == -1
    assert m.derate(-3, 32) == -2
    assert m.derate(3, 32) == 2
    assert m.derate(1, 31) == 0
    assert m.derate(-128, 64) == -127
    assert m.derate(127, 64) == 127
    assert m.derate(127, 255) == 127
    assert m.derate(-128, 255) == -127
    assert m.derate(-77, 0) == 0
    assert m.derate(50, 96) == 75
    assert m.lane_output(m.CODE_KEEP, -128, 0) == -128
    assert m.lane_output(m.CODE_ERASE, 90, 64) == 0
    assert m.lane_output(m.CODE_RESERVED, 90, 64) == 0


def test_window_activity():
    cellular = m.Window(100, 5)
    assert not cellular.active(99)
    assert cellular.active(100)
    assert cellular.active(104)
    assert not cellular.active(105)
    assert not m.Window(100, 0).active(100)
    connectivity = m.Window(100, 5, connectivity=True)
    assert connectivity.active(105)
    assert not connectivity.active(106)
    assert m.Window(100, 0, connectivity=True).active(100)
    wrapped = m.Window(m.MASK32 - 2, 6)
    assert wrapped.end == 3
    assert wrapped.active(m.MASK32)
    assert wrapped.active(0)
    assert wrapped.active(2)
    assert not wrapped.active(3)
    assert not wrapped.active(m.MASK32 - 3)
    entry = m.Window(0x12345678, 0xABCDE, 9, 13).entry
    assert entry == 0x0D9ABCDE12345678
    assert m.Window.from_entry(entry | 0xF << 60, False) == m.Window(0x12345678, 0xABCDE, 9, 13)


def test_counter_phase():
    counter = m.SampleCounter()
    for _ in range(5):
        counter.edge()
        assert counter.shown() is None
    counter.edge(True, 1000)
    assert counter.shown() is None
    seen = []
    for _ in range(30):
        counter.edge()
        seen.append(counter.shown())
    assert seen[:12] == [1000] * 12
    assert seen[12:24] == [1001] * 12
    assert m.first_cycle_of_tick(10, 1000, 1001) == 23


def test_idle_sync_changes_nothing():
    counter = m.SampleCounter()
    counter.edge(True, 50)
    values = []
    for cycle in range(40):
        sync = cycle == 23
        counter.edge(sync, 52)
        values.append((counter.value, counter.phase))
    reference = m.SampleCounter()
    reference.edge(True, 50)
    expected = []
    for _ in range(40):
        reference.edge()
        expected.append((reference.value, reference.phase))
    assert values == expected


def test_registers():
    registers = m.Registers(24)
    assert registers.read(0x000) == 0x1DC01800
    assert registers.read(0x100) == 0
    assert registers.read(0x220) == 0x40404040
    assert registers.read(0x440) == 0x1F001F00
    assert registers.read(0x014) == 0
    registers.write(0x104, 0xFFFFFFFF)
    assert registers.read(0x104) == 0xFFF
    registers.write(0x308, 0xFFFFFFFF)
    assert registers.read(0x308) == 0x7FFFFF
    registers.write(0x45C, 0xFFFFFFFF)
    assert registers.read(0x45C) == 0x1F1F1F1F
    registers.write(0x000, 0)
    assert registers.read(0x000) == 0x1DC01800
    assert registers.group_bounds(2, 15) == (31, 31)
    assert registers.class_scale(1, 0) == 0x40


def test_tracker_back_to_back():
    # three abutting windows on each kind of timeline: the gate never drops
    block = m.Block()
    block.write_register(0x100, 0x0FF)
    for timeline in (0, 4):
        block.reset_core()
        block.write_register(0x100, 0x0FF)
        for start, duration in ((10, 5), (15, 3), (18, 4)):
            block.push_entry(timeline, m.Window(start, duration, 3, 1).entry)
        gates = [block.show_tick(t) & 1 for t in range(5, 30)]
        end = 22 if timeline == 0 else 23
        assert gates == [1 if 10 <= t < end else 0 for t in range(5, 30)]


def test_late_and_ended_windows():
    block = m.Block()
    block.write_register(0x100, 0x001)
    block.show_tick(100)
    block.push_entry(0, m.Window(50, 20).entry)
    block.push_entry(0, m.Window(90, 20).entry)
    assert block.trackers[0].current == m.Window(90, 20)
    assert block.show_tick(101) & 1


def test_marks_and_scales():
    block = m.Block()
    block.write_register(0x208, 300)
    block.write_register(0x210, 0x5FF)
    block.write_register(0x220, 0x30201008)
    block.write_register(0x240, 0x1F100C02)
    block.write_register(0x244, 0x1F1F0909)
    block.push_entry(0, m.Window(10, 4, 1, 0).entry)
    block.push_entry(1, m.Window(20, 4, 3, 1).entry)
    block.push_entry(2, m.Window(30, 4, 7, 2).entry)
    block.push_entry(5, m.Window(305, 0, 2, 3).entry)
    block.write_register(0x200, 1)
    for t in range(0, 601):
        block.show_tick(t)
    words = {symbol: word for victim, symbol, _, word in block.finished}
    mask, scales = words[0]
    codes = [m.code_of(mask, s) for s in range(32)]
    assert codes[2:9] == [1] * 7
    assert codes[9] == 2
    assert codes[10:13] == [1] * 3
    assert codes[16:32] == [1] * 16
    assert codes[0:2] == [0, 0]
    assert codes[13:16] == [0] * 3
    assert [(scales >> (8 * q)) & 0xFF for q in range(4)] == [0x10, 0x10, 0x30, 0x30]
    mask, scales = words[1]
    assert [m.code_of(mask, s) for s in range(32)] == [0] * 31 + [1]
    assert (scales >> 24) & 0xFF == 0x20


def test_long_symbol_period_above_eight():
    boundaries = m.grid_boundaries(100, 256, 0, 40, 14, 30)
    steps = [boundaries[k + 1] - boundaries[k] for k in range(30)]
    assert [k for k, step in enumerate(steps) if step == 296] == [0, 14, 28]
    assert all(step == 256 for k, step in enumerate(steps) if k % 14)
    stepper = m.GridStepper(100, 256, 0, 40, 14)
    stepper.symbol = 0
    for k in range(30):
        assert stepper.next_start == boundaries[k + 1]
        stepper.advance()


def test_shared_tick_of_one_timeline():
    # the current and next window of a connectivity timeline share a tick, and the lower scale stays
    block = m.Block()
    block.write_register(0x308, 300)
    block.write_register(0x310, 0x0FF | 14 << 8)
    block.write_register(0x320, 0x00BF7F00)
    block.write_register(0x340, 0x1F000700)
    block.push_entry(5, m.Window(40, 1, 2, 0, True).entry)
    block.push_entry(5, m.Window(41, 1, 1, 0, True).entry)
    block.write_register(0x300, 1)
    for t in range(0, 301):
        block.show_tick(t)
    _, symbol, _, (mask, scales) = block.finished[0]
    assert symbol == 0
    assert [m.code_of(mask, s) for s in range(32)] == [1] * 8 + [0] * 24
    assert scales == 0x4040407F


def test_beat():
    block = m.Block()
    llrs = [(-128 + 11 * i) % 256 - 128 for i in range(24)]
    subbands = [i for i in range(24)]
    tdata = m.pack_tdata(llrs)
    tuser = m.pack_tuser(3, 7, subbands)
    out, user = block.beat(tdata, tuser)
    assert out == tdata
    assert user == tuser


def test_ring_rule():
    assert m.node_takes(1, 0x3004, True, False, 0)
    assert not m.node_takes(1, 0x2004, True, False, 0)
    assert not m.node_takes(2, 0x3004, True, False, 4)
    assert not m.node_takes(2, 0x3004, True, True, 0)
    assert not m.node_takes(3, 0x3004, True, False, 0)
    assert m.error_response(0x3010) == (3 << 48) | (0x3011 << 32)


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("pass", name)
            except AssertionError as error:
                failed += 1
                print("FAIL", name, error)
    sys.exit(1 if failed else 0)
