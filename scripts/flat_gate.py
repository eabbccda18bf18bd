#!/usr/bin/env python3
import argparse
import os
import re
import sys

import pending_rows

WORDS = ["design", "mode", "corner", "sdc"]
COUNTS = ["partitions", "unannotated_drivers", "sdc_exceptions", "core_clk_registers"]
TIMES = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
         "core_clk_latency_min_ps", "core_clk_latency_max_ps", "core_clk_latency_mean_ps",
         "core_clk_skew_ps", "core_clk_path_skew_setup_ps", "core_clk_path_skew_hold_ps",
         "core_clk_register_skew_setup_ps", "core_clk_register_skew_hold_ps"]
SECTIONS = {
    "run": ["design", "mode", "corner"],
    "netlists and parasitics": ["partitions", "unannotated_drivers"],
    "constraints": ["sdc", "sdc_exceptions", "partition_exceptions"],
    "slack": ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"],
    "worst paths": ["setup_path_1", "hold_path_1"],
    "paths over partition pins": ["crossing_setup_path_1", "crossing_hold_path_1"],
    "core clock": ["core_clk_registers", "core_clk_latency_min_ps", "core_clk_latency_max_ps",
                   "core_clk_latency_mean_ps", "core_clk_skew_ps",
                   "core_clk_path_skew_setup_ps", "core_clk_path_skew_hold_ps",
                   "core_clk_register_skew_setup_ps", "core_clk_register_skew_hold_ps"],
}
REQUIRED = [key for keys in SECTIONS.values() for key in keys]
PATH_KEY = re.compile(r"((?:crossing_)?(?:setup|hold))_path_([1-9]\d*)")
PATH_GROUPS = ["setup", "hold", "crossing_setup", "crossing_hold"]
PARTITION_KEY = re.compile(r"partition_exceptions_(\S+)")
NUMBER = r"[-+]?\d+(?:\.\d+)?"

# Limits on the core clock tree, over both levels.
SKEW_LIMIT_PS = 120.0
LATENCY_LIMIT_PS = 650.0

PENDING_KEY = re.compile(r"flat/(?:(setup|hold)/([^/]+)/([^/]+)|(clock_skew|clock_latency))")


class GateError(Exception):
    pass


def read_report(path, mode, corner, design):
    if not os.path.isfile(path):
        raise GateError(f"missing report {path}")
    report = {}
    paths = {group: {} for group in PATH_GROUPS}
    partition_exceptions = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            key, _, value = line.partition(" ")
            if key == "note" and value:
                continue
            if not value:
                raise GateError(f"{path}:{number}: unparsed line: {line!r}")
            match = PATH_KEY.fullmatch(key)
            if match:
                group, index = match.group(1), int(match.group(2))
                if index in paths[group]:
                    raise GateError(f"{path}:{number}: {key} given twice")
                if value == "none" and index == 1:
                    paths[group][index] = None
                    continue
                fields = value.split()
                if len(fields) != 3 or not re.fullmatch(NUMBER, fields[0]):
                    raise GateError(f"{path}:{number}: unparsed line: {line!r}")
                paths[group][index] = (float(fields[0]), fields[1], fields[2])
                continue
            match = PARTITION_KEY.fullmatch(key)
            if match:
                if not value.isdigit():
                    raise GateError(f"{path}:{number}: {key} {value!r} is not a count")
                if match.group(1) in partition_exceptions:
                    raise GateError(f"{path}:{number}: {key} given twice")
                partition_exceptions[match.group(1)] = int(value)
                continue
            if key not in WORDS + COUNTS + TIMES:
                raise GateError(f"{path}:{number}: unparsed line: {line!r}")
            if key in report:
                raise GateError(f"{path}:{number}: {key} given twice")
            report[key] = value
    for group in paths:
        if 1 in paths[group]:
            report[f"{group}_path_1"] = paths[group][1]
    if partition_exceptions:
        report["partition_exceptions"] = partition_exceptions
    for section, keys in SECTIONS.items():
        missing = [key for key in keys if key not in report]
        if missing:
            raise GateError(f"{path}: missing section {section} ({', '.join(missing)})")

    for key in COUNTS:
        if not report[key].isdigit():
            raise GateError(f"{path}: {key} {report[key]!r} is not a count")
        report[key] = int(report[key])
    for key in TIMES:
        if not re.fullmatch(NUMBER, report[key]):
            raise GateError(f"{path}: {key} {report[key]!r} is not a number")
        report[key] = float(report[key])
    for key, expected in [("design", design), ("mode", mode), ("corner", corner)]:
        if report[key] != expected:
            raise GateError(f"{path}: {key} is {report[key]!r}, not {expected!r}")
    for group in paths:
        indices = sorted(paths[group])
        if indices != list(range(1, len(indices) + 1)):
            raise GateError(f"{path}: {group} paths are numbered {indices}")
    report["paths"] = {group: [paths[group][index] for index in sorted(paths[group])
                               if paths[group][index]] for group in paths}
    return report


def read_pending(path, modes, corners):
    """Figures in ps of the flat rows, by key."""
    waivers = {}
    for number, key, reason in pending_rows.rows(path, "flat gate"):
        if not key.startswith("flat/") or ":" in key:
            continue
        match = PENDING_KEY.fullmatch(key)
        if not match:
            raise GateError(f"{path}:{number}: {key}: not a flat check "
                            f"(flat/setup/MODE/CORNER, flat/hold/MODE/CORNER, flat/clock_skew, flat/clock_latency)")
        if match.group(1) and (match.group(2) not in modes or match.group(3) not in corners):
            raise GateError(f"{path}:{number}: {key}: no such mode and corner")
        figure = re.match(rf"\s*({NUMBER})\s*(ps|ns)\b", reason)
        if not figure:
            raise GateError(f"{path}:{number}: {key}: the reason must begin with its figure in ps or ns")
        value = float(figure.group(1)) * (1000 if figure.group(2) == "ns" else 1)
        if match.group(1) and value >= 0:
            raise GateError(f"{path}:{number}: {key}: a pending slack is negative")
        if match.group(4) and value <= 0:
            raise GateError(f"{path}:{number}: {key}: a pending clock figure is positive")
        if key in waivers:
            raise GateError(f"{path}:{number}: {key} listed twice")
        waivers[key] = value
    return waivers


def judge(reports, waivers):
    faults = []
    notes = []
    used = set()

    # NEVER WAIVED
    for (mode, corner), report in reports.items():
        if report["unannotated_drivers"]:
            faults.append(f"{mode}/{corner}: {report['unannotated_drivers']} loaded drivers without parasitics")
        if not report["partitions"]:
            faults.append(f"{mode}/{corner}: no partition instance")
        if not report["core_clk_registers"]:
            faults.append(f"{mode}/{corner}: no core_clk register")
        counts = report["partition_exceptions"]
        if len(counts) != report["partitions"]:
            faults.append(f"{mode}/{corner}: exception counts for {len(counts)} of "
                          f"{report['partitions']} partition instances")
        if len(set(counts.values())) > 1 or not any(counts.values()):
            listed = ", ".join(f"{instance} {count}" for instance, count in sorted(counts.items()))
            faults.append(f"{mode}/{corner}: partition instances got unequal or no exceptions ({listed})")
        for check in ("setup", "hold"):
            if not report["paths"][f"crossing_{check}"]:
                faults.append(f"{mode}/{corner}: no {check} path over a partition pin")

    # SLACK
    for (mode, corner), report in reports.items():
        for check in ("setup", "hold"):
            slack = report[f"{check}_wns_ps"]
            key = f"flat/{check}/{mode}/{corner}"
            if slack >= 0:
                if key in waivers:
                    notes.append(f"{key} is pending but {check} is met ({slack:g} ps)")
                continue
            worst = report["paths"][check][0] if report["paths"][check] else None
            where = f" ({worst[1]} to {worst[2]})" if worst else ""
            if key not in waivers:
                faults.append(f"{mode}/{corner}: {check} WNS {slack:g} ps{where}, not pending")
            elif slack < waivers[key]:
                faults.append(f"{mode}/{corner}: {check} WNS {slack:g} ps{where}, "
                              f"worse than the pending {waivers[key]:g} ps")
            else:
                used.add(key)
                notes.append(f"{mode}/{corner}: {check} WNS {slack:g} ps, pending at {waivers[key]:g} ps")

    # CORE CLOCK
    for key, field, limit, what in [
            ("flat/clock_skew", "core_clk_skew_ps", SKEW_LIMIT_PS, "core_clk skew"),
            ("flat/clock_latency", "core_clk_latency_max_ps", LATENCY_LIMIT_PS, "core_clk insertion delay")]:
        for (mode, corner), report in reports.items():
            value = report[field]
            if value <= limit:
                continue
            if key not in waivers:
                faults.append(f"{mode}/{corner}: {what} {value:g} ps over {limit:g} ps, not pending")
            elif value > waivers[key]:
                faults.append(f"{mode}/{corner}: {what} {value:g} ps, worse than the pending {waivers[key]:g} ps")
            else:
                used.add(key)
                notes.append(f"{mode}/{corner}: {what} {value:g} ps over {limit:g} ps, "
                             f"pending at {waivers[key]:g} ps")
        if key in waivers and key not in used:
            notes.append(f"{key} is pending but every {what} is within {limit:g} ps")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing reports against the pending list.")
    parser.add_argument("--dir", required=True, help="folder with MODE/CORNER/report.txt")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        reports = {}
        for mode in args.modes:
            for corner in args.corners:
                path = os.path.join(args.dir, mode, corner, "report.txt")
                reports[mode, corner] = read_report(path, mode, corner, args.design)
        waivers = read_pending(args.pending, args.modes, args.corners)
    except GateError as error:
        print(f"flat gate: FAIL: {error}")
        return 1

    for (mode, corner), report in reports.items():
        print(f"flat gate {mode}/{corner}: setup WNS {report['setup_wns_ps']:g} ps "
              f"(TNS {report['setup_tns_ps']:g}), hold WNS {report['hold_wns_ps']:g} ps "
              f"(TNS {report['hold_tns_ps']:g}), core_clk latency {report['core_clk_latency_min_ps']:g} "
              f"to {report['core_clk_latency_max_ps']:g} ps (mean {report['core_clk_latency_mean_ps']:g}), "
              f"skew {report['core_clk_skew_ps']:g} ps over {report['core_clk_registers']} registers, "
              f"{report['core_clk_path_skew_setup_ps']:g} ps on timed paths, at clock gate enables "
              f"({report['core_clk_register_skew_setup_ps']:g} ps between registers)")
        for check in ("setup", "hold"):
            crossing = report["paths"][f"crossing_{check}"]
            if crossing:
                print(f"  worst {check} over a partition pin: {crossing[0][0]:g} ps, "
                      f"{crossing[0][1]} to {crossing[0][2]}")
    faults, notes = judge(reports, waivers)
    for note in notes:
        print(f"  note: {note}")
    for fault in faults:
        print(f"  fault: {fault}")
    print(f"flat gate: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
