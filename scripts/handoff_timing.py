#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

ITEMS = ["setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold"]
CORNERS = {"slow": "SS", "fast": "FF"}
NAME = re.compile(r"^(lsw_port|loden_lsw)_(func|shift)_(slow|typ|fast)\.txt$")
BOUND_PS = 1.0


class CheckError(Exception):
    pass


def read_report(path):
    values = {}
    reads = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            key, _, value = line.partition(" ")
            if not value:
                raise CheckError(f"{path}:{number}: unparsed line {line!r}")
            if key == "read":
                reads.append(value)
            else:
                values[key] = value
    return values, reads


def slack_ps(value, where):
    first = value.split()[0]
    if first == "none":
        raise CheckError(f"{where}: no path")
    try:
        return float(first)
    except ValueError:
        raise CheckError(f"{where}: unparsed slack {value!r}")


# SIGN-OFF FIGURES
# The whole-path items of the run's report, and for inputs the worst of the per-endpoint
# rows whose path starts at an input port.
def signoff_figures(folder, level, mode, corner):
    report = os.path.join(folder, level, "report.json")
    with open(report) as handle:
        items = {item["name"]: item["text"] for item in json.load(handle)["checks"]["slack"]["items"]}
    figures = {}
    for item in ["setup", "hold", "output_setup", "output_hold"]:
        name = f"{item}/{mode}/{corner}"
        if name not in items:
            raise CheckError(f"{report}: no item {name}")
        match = re.match(r"^(-?[0-9.eE+-]+) ns", items[name])
        if not match:
            raise CheckError(f"{report}: unparsed item {name}: {items[name]}")
        figures[item] = float(match.group(1)) * 1000
    table = os.path.join(folder, level, "timing", mode, corner, "sta.tsv")
    inputs = set()
    rows = []
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) > 5 and fields[2] == "input" and fields[5] == "0":
                inputs.add(fields[1])
            elif fields[0] == "slack":
                if len(fields) != 7:
                    raise CheckError(f"{table}: unparsed slack row {line.strip()!r}")
                rows.append(fields)
    for item, side, kind in [("input_setup", "max", "setup"), ("input_hold", "min", "hold")]:
        found = [float(row[4]) * 1000 for row in rows
                 if row[1] == side and row[2] == kind and row[6] in inputs]
        if not found:
            raise CheckError(f"{table}: no {kind} row starts at an input port")
        figures[item] = min(found)
    return figures


def check_reads(reads, allowed, where):
    if not reads:
        raise CheckError(f"{where}: the report names no file that the session read")
    roots = [os.path.realpath(folder) + os.sep for folder in allowed]
    outside = [path for path in reads if not any(os.path.realpath(path).startswith(root) for root in roots)]
    if outside:
        raise CheckError(f"{where}: read files outside {', '.join(allowed)}: {', '.join(outside)}")


def check_sdc(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if re.match(r"^\s*source\b", line) or "at_mean_arrival" in line or "/opt/" in line:
                raise CheckError(f"{path}:{number}: needs a file or helper outside the hand-off: {line.strip()}")


def main():
    parser = argparse.ArgumentParser(description="Judge the hand-off SDC sessions and set them against sign-off.")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--kit", required=True, help="the kit's platform folder, whose Liberty the sessions read")
    parser.add_argument("--also", action="append", default=[], help="a further folder that the sessions may read")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    faults = []
    lines = [f"{'sdc':32} {'item':13} {'hand-off ps':>11} {'reference ps':>12} {'diff ps':>8}"]
    over = 0
    for path in args.reports:
        name = os.path.basename(path)
        match = NAME.match(name)
        try:
            if not match:
                raise CheckError(f"{path}: not a report of a hand-off SDC")
            variant, mode, corner_name = match.groups()
            if corner_name not in CORNERS:
                raise CheckError(f"{path}: corner {corner_name} is not compared")
            corner = CORNERS[corner_name]
            values, reads = read_report(path)
            check_reads(reads, [args.handoff, args.kit] + args.also, path)
            sdc = os.path.join(args.handoff, variant, f"{variant}_{mode}_{corner_name}.sdc")
            check_sdc(sdc)
            for key, wanted in [("mode", mode), ("corner", corner)]:
                if values.get(key) != wanted:
                    raise CheckError(f"{path}: {key} is {values.get(key)}, not {wanted}")
            if int(values.get("clocks", "0")) == 0 or values.get("clocks") != values.get("propagated"):
                raise CheckError(f"{path}: {values.get('clocks')} clocks, {values.get('propagated')} propagated")
            source, _ = read_report(os.path.join(os.path.dirname(path), "source", name))
            differing = sorted(key for key in set(values) | set(source)
                               if key != "sdc" and values.get(key) != source.get(key))
            if differing:
                raise CheckError(f"{path}: differs from the project's own constraints in "
                                 + ", ".join(f"{key} ({values.get(key)} against {source.get(key)})" for key in differing))
            ours = {item: slack_ps(values[item], f"{path} {item}") for item in ITEMS if item in values}
            if set(ours) != set(ITEMS):
                raise CheckError(f"{path}: missing items {sorted(set(ITEMS) - set(ours))}")
            reference = signoff_figures(args.signoff, variant, mode, corner)
            for item in ITEMS:
                diff = ours[item] - reference[item]
                mark = "  over 1 ps" if abs(diff) > BOUND_PS else ""
                over += bool(mark)
                lines.append(f"{name[:-4]:32} {item:13} {ours[item]:11.2f} {reference[item]:12.2f} {diff:8.2f}{mark}")
        except (CheckError, OSError, KeyError, ValueError) as error:
            faults.append(str(error))

    table = os.path.join(args.dir, "comparison.txt")
    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"handoff-timing: {len(args.reports) - len(faults)} of {len(args.reports)} sessions read; "
          f"{over} figures differ from the reference by over {BOUND_PS:g} ps (table in {table})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
