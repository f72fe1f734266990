#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

VARIANTS = ("none", "locked", "every")

OP_END = 0x00
OP_SYMBOL = 0x06
OP_NAMES = {0x00: "end", 0x01: "write", 0x02: "window", 0x03: "sync", 0x04: "sync_at", 0x05: "wait_tick",
            0x06: "symbol", 0x07: "read"}

CASE = os.path.join("tests", "cases", "workload.hex")
BENCH = os.path.join("tb", "mudanjiang_idc_tb.sv")

# The case file holds register writes, windows, syncs, waits and the expected symbol codes, but no LLR beat.
# The bench's stream source makes the beats: from the first final symbol on it keeps four beats queued, so
# one goes in every cycle until the stream stops. The variants therefore change that source in a copy.
STREAM_TASK = re.compile(r"^ *task automatic stream_source\(\);\n(?:.*\n)*? *endtask\n", re.M)
FIRST_SYMBOL_WAIT = re.compile(
    r"^ *while \(ready_total\[0\] == 0 && ready_total\[1\] == 0 && ready_total\[2\] == 0\)\n *@\(posedge core_clk\);\n",
    re.M)
QUEUE_FILL = "while (llr_queue.size() < 4) begin"

# the bench's own verdict line and figures
RUN_LINE = re.compile(r"^run workload: (\d+) beats in, (\d+) out,", re.M)
CYCLES_LINE = re.compile(r"^FIGURE cycles (\d+)$", re.M)
READY_LINE = re.compile(r"^llr_in_tready rose (\d+) cycles after the last core reset$", re.M)
ERROR_LINE = re.compile(r"^ERROR .*?: (.*)$", re.M)

# Cycles of an every-cycle run with the block ready and no beat: the first cycle after the rise, the two
# cycles between the stop and the end of the measured window, and the drain of the queue and pipeline.
EVERY_IDLE_MOST = 16
POWER_ON_CYCLES = 8
DUTY_TOLERANCE = 0.002


class Failure(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise Failure(f"{path} is empty")
    return text


def read_records(path):
    records = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if not re.fullmatch(r"[0-9a-f]{48}", line):
            raise Failure(f"{path}:{number}: not a 192-bit record")
        value = int(line, 16)
        op = value >> 184
        if op not in OP_NAMES:
            raise Failure(f"{path}:{number}: unknown operation {op:#04x}")
        records.append(value)
        if op == OP_END:
            break
    if not records or records[-1] >> 184 != OP_END:
        raise Failure(f"{path}: no end record")
    return records


def schedule(records):
    return [value for value in records if value >> 184 != OP_SYMBOL]


def count_ops(records):
    counts = {}
    for value in records:
        name = OP_NAMES[value >> 184]
        counts[name] = counts.get(name, 0) + 1
    return counts


def vary_bench(text, variant):
    tasks = STREAM_TASK.findall(text)
    if len(tasks) != 1:
        raise Failure(f"the bench has {len(tasks)} stream_source tasks, expected 1")
    task = tasks[0]
    if variant == "locked":
        changed = task
    elif variant == "every":
        changed, count = FIRST_SYMBOL_WAIT.subn("", task)
        if count != 1:
            raise Failure(f"the stream source's wait for a final symbol was found {count} times, expected 1")
    elif variant == "none":
        if task.count(QUEUE_FILL) != 1:
            raise Failure(f"the stream source's queue fill was found {task.count(QUEUE_FILL)} times, expected 1")
        changed = task.replace(QUEUE_FILL, QUEUE_FILL.replace("< 4", "< 0"))
    else:
        raise Failure(f"unknown variant {variant}")
    return text.replace(task, changed)


def write(arguments):
    source = arguments.source
    records = read_records(os.path.join(source, CASE))
    bench = read_text(os.path.join(source, BENCH))
    counts = count_ops(records)
    if counts.get("window", 0) == 0 or counts.get("symbol", 0) == 0:
        raise Failure(f"{os.path.join(source, CASE)} has no windows or no symbols: {counts}")
    for variant in arguments.variants:
        folder = os.path.join(arguments.out, variant)
        for part in (CASE, BENCH):
            os.makedirs(os.path.dirname(os.path.join(folder, part)), exist_ok=True)
        with open(os.path.join(folder, CASE), "w") as handle:
            handle.write(f"// {variant} variant of {os.path.join(source, CASE)} for the power estimate\n")
            for value in records:
                handle.write("%048x\n" % value)
        with open(os.path.join(folder, BENCH), "w") as handle:
            handle.write(vary_bench(bench, variant))
        print(f"{variant}: {folder}, {len(records)} records "
              + ", ".join(f"{count} {name}" for name, count in sorted(counts.items())))


def check(arguments):
    locked = schedule(read_records(arguments.locked))
    case = schedule(read_records(arguments.case))
    if case != locked:
        raise Failure(f"{arguments.case}: its schedule differs from {arguments.locked}")
    log = read_text(arguments.log)
    found = {}
    for name, pattern in (("run", RUN_LINE), ("cycles", CYCLES_LINE), ("ready", READY_LINE)):
        match = pattern.findall(log)
        if len(match) != 1:
            raise Failure(f"{arguments.log}: {len(match)} '{name}' lines, expected 1")
        found[name] = match[0]
    beats_in, beats_out = (int(value) for value in found["run"])
    cycles = int(found["cycles"])
    ready_after = int(found["ready"])
    errors = ERROR_LINE.findall(log)
    last = [line for line in log.splitlines() if line.startswith("BENCH ")]
    verdict = last[-1] if last else "no verdict"
    ready_cycles = cycles - POWER_ON_CYCLES - ready_after
    variant = arguments.variant

    # without beats the bench finds no measured window, and that must be its only complaint
    if variant == "none":
        if errors != ["no measured window"] or verdict != "BENCH FAIL 1 errors":
            raise Failure(f"{arguments.log}: {verdict} with errors {errors[:4]}, where a run without beats "
                          f"ends with the one error 'no measured window'")
        if beats_in or beats_out:
            raise Failure(f"{arguments.log}: {beats_in} beats in and {beats_out} out, expected none")
    else:
        if errors or verdict != "BENCH PASS":
            raise Failure(f"{arguments.log}: {verdict}, errors {errors[:4]}")
        if beats_out != beats_in or beats_in == 0:
            raise Failure(f"{arguments.log}: {beats_in} beats in and {beats_out} out")
    if variant == "every" and not 0 <= ready_cycles - beats_in <= EVERY_IDLE_MOST:
        raise Failure(f"{arguments.log}: {beats_in} beats in {ready_cycles} ready cycles, "
                      f"more than {EVERY_IDLE_MOST} without a beat")
    run_ns = vcd_end_ns(arguments.vcd) if arguments.vcd else None
    line = (f"{variant}: {beats_in} beats in {cycles} core cycles ({100.0 * beats_in / cycles:.1f}%), "
            f"{ready_cycles} with the block ready, {verdict}")
    if run_ns is not None:
        line += f", activity over {run_ns:.1f} ns"
    print(line)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            json.dump({"variant": variant, "beats": beats_in, "cycles": cycles, "ready_cycles": ready_cycles,
                       "verdict": verdict, "run_ns": run_ns}, handle)
            handle.write("\n")


# the time of the last change in a value change dump, from its unit and its closing lines
def vcd_end_ns(path):
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"{path} is missing or empty")
    with open(path, "rb") as handle:
        head = handle.read(1 << 16).decode(errors="replace")
        handle.seek(max(0, os.path.getsize(path) - (1 << 20)))
        tail = handle.read().decode(errors="replace")
    scale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", head)
    if not scale:
        raise Failure(f"{path}: no timescale in its header")
    times = re.findall(r"^#(\d+)\s*$", tail, re.M)
    if not times:
        raise Failure(f"{path}: no time stamp in its last megabyte")
    return int(times[-1]) * int(scale.group(1)) * units[scale.group(2)]


def models(arguments):
    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
    found = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
    if not found:
        raise Failure(f"{arguments.config}: no macro models")
    print(" ".join(found))


# figures printed by the power script, one 'power: NAME VALUE...' line each
def read_power(path):
    figures = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "power:":
            figures[words[1]] = words[2:]
    for name in ("total_w", "internal_w", "switching_w", "leakage_w", "annotated", "llr_in_tvalid",
                 "llr_in_tready"):
        if name not in figures:
            raise Failure(f"{path}: no '{name}' figure")
    return figures


# elapsed seconds as /usr/bin/time writes them, last line
def seconds_taken(path):
    lines = read_text(path).split()
    try:
        return float(lines[-1])
    except ValueError:
        raise Failure(f"{path}: no elapsed time")


def summary(arguments):
    with open(arguments.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        raise Failure(f"{arguments.limits}: no macro powers")
    rows = []
    for variant in VARIANTS:
        folder = os.path.join(arguments.folder, variant)
        figures = read_power(os.path.join(folder, "power.txt"))
        with open(os.path.join(folder, "beats.json")) as handle:
            beats = json.load(handle)
        annotated, pins = (int(value) for value in figures["annotated"][:2])
        if annotated < pins:
            raise Failure(f"{folder}: {pins - annotated} of {pins} pins have no activity from the simulation")
        added = 0.0
        for master, count in ((words[0], int(words[1])) for key, words in figures.items()
                              if key.startswith("macro_count")):
            if master not in macro_mw:
                raise Failure(f"{arguments.limits}: no power for macro {master}")
            added += count * macro_mw[master]
        valid_duty = float(figures["llr_in_tvalid"][1])
        ready_duty = float(figures["llr_in_tready"][1])
        # The activity must show the beats that the bench counted. The duty comes with three decimals and
        # spans the whole dump, so it is held to the count within DUTY_TOLERANCE only.
        share = beats["beats"] / beats["cycles"]
        if abs(valid_duty - share) > DUTY_TOLERANCE:
            raise Failure(f"{folder}: llr_in_tvalid is high {100 * valid_duty:.2f}% of the run in the activity, "
                          f"the bench counted {100 * share:.2f}%")
        cells = 1000.0 * float(figures["total_w"][0])
        seconds = [seconds_taken(os.path.join(folder, name)) for name in ("sim.time", "power.time")]
        rows.append((variant, beats, valid_duty, ready_duty, cells, added, cells + added, seconds))

    lines = [f"power by LLR beat rate, {arguments.label}, typical corner, whole workload run", ""]
    lines.append(f"{'variant':<8} {'beats':>6} {'cycles':>6} {'beat share':>10} {'cells mW':>9} "
                 f"{'macro mW':>9} {'total mW':>9} {'run ns':>9} {'sim s':>6} {'power s':>7}")
    for variant, beats, valid_duty, ready_duty, cells, added, total, seconds in rows:
        lines.append(f"{variant:<8} {beats['beats']:>6} {beats['cycles']:>6} {100 * valid_duty:>9.1f}% "
                     f"{cells:>9.2f} {added:>9.2f} {total:>9.2f} {beats['run_ns']:>9.1f} "
                     f"{seconds[0]:>6.0f} {seconds[1]:>7.0f}")
    lines.append("")
    lines.append("cells: Liberty power of every cell and macro; macro: the stated power added to each macro")
    none_total = rows[0][6]
    every_total = rows[2][6]
    every_share = rows[2][2]
    if every_share > 0:
        lines.append(f"each 10% of beat share adds {10 * (every_total - none_total) / (100 * every_share):.2f} mW")

    status = 0
    locked_total = rows[1][6]
    if arguments.signoff:
        with open(arguments.signoff) as handle:
            reference = json.load(handle)["figures"]["power_mw"]
        difference = 100.0 * (locked_total - reference) / reference
        verdict = "within" if abs(difference) <= arguments.margin else "OUTSIDE"
        lines.append(f"calibration: locked workload {locked_total:.2f} mW against sign-off's {reference:.2f} mW, "
                     f"{difference:+.2f}%, {verdict} the margin of {arguments.margin:.1f}%")
        status = 0 if verdict == "within" else 1
    else:
        lines.append("calibration: no sign-off figure given")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.folder, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return status


def main():
    parser = argparse.ArgumentParser(description="LLR beat variants of the workload run for the power estimate")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("write", help="write the variants' case files and benches")
    command.add_argument("--source", required=True, help="a revision's source copy, with tests/ and tb/")
    command.add_argument("--out", required=True)
    command.add_argument("--variants", nargs="+", default=list(VARIANTS), choices=VARIANTS)

    command = commands.add_parser("check", help="check one variant's run and its beat count")
    command.add_argument("--variant", required=True, choices=VARIANTS)
    command.add_argument("--log", required=True)
    command.add_argument("--case", required=True)
    command.add_argument("--locked", required=True, help="the locked workload case file")
    command.add_argument("--vcd", help="the run's value change dump")
    command.add_argument("--out")

    command = commands.add_parser("models", help="macro models named by a sign-off configuration")
    command.add_argument("config")

    command = commands.add_parser("summary", help="power per variant against sign-off's figure")
    command.add_argument("--folder", required=True)
    command.add_argument("--limits", required=True)
    command.add_argument("--label", required=True)
    command.add_argument("--signoff")
    command.add_argument("--margin", type=float, default=2.0)

    arguments = parser.parse_args()
    try:
        status = {"write": write, "check": check, "models": models, "summary": summary}[arguments.command](arguments)
    except (Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    return status or 0


if __name__ == "__main__":
    sys.exit(main())
