#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict

from netlist_reader import NetlistError, elaborate, find_top, read_modules

# LIBERTY
LIBERTY_TOKEN = re.compile(r"""
    (?P<group>\w+)\s*\((?P<argument>[^)]*)\)\s*\{
  | (?P<close>\})
  | \b(?P<key>direction|function)\s*:\s*"?(?P<value>[^";\n]*?)"?\s*;
""", re.VERBOSE)
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.DOTALL)
PIN_GROUPS = ("pin", "bus", "bundle")


class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def kind(self):
        if self.sequential:
            return "register"
        inputs, outputs = self.inputs(), self.outputs()
        if len(outputs) == 1:
            function = self.functions.get(outputs[0], "").replace(" ", "")
            if not inputs and function in ("0", "1"):
                return "tie"
            if inputs == [function]:
                return "buffer"
        return "logic"


def read_liberty(paths, cells):
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = LIBERTY_COMMENT.sub(" ", handle.read())

        stack = []
        cell = None
        found = 0
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("group"):
                group = match.group("group")
                argument = match.group("argument").strip().strip('"')
                stack.append((group, argument))
                if group == "cell":
                    cell = cells.setdefault(argument, LibraryCell(argument))
                    found += 1
                elif group in ("ff", "latch", "ff_bank", "latch_bank") and cell is not None:
                    cell.sequential = True
            elif match.group("close"):
                if not stack:
                    raise NetlistError(f"{path}: unbalanced braces")
                if stack.pop()[0] == "cell":
                    cell = None
            elif cell is not None:
                pins = [argument for group, argument in stack if group in PIN_GROUPS]
                if not pins:
                    continue
                pin = re.sub(r"\[.*$", "", pins[0])
                if match.group("key") == "direction":
                    cell.directions.setdefault(pin, match.group("value"))
                else:
                    cell.functions.setdefault(pin, match.group("value"))
        if stack:
            raise NetlistError(f"{path}: file ends inside group {stack[-1][0]}")
        if not found:
            raise NetlistError(f"{path}: no cell")
    return cells


# HIERARCHY
# Synthesis flattens the level, and the cells it makes up get flat names (_N_, clockgate$_N).
HIERARCHICAL = re.compile(r"[A-Za-z_]\w*(\[\d+\])?\.")


def instance_scopes(instance, collapse=True):
    name = instance[1:] if instance.startswith("\\") else instance
    if collapse:
        name = re.sub(r"\[\d+\]", "[*]", name)
    scopes = name.split(".")[:-1]

    # a generate scope joins the instance below it, so that g_lane[*].u_rx is one unit
    units = []
    index = 0
    while index < len(scopes):
        if scopes[index].endswith("]") and index + 1 < len(scopes):
            units.append(scopes[index] + "." + scopes[index + 1])
            index += 2
        else:
            units.append(scopes[index])
            index += 1
    return tuple(units)


def common_parent(first, second):
    if first is None:
        return second
    if second is None:
        return first
    length = 0
    while length < min(len(first), len(second)) and first[length] == second[length]:
        length += 1
    return first[:length]


def unit_name(path):
    return ".".join(path)


# ATTRIBUTION
# Synthesis names only registers, macros and instantiated cells. Every other cell is
# counted in the smallest unit that holds all the registers and named cells it drives, an
# inverter or buffer on a register's output with that register, and a cell that drives
# only macro pins and output ports with what drives it.
def attribute(design, library, macro_names):
    cells = []
    for cell, instance, pins in design.cells:
        if cell not in library:
            raise NetlistError(f"cell {cell} of {instance} has no Liberty view")
        entry = library[cell]
        for pin in pins:
            if pin not in entry.directions:
                raise NetlistError(f"pin {pin} of {instance} is not in the Liberty view of {cell}")
        named = bool(cell in macro_names or entry.sequential or HIERARCHICAL.match(instance.lstrip("\\")))
        cells.append((cell, instance, pins, entry, named))

    drivers = {}
    loads = defaultdict(list)
    fanout = defaultdict(list)
    fanin = defaultdict(list)
    for index, (cell, instance, pins, entry, _) in enumerate(cells):
        for pin, nets in pins.items():
            for net in nets:
                root = design.find(net)
                if entry.directions[pin] == "output":
                    if root in drivers:
                        raise NetlistError(f"net driven by both {cells[drivers[root]][1]} and {instance}")
                    drivers[root] = index
                    fanout[index].append(root)
                else:
                    loads[root].append(index)
                    fanin[index].append(root)
    input_nets = set()
    for direction, net in design.ports.values():
        root = design.find(net)
        if direction == "input":
            if root in drivers:
                raise NetlistError(f"input port net also driven by {cells[drivers[root]][1]}")
            input_nets.add(root)

    units = {index: instance_scopes(cell[1]) for index, cell in enumerate(cells) if cell[4]}
    for index, (cell, instance, pins, entry, named) in enumerate(cells):
        if named or len(fanin[index]) != 1:
            continue
        driver = drivers.get(fanin[index][0])
        if driver is not None and cells[driver][3].sequential and cell not in macro_names:
            units[index] = units[driver]
    loose = [index for index in range(len(cells)) if index not in units]

    # ORDER OF LOOSE CELLS
    # Loads before drivers, so that each cell is visited after everything it drives.
    pending = dict.fromkeys(loose, 0)
    for index in loose:
        for root in fanout[index]:
            pending[index] += sum(1 for load in loads[root] if load in pending)
    ready = [index for index in loose if pending[index] == 0]
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        for root in fanin[index]:
            driver = drivers.get(root)
            if driver in pending:
                pending[driver] -= 1
                if pending[driver] == 0:
                    ready.append(driver)
    if len(order) != len(loose):
        stuck = next(cells[index][1] for index in loose if pending[index])
        raise NetlistError(f"combinational loop through {stuck}")

    # FORWARD
    forward = {}
    for index in order:
        unit = None
        for root in fanout[index]:
            for load in loads[root]:
                if cells[load][0] in macro_names:
                    continue
                unit = common_parent(unit, units.get(load, forward.get(load)))
        forward[index] = unit

    # BACKWARD
    backward = {}
    for index in reversed(order):
        unit = None
        for root in fanin[index]:
            driver = drivers.get(root)
            if driver is None:
                if root in input_nets:
                    unit = common_parent(unit, ())
                continue
            unit = common_parent(unit, units.get(driver, backward.get(driver)))
        backward[index] = unit

    for index in loose:
        if forward[index] is not None:
            units[index] = forward[index]
        elif backward[index] is not None:
            units[index] = backward[index]
        else:
            units[index] = None
    return cells, units, backward


# TABLE
def displayed(path, depth, splits):
    shown = path[:depth]
    for split in splits:
        if path[:len(split)] == split and len(path) > len(split):
            shown = max(shown, path[:len(split) + 1], key=len)
    return shown


def format_macros(counter):
    return ", ".join(f"{count} ``{name}``" for name, count in sorted(counter.items())) or ""


def relative_command(argv):
    root = os.getcwd() + os.sep
    flow_home = os.environ.get("FLOW_HOME", "").rstrip(os.sep)
    words = []
    for word in argv:
        prefix, equals, value = word.rpartition("=") if word.startswith("--") and "=" in word else ("", "", word)
        if value.startswith(root):
            value = value[len(root):]
        elif flow_home and value.startswith(flow_home + os.sep):
            value = "$FLOW_HOME" + value[len(flow_home):]
        words.append(prefix + equals + value)
    return words


def main():
    parser = argparse.ArgumentParser(description="Standard cells of a synthesized level by unit, as an RST table.")
    parser.add_argument("netlist", help="synthesized netlist of the level")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty files")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty views of register files and partitions")
    parser.add_argument("--top", help="top module, when the file holds more than one")
    parser.add_argument("--depth", type=int, default=2, help="levels of hierarchy in the table")
    parser.add_argument("--split", action="append", default=[], help="unit shown one level deeper than --depth")
    parser.add_argument("--report", help="sign-off report.json whose size figures the totals must equal")
    parser.add_argument("--min-boundary", type=int, default=200,
                        help="smallest group of cells counted in one unit and fed only by another to list")
    parser.add_argument("--out", required=True, help="RST file to write")
    args = parser.parse_args()
    if args.depth < 1:
        parser.error("--depth must be 1 or more")

    try:
        library = read_liberty(args.liberty, {})
        macro_library = read_liberty(args.macro_liberty, {})
        clash = sorted(set(library) & set(macro_library))
        if clash:
            raise NetlistError(f"cells both standard and macro: {', '.join(clash[:5])}")
        library.update(macro_library)

        modules = read_modules([args.netlist])
        top = find_top(modules, args.top)
        design = elaborate(modules, top)
        cells, units, backward = attribute(design, library, set(macro_library))
    except NetlistError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2

    splits = [tuple(instance_scopes(split + ".x")) for split in args.split]
    known = {unit for unit in units.values() if unit is not None}
    for split, text in zip(splits, args.split):
        if not any(path[:len(split)] == split for path in known):
            print(f"ERROR: --split {text} names no unit of {top}", file=sys.stderr)
            return 2

    # COUNTS
    rows = defaultdict(Counter)
    macros = defaultdict(Counter)
    instances = defaultdict(set)
    unplaced = []
    for index, (cell, instance, _, entry, named) in enumerate(cells):
        path = units[index]
        if path is None:
            unplaced.append(instance)
            path = ()
        unit = displayed(path, args.depth, splits)
        if named and unit:
            instances[unit].add(instance_scopes(instance, collapse=False)[:len(unit)])
        if cell in macro_library:
            macros[unit][cell] += 1
        else:
            rows[unit][entry.kind()] += 1

    def standard(counter):
        return counter["register"] + counter["logic"] + counter["buffer"] + counter["tie"]

    def counted(counter):
        return counter["register"] + counter["logic"]

    totals = Counter()
    for counter in rows.values():
        totals.update(counter)
    all_cells = standard(totals)
    size_cells = counted(totals)

    # SIGN-OFF FIGURES
    checked = None
    if args.report:
        try:
            with open(args.report) as handle:
                report = json.load(handle)
            figures = report["checks"]["size"]["figures"]
            signed_size = int(figures["logic_cells"]["value"])
            signed_all = int(figures["synth_cells"]["value"])
            inputs = report["inputs"]
            signed_top = report["top"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"ERROR: cannot read the size figures of {args.report}: {error!r}", file=sys.stderr)
            return 2
        with open(args.netlist, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        problems = []
        if signed_top != top:
            problems.append(f"the report is of {signed_top}, the netlist of {top}")
        if digest not in inputs.values():
            problems.append("the report was made from another netlist (no input has its SHA-256)")
        if signed_size != size_cells:
            problems.append(f"{size_cells} cells counted here, buffers and ties aside, against {signed_size} in the report")
        if signed_all != all_cells:
            problems.append(f"{all_cells} standard cells here against {signed_all} in the report")
        if problems:
            for problem in problems:
                print(f"FAIL: {problem}", file=sys.stderr)
            return 1
        checked = f"{signed_size} cells, buffers and ties aside, and {signed_all} in all"

    # ROWS
    # First-level units by size. A unit with units shown below it has a subtotal row, and
    # its own row holds what is left.
    groups = defaultdict(list)
    for unit in set(rows) | set(macros):
        if unit:
            groups[unit[:1]].append(unit)
    first_level = sorted(groups, key=lambda head: (-sum(counted(rows[unit]) for unit in groups[head]), head))

    table = []

    def add(label, counter, macro_counter):
        share = 100.0 * counted(counter) / size_cells if size_cells else 0.0
        table.append([label, f"{counter['register']:,}", f"{counter['logic']:,}",
                      f"{counter['buffer'] + counter['tie']:,}", f"{counted(counter):,}", f"{share:.1f}",
                      format_macros(macro_counter)])

    def label_of(unit, members):
        count = len(instances[unit])
        text = f"``{unit_name(unit)}``"
        if "[*]" in unit_name(unit) and count > 1:
            text += f" ({count})"
        if any(other[:len(unit)] == unit and other != unit for other in members):
            text += ", own logic"
        return text

    for head in first_level:
        members = sorted(groups[head], key=lambda unit: (-counted(rows[unit]), unit))
        if members == [head]:
            add(label_of(head, members), rows[head], macros[head])
            continue
        subtotal = Counter()
        subtotal_macros = Counter()
        for unit in members:
            subtotal.update(rows[unit])
            subtotal_macros.update(macros[unit])
        add(f"``{unit_name(head)}``, all", subtotal, subtotal_macros)
        for unit in members:
            add(label_of(unit, members), rows[unit], macros[unit])
    add(f"``{top}``, own logic and logic shared by units", rows[()], macros[()])
    total_macros = Counter()
    for counter in macros.values():
        total_macros.update(counter)
    add(f"total of ``{top}``", totals, total_macros)

    # BOUNDARY LOGIC
    # Made-up cells whose inputs all come from one unit but which are counted in another.
    boundary = Counter()
    for index in backward:
        if units[index] is None or not backward[index]:
            continue
        to_unit, from_unit = units[index], backward[index]
        if to_unit[:len(from_unit)] == from_unit or from_unit[:len(to_unit)] == to_unit:
            continue
        boundary[(displayed(to_unit, args.depth, splits), displayed(from_unit, args.depth, splits))] += 1
    listed = [(pair, count) for pair, count in boundary.most_common() if count >= args.min_boundary]

    # OUTPUT
    lines = [".. Generated by make unit-cells, not edited by hand. Command:",
             "   " + " ".join(relative_command(["python3", "scripts/unit_cells.py"] + sys.argv[1:]))]
    if checked:
        lines.append(f"   Totals equal the size figures of the sign-off report ({checked}).")
    lines += ["", ".. list-table::", "   :header-rows: 1", ""]
    header = ["unit", "registers", "other logic", "buffers and ties", "cells counted", "% of level", "macros"]
    for row in [header] + table:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" if value else "     -" for value in row[1:]]
    if listed:
        lines += ["", ".. list-table::", "   :header-rows: 1", "",
                  "   * - counted in", "     - fed only by", "     - cells"]
        for (to_unit, from_unit), count in listed:
            lines += [f"   * - ``{unit_name(to_unit) or top}``", f"     - ``{unit_name(from_unit) or top}``",
                      f"     - {count:,}"]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"netlist: {args.netlist} (top {top}, {len(cells)} leaf cells)")
    print(f"standard cells: {all_cells}, counted: {size_cells}, macros: {sum(total_macros.values())}")
    if unplaced:
        print(f"cells that drive no unit and are driven by none, in the own row of {top}: "
              f"{len(unplaced)} (for example {unplaced[0]})")
    if checked:
        print(f"PASS: totals equal the sign-off size figures of {args.report}")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
