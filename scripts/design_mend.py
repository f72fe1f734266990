#!/usr/bin/env python3
"""Write a revision's design file for its sign-off: the grid search's source beside the symbol timer's, the
bench from the given copy, and the bench runs that reach the mended logic."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the design file of the chain")
    parser.add_argument("--bench-root", help="folder of the bench copy, for a design file whose bench is tb/")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a bench run to add")
    parser.add_argument("--replace", help="plusargs of a bench run that the first added run takes the place of")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    files = design["files"]
    timers = [index for index, name in enumerate(files) if name.endswith("rtl/symbol_timer.sv")]
    if len(timers) != 1:
        sys.exit(f"design_mend: {args.design} lists the symbol timer {len(timers)} times")
    search = files[timers[0]].replace("symbol_timer.sv", "grid_search.sv")
    if search in files:
        sys.exit(f"design_mend: {args.design} already lists {search}")
    files.insert(timers[0] + 1, search)

    bench = design["bench"]
    if args.bench_root:
        if not all(name.startswith("tb/") for name in bench["files"]):
            sys.exit(f"design_mend: the bench of {args.design} is not in tb/")
        bench["files"] = [f"{args.bench_root}/{name}" for name in bench["files"]]
    for index, run in enumerate(args.run):
        if run in bench["plusargs"]:
            sys.exit(f"design_mend: {args.design} already runs {run}")
        if index == 0 and args.replace:
            if args.replace not in bench["plusargs"]:
                sys.exit(f"design_mend: {args.design} has no run {args.replace}")
            bench["plusargs"][bench["plusargs"].index(args.replace)] = run
        else:
            bench["plusargs"].append(run)

    with open(args.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
