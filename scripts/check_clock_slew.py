#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys


def measure(arguments, mode, sdc, corner):
    environment = dict(os.environ, PLATFORM_DIR=arguments.platform, SLEW_DEF=arguments.def_file,
                       SLEW_SPEF=arguments.spef, SLEW_SDC=sdc, SLEW_CORNER=corner,
                       SLEW_MACROS=" ".join(arguments.macros))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_slew.tcl")
    try:
        result = subprocess.run([arguments.openroad, "-no_init", "-no_splash", "-exit", script],
                                env=environment, capture_output=True, text=True, timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return mode, corner, [], f"the timer did not run: {error}"
    slews = [(name, float(value)) for name, value in re.findall(r"^slew (\S+) (-?[\d.]+)$", result.stdout, re.M)]
    summary = re.search(r"^clock slew: (\d+) pins", result.stdout, re.M)
    problem = None
    if result.returncode != 0 or not summary or not slews:
        lines = [line for line in (result.stdout + result.stderr).splitlines() if "FAIL" in line or "ERROR" in line]
        problem = lines[-1] if lines else f"the timer ended with code {result.returncode} and no slews"
    return mode, corner, slews, problem


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="ps")
    parser.add_argument("--report", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=float, default=1200)
    arguments = parser.parse_args()

    runs = []
    for entry in arguments.mode:
        mode, _, sdc = entry.partition("=")
        if not sdc:
            print(f"FAIL: mode {entry} names no SDC")
            return 1
        runs += [(mode, sdc, corner) for corner in arguments.corner]

    failures = []
    with concurrent.futures.ThreadPoolExecutor(len(runs)) as pool:
        results = list(pool.map(lambda run: measure(arguments, *run), runs))
    with open(arguments.report, "w") as report:
        for mode, corner, slews, problem in results:
            if problem:
                failures.append(f"{mode} {corner}: {problem}")
                continue
            over = sorted(((value, name) for name, value in slews if value > arguments.limit), reverse=True)
            worst_value, worst_name = max((value, name) for name, value in slews)
            line = (f"{mode} {corner}: {len(slews)} clock pins, worst {worst_value:.1f} ps at {worst_name}, "
                    f"{len(over)} over {arguments.limit:g} ps")
            print(line)
            report.write(line + "\n")
            for value, name in over:
                report.write(f"  {name} {value:.1f}\n")
            if over:
                failures.append(f"{mode} {corner}: {len(over)} clock pins over {arguments.limit:g} ps, "
                                f"worst {over[0][0]:.1f} ps at {over[0][1]}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("clock slew check", "failed" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
