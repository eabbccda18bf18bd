#!/usr/bin/env python3
import argparse
import os
import sys

CHECKS = {"setup": ("max", "SS"), "hold": ("min", "FF")}


def rows(folder, mode, corner, side):
    table = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    found = []
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                raise ValueError(f"{table}:{number}: unparsed slack row")
            found.append((float(fields[4]) * 1000, mode, fields[6], fields[5], fields[2]))
    if not found:
        raise ValueError(f"{table}: no {side} slack rows")
    return found


def main():
    parser = argparse.ArgumentParser(description="Worst setup paths at SS and hold paths at FF of a sign-off run.")
    parser.add_argument("run", help="the run's folder, holding timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    try:
        for check, (side, corner) in CHECKS.items():
            found = []
            for mode in args.modes:
                found += rows(args.run, mode, corner, side)
            found.sort(key=lambda row: row[0])
            print(f"{check} at {corner}")
            print(f"  {'slack ps':>9}  {'mode':5}  start -> end")
            for slack, mode, start, end, kind in found[:args.count]:
                print(f"  {slack:9.2f}  {mode:5}  {start} -> {end}" + ("" if kind == check else f"  ({kind})"))
    except (OSError, ValueError) as error:
        print(f"worst paths: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
