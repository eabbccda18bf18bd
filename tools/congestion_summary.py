#!/usr/bin/env python3
"""Summarises a level's global route: the overflow that each global route of the flow's
route stage left, where the router's congestion reports put it, and the cell density of the
final layout in the same windows, so that crowding by cells can be told from crowding by wires.

    congestion_summary.py --log 5_1_grt.log --report main=congestion.rpt \
        --report last=congestion_post_recover_power.rpt --def 6_final.def \
        --window 20 10

Every global route in the log must end with the router's overflow line, every record of a
report must have its figures and box, and the DEF must place every cell whose master has a
size: anything else is an error (exit 1), never a zero.
"""
import argparse
import collections
import os
import re
import statistics
import sys


def fail(message):
    sys.exit(f"congestion_summary: {message}")


ROUTE = re.compile(r"^global_route\b(.*)$")
OVERFLOW = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)$")
SHORT = re.compile(r"\[INFO GRT-9038\] Overflow.*?: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks")
ADJUST = re.compile(r"\[INFO LPN-0155\] Adjustments of layers: (.*)$")


def read_log(path):
    """The global routes that wrote a congestion report, in order, with the router's verdict."""
    routes = []
    adjustments = None
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = ROUTE.match(line)
            if match and "-congestion_report_file" in match.group(1):
                if current is not None and current["verdict"] is None:
                    fail(f"{path}: a global route has no overflow line before the next one")
                report = re.search(r"-congestion_report_file (\S+)", match.group(1)).group(1)
                current = {"report": report.rsplit("/", 1)[-1], "verdict": None, "short": None}
                routes.append(current)
                continue
            match = ADJUST.search(line)
            if match:
                adjustments = match.group(1)
            match = SHORT.search(line)
            if match and current is not None:
                current["short"] = int(match.group(3))
            match = OVERFLOW.search(line)
            if match and current is not None and current["verdict"] is None:
                current["verdict"] = (int(match.group(1)), int(match.group(2)), match.group(3))
                continue
    if not routes:
        fail(f"{path}: no global route with a congestion report")
    for route in routes:
        if route["verdict"] is None:
            fail(f"{path}: the global route that wrote {route['report']} has no overflow line")
    return adjustments, routes


RECORD = re.compile(r"violation type: (Horizontal|Vertical) congestion\n\s*srcs:[^\n]*\n"
                    r"\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
                    r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def read_report(path):
    with open(path) as handle:
        text = handle.read()
    records = RECORD.findall(text)
    if len(records) != text.count("violation type:"):
        fail(f"{path}: {text.count('violation type:')} records, {len(records)} of them read")
    return [(kind, int(over), (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
            for kind, _capacity, _usage, over, x0, y0, x1, y1 in records]


# The final DEF and the cell sizes are read with the floorplan check's own parser, which
# fails on any statement that it does not know.
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import check_floorplan  # noqa: E402


def read_def(path, port_lef):
    """Cells (masters without a block type) and blocks with their boxes, in microns."""
    try:
        design = check_floorplan.parse_def(path)
        sizes = check_floorplan.read_sizes()
    except check_floorplan.CheckError as error:
        fail(str(error))
    if port_lef:
        with open(port_lef) as handle:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
        if not size:
            fail(f"{port_lef}: no SIZE")
        sizes["lsw_port"] = (float(size.group(1)), float(size.group(2)))
    dbu = design["units"]
    cells, blocks = [], []
    for name, component in design["components"].items():
        master = component["master"]
        if component["place"] is None:
            fail(f"{path}: {name} is not placed")
        if master not in sizes:
            fail(f"{path}: no size for master {master}")
        if master.startswith(("FILLER", "FILL", "DECAP")):
            continue
        x, y, orient, _status = component["place"]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        (blocks if height > 1.0 else cells).append((master, box))
    return [v / dbu for v in design["die"]], cells, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the route stage's global route log")
    parser.add_argument("--report", action="append", default=[], help="LABEL=FILE, a congestion report")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--port-lef", help="the partition's abstract, for the top")
    parser.add_argument("--window", type=float, nargs=2, default=(20.0, 10.0))
    parser.add_argument("--top", type=int, default=6, help="windows listed per report")
    args = parser.parse_args()

    adjustments, routes = read_log(args.log)
    print(f"global routes in {args.log.rsplit('/', 1)[-1]} (capacity adjusted: {adjustments})")
    for route in routes:
        edges, tracks, rest = route["verdict"]
        short = "" if route["short"] is None else f", last pass: {route['short']} edges short of tracks"
        print(f"  {route['report']}: {tracks} tracks over the adjusted capacity on {edges} gcell edges; {rest.rstrip('.')}{short}")

    die, cells, blocks = read_def(args.def_file, args.port_lef)
    width, height = args.window
    area = collections.Counter()
    covered = set()
    for _master, (x0, y0, x1, y1) in cells:
        area[(int(x0 // width), int(y0 // height))] += (x1 - x0) * (y1 - y0)
    for _master, (x0, y0, x1, y1) in blocks:
        for i in range(int(x0 // width), int(x1 // width) + 1):
            for j in range(int(y0 // height), int(y1 // height) + 1):
                covered.add((i, j))
    columns = int((die[2] - die[0]) // width)
    rows = int((die[3] - die[1]) // height)
    free = [(i, j) for i in range(columns) for j in range(rows) if (i, j) not in covered]
    if not free:
        fail("every window holds a block")
    density = {key: 100 * area[key] / (width * height) for key in free}
    values = sorted(density.values())
    print(f"cell density in the {len(free)} whole {width:g} x {height:g} um windows without a block "
          f"(taps counted, fill left out): min {values[0]:.0f}%, median {statistics.median(values):.0f}%, "
          f"max {values[-1]:.0f}%; {len(cells)} cells, {len(blocks)} blocks")

    for item in args.report:
        if "=" not in item:
            fail(f"--report {item}: give LABEL=FILE")
        label, path = item.split("=", 1)
        records = read_report(path)
        by_kind = collections.Counter()
        by_window = collections.Counter()
        for kind, over, x, y in records:
            by_kind[kind] += over
            by_window[(int(x // width), int(y // height))] += over
        total = sum(by_kind.values())
        print(f"{label} ({path.rsplit('/', 1)[-1]}): {total} tracks, horizontal {by_kind['Horizontal']}, "
              f"vertical {by_kind['Vertical']}")
        for (i, j), over in by_window.most_common(args.top):
            share = 100 * over / total if total else 0
            cell = density.get((i, j))
            cell_text = "a block in the window" if cell is None else f"cell density {cell:.0f}%"
            print(f"  x {i * width:g}-{(i + 1) * width:g} um, y {j * height:g}-{(j + 1) * height:g} um: "
                  f"{over} tracks ({share:.0f}%), {cell_text}")


if __name__ == "__main__":
    main()
