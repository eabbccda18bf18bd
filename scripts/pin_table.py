#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITION = "lsw_port"
PAIRS = [(f"u_port{k}", f"u_port{k + 4}") for k in range(4)]
WEST_ORIENT = "N"
EAST_ORIENT = "FN"
LANE_PORT = re.compile(r"^phy(\d+)_(.+)$")
LANE_CONTROL = re.compile(r"^lane(\d+)_(clk|rst_n)$")

# Cells that the top's flow puts into a wire (input, output, repair and tree buffers,
# inverters). A trace crosses them from pin A to pin Y.
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
PASS_PINS = {"A", "Y"}

BITS_PER_ROW = 8


class InputError(Exception):
    pass


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


# DEF READER
# Statements of the sections that are read must parse, every section that is opened must
# close, and the number of statements must match the section's header.
def read_def(path, sections):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    design = {"path": path, "name": None, "units": None, "die": None,
              "pins": {}, "components": {}, "nets": {}}
    counts = {}
    seen = set()
    section = None
    statement = []
    keep_net_tail = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                head = words[0]
                if head == "DESIGN":
                    design["name"] = words[1]
                elif head == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit():
                        raise InputError(f"{path}:{number}: cannot read UNITS")
                    design["units"] = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    if len(numbers) != 4:
                        raise InputError(f"{path}:{number}: cannot read DIEAREA")
                    design["die"] = tuple(numbers)
                elif head == "END" and len(words) > 1 and words[1] == "DESIGN":
                    section = "ended"
                elif len(words) >= 3 and words[-1] == ";" and words[1].isdigit() and head.isupper():
                    section = head
                    counts[section] = [int(words[1]), 0]
                    seen.add(section)
                continue
            if section == "ended":
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if statement:
                    raise InputError(f"{path}:{number}: {section} ends inside a statement")
                expected, found = counts[section]
                if section in sections and expected != found:
                    raise InputError(f"{path}: {section} announces {expected} statements, {found} read")
                section = None
                continue
            if section not in sections:
                continue
            if section == "NETS" and not statement and words[0] == "-":
                counts[section][1] += 1
                statement = words
                keep_net_tail = True
            elif not statement:
                if words[0] != "-":
                    raise InputError(f"{path}:{number}: unexpected line in {section}")
                counts[section][1] += 1
                statement = words
                keep_net_tail = False
            elif section != "NETS" or keep_net_tail:
                statement = statement + words
            if section == "NETS" and keep_net_tail and "+" in statement:
                statement = statement[:statement.index("+")] + [";"] * (words[-1] == ";")
                keep_net_tail = False
            if words[-1] == ";":
                store_statement(design, section, statement, f"{path}:{number}")
                statement = []
    if section not in (None, "ended"):
        raise InputError(f"{path}: ends inside {section}")
    for name in ("name", "units", "die"):
        if design[name] is None:
            raise InputError(f"{path}: no {name.upper() if name != 'name' else 'DESIGN'} statement")
    for wanted in sections:
        if wanted not in seen:
            raise InputError(f"{path}: no {wanted} section")
    return design


def store_statement(design, section, words, where):
    if words[-1] == ";":
        words = words[:-1]
    if len(words) < 2:
        raise InputError(f"{where}: empty {section} statement")
    if section == "PINS":
        design["pins"][words[1]] = parse_pin(words, where)
    elif section == "COMPONENTS":
        design["components"][words[1]] = parse_component(words, where)
    elif section == "NETS":
        design["nets"][words[1]] = parse_connections(words[2:], where)


def parse_pin(words, where):
    pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": [], "place": None}
    index = 2
    try:
        while index < len(words):
            if words[index] != "+":
                raise InputError(f"{where}: pin {words[1]}: unexpected '{words[index]}'")
            key = words[index + 1]
            if key == "NET":
                pin["net"] = words[index + 2]
                index += 3
            elif key in ("DIRECTION", "USE"):
                pin[key.lower()] = words[index + 2]
                index += 3
            elif key == "SPECIAL":
                index += 2
            elif key == "PORT":
                index += 2
            elif key == "LAYER":
                if words[index + 3] != "(" or words[index + 6:index + 8] != [")", "("] or words[index + 10] != ")":
                    raise InputError(f"{where}: pin {words[1]}: cannot read LAYER shape")
                rect = tuple(int(w) for w in words[index + 4:index + 6] + words[index + 8:index + 10])
                pin["shapes"].append((words[index + 2], rect))
                index += 11
            elif key in ("FIXED", "PLACED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise InputError(f"{where}: pin {words[1]}: cannot read placement")
                x, y = int(words[index + 3]), int(words[index + 4])
                orientation = words[index + 6]
                if pin["place"] is not None:
                    raise InputError(f"{where}: pin {words[1]}: more than one placement")
                pin["place"] = (x, y, orientation)
                index += 7
            else:
                raise InputError(f"{where}: pin {words[1]}: unknown key {key}")
    except (IndexError, ValueError):
        raise InputError(f"{where}: pin {words[1]}: cannot parse")
    if pin["place"] is None or not pin["shapes"]:
        raise InputError(f"{where}: pin {words[1]} has no placement or no shape")
    if pin["direction"] is None:
        raise InputError(f"{where}: pin {words[1]} has no DIRECTION")
    return pin


def parse_component(words, where):
    if len(words) < 3:
        raise InputError(f"{where}: cannot read component")
    component = {"master": words[2], "place": None}
    if "+" in words:
        index = words.index("+")
        for position in range(index, len(words) - 1):
            if words[position] == "+" and words[position + 1] in ("FIXED", "PLACED", "COVER"):
                try:
                    x, y = int(words[position + 3]), int(words[position + 4])
                    component["place"] = (x, y, words[position + 6])
                except (IndexError, ValueError):
                    raise InputError(f"{where}: component {words[1]}: cannot read placement")
    return component


def parse_connections(words, where):
    connections = []
    index = 0
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise InputError(f"{where}: cannot read the connections of net")
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    return connections


# LEF READER
def read_lef(path, macro):
    if not os.path.isfile(path):
        raise InputError(f"missing LEF {path}")
    units = None
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    obstruction = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "DATABASE" and words[1] == "MICRONS":
                units = int(words[2])
            elif words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", macro]:
                inside = False
            elif obstruction:
                obstruction = words[0] != "END"
            elif words[0] == "OBS":
                obstruction = True
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                try:
                    pin["shapes"].append((layer, tuple(float(w) for w in words[1:5])))
                except ValueError:
                    raise InputError(f"{where}: cannot read RECT")
            elif words[0] == "END" and pin is not None and len(words) == 2:
                pin = None
    if units is None or size is None or not pins:
        raise InputError(f"{path}: no units, size or pins for macro {macro}")
    scale = lambda value: round(value * units)
    for pin in pins.values():
        pin["shapes"] = [(layer, tuple(scale(v) for v in rect)) for layer, rect in pin["shapes"]]
    return {"units": units, "size": (scale(size[0]), scale(size[1])), "pins": pins}


# GEOMETRY
def orient_point(x, y, orientation, width, height):
    """Point of a cell's own frame in the frame of the level above, from the placed corner."""
    table = {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FW": (y, x), "FE": (height - y, width - x),
    }
    if orientation not in table:
        raise InputError(f"unknown orientation {orientation}")
    return table[orientation]


def pin_rects(pin):
    """Shapes of a DEF pin in the design's frame."""
    x, y, orientation = pin["place"]
    rects = []
    for layer, (x1, y1, x2, y2) in pin["shapes"]:
        corners = [orient_point(px, py, orientation, 0, 0) for px, py in ((x1, y1), (x2, y2))]
        xs = sorted(cx for cx, _ in corners)
        ys = sorted(cy for _, cy in corners)
        rects.append((layer, (x + xs[0], y + ys[0], x + xs[1], y + ys[1])))
    return rects


def centre(rect):
    x1, y1, x2, y2 = rect
    return (x1 + x2) / 2, (y1 + y2) / 2


def side_of(rect, die):
    x1, y1, x2, y2 = rect
    left, bottom, right, top = die
    touching = [name for name, hit in (("west", x1 == left), ("east", x2 == right),
                                        ("south", y1 == bottom), ("north", y2 == top)) if hit]
    return touching[0] if len(touching) == 1 else None


def partition_pins(design):
    """Signal pins of the partition: name to (side, layer, x, y) in its own frame."""
    pins = {}
    supplies = {}
    for name, pin in design["pins"].items():
        rects = pin_rects(pin)
        if pin["use"] in ("POWER", "GROUND"):
            supplies[name] = (pin, rects)
            continue
        if len(rects) != 1:
            raise InputError(f"{design['path']}: signal pin {name} has {len(rects)} shapes")
        layer, rect = rects[0]
        side = side_of(rect, design["die"])
        if side is None:
            raise InputError(f"{design['path']}: pin {name} is on no single edge of the die")
        x, y = centre(rect)
        pins[name] = {"side": side, "layer": layer, "x": x, "y": y, "direction": pin["direction"]}
    return pins, supplies


def microns(value, units):
    return f"{value / units:.3f}"


def shapes_text(rects, units):
    first = sorted(rects)[0]
    x, y = centre(first[1])
    more = f" and {len(rects) - 1} more" if len(rects) > 1 else ""
    return f"{first[0]} at ({microns(x, units)}, {microns(y, units)}){more}"


# SDC READER
# A small reader of the commands that the project's SDC files use. A command or option
# that it does not know stops the run, so that no budget is read wrongly.
class Ports:
    def __init__(self, names):
        self.names = names


class ClockArrival:
    def __init__(self, clock):
        self.clock = clock


class Other:
    def __init__(self, text):
        self.text = text


IGNORED_COMMANDS = {"set_clock_uncertainty", "set_timing_derate", "set_load", "set_driving_cell"}


def tcl_words(text, where):
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
            continue
        # Expansion of a list into words, as in {*}$lane_outside
        if text.startswith("{*}", index):
            index += 3
            char = text[index]
        if char in "{[":
            close = "}" if char == "{" else "]"
            depth = 0
            for end in range(index, len(text)):
                if text[end] == char:
                    depth += 1
                elif text[end] == close:
                    depth -= 1
                    if depth == 0:
                        break
            else:
                raise InputError(f"{where}: unbalanced {char}")
            kind = "braced" if char == "{" else "command"
            words.append((kind, text[index + 1:end]))
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(("bare", text[index:end]))
            index = end
    return words


def glob_regex(pattern):
    return re.compile("^" + "".join(".*" if c == "*" else "." if c == "?" else re.escape(c)
                                    for c in pattern) + "$")


class SdcReader:
    def __init__(self, port_names, directions):
        self.port_names = port_names
        self.directions = directions
        self.variables = {}
        self.files = []
        self.budgets = {}

    def entry(self, port):
        return self.budgets.setdefault(port, {"input": [], "output": [], "max_delay": [],
                                              "no_hold": False, "case": None, "clock": None})

    def read(self, path):
        path = os.path.abspath(path)
        if not os.path.isfile(path):
            raise InputError(f"missing SDC {path}")
        self.files.append(path)
        text = open(path).read()
        command = ""
        start = None
        for number, line in enumerate(text.split("\n"), 1):
            if not command and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if start is None:
                start = number
            command += (" " if command else "") + line.strip()
            if command.count("{") == command.count("}") and command.count("[") == command.count("]"):
                self.run(command, path, f"{path}:{start}")
                command = ""
                start = None
        if command:
            raise InputError(f"{path}:{start}: command does not close")

    def value(self, word, path, where):
        kind, text = word
        if kind == "braced":
            return text
        if kind == "command":
            return self.evaluate(text, path, where)
        for variable in re.findall(r"\$(\w+)", text):
            if variable not in self.variables:
                raise InputError(f"{where}: unknown variable ${variable}")
        if re.fullmatch(r"\$\w+", text):
            return self.variables[text[1:]]
        return re.sub(r"\$(\w+)", lambda match: str(self.variables[match.group(1)]), text)

    def match_ports(self, patterns, where):
        names = []
        for pattern in patterns.split():
            regex = glob_regex(pattern)
            found = [name for name in self.port_names if regex.match(name)]
            if not found:
                raise InputError(f"{where}: get_ports {pattern} matches no partition pin")
            names += found
        return Ports(names)

    def evaluate(self, text, path, where):
        words = tcl_words(text, where)
        head = words[0][1]
        arguments = [self.value(word, path, where) for word in words[1:]]
        if head == "get_ports":
            if len(arguments) != 1 or not isinstance(arguments[0], str):
                raise InputError(f"{where}: cannot read get_ports")
            return self.match_ports(arguments[0], where)
        if head == "at_mean_arrival":
            return ClockArrival(arguments[0])
        if head == "info" and arguments == ["script"]:
            return path
        if head == "file" and arguments[0] in ("dirname", "normalize"):
            return os.path.dirname(arguments[1]) if arguments[0] == "dirname" else os.path.abspath(arguments[1])
        if head in ("get_clocks", "get_cells", "get_lib_cells", "all_registers", "all_clocks",
                    "all_inputs", "all_outputs"):
            return Other(f"[{text}]")
        raise InputError(f"{where}: unknown command [{head}]")

    def run(self, text, path, where):
        words = tcl_words(text, where)
        head = words[0][1]
        arguments = [self.value(word, path, where) for word in words[1:]]
        if head == "set":
            self.variables[words[1][1]] = arguments[1]
        elif head == "source":
            # A file outside the constraints folder holds procedures only (at_mean_arrival).
            target = arguments[0]
            if target.startswith(os.path.dirname(self.files[0])):
                self.read(target)
        elif head in IGNORED_COMMANDS:
            pass
        elif head == "create_clock":
            options, targets = self.options(arguments, {"-name": 1, "-period": 1, "-waveform": 1}, where)
            port = self.single_ports(targets, where)
            for name in port.names:
                self.entry(name)["clock"] = (options["-name"], float(options["-period"]))
        elif head in ("set_input_delay", "set_output_delay"):
            self.delay(head.split("_")[1], arguments, where)
        elif head == "set_max_delay":
            options, targets = self.options(arguments, {"-from": 1, "-to": 1, "-through": 1,
                                                        "-ignore_clock_latency": 0}, where)
            if len(targets) != 1:
                raise InputError(f"{where}: set_max_delay needs one value")
            start = options.get("-from")
            if isinstance(start, Ports):
                end = options.get("-to")
                end_text = "registers" if isinstance(end, Other) and "all_registers" in end.text else \
                    "any end" if end is None else "named ends"
                for name in start.names:
                    self.entry(name)["max_delay"].append((float(targets[0]), end_text))
        elif head == "set_false_path":
            options, targets = self.options(arguments, {"-from": 1, "-to": 1, "-through": 1,
                                                        "-hold": 0, "-setup": 0}, where)
            if targets:
                raise InputError(f"{where}: set_false_path with a bare argument")
            start = options.get("-from")
            if isinstance(start, Ports):
                if "-hold" not in options or "-to" in options or "-through" in options:
                    raise InputError(f"{where}: only -hold from pins is read")
                for name in start.names:
                    self.entry(name)["no_hold"] = True
        elif head == "set_case_analysis":
            if len(arguments) != 2 or not isinstance(arguments[1], Ports):
                raise InputError(f"{where}: cannot read set_case_analysis")
            for name in arguments[1].names:
                self.entry(name)["case"] = arguments[0]
        else:
            raise InputError(f"{where}: unknown command {head}")

    def options(self, arguments, known, where):
        options = {}
        rest = []
        index = 0
        while index < len(arguments):
            argument = arguments[index]
            if isinstance(argument, str) and argument.startswith("-") and not re.fullmatch(r"-?[\d.]+", argument):
                if argument not in known:
                    raise InputError(f"{where}: unknown option {argument}")
                options[argument] = arguments[index + 1] if known[argument] else True
                index += 1 + known[argument]
            else:
                rest.append(argument)
                index += 1
        return options, rest

    def single_ports(self, targets, where):
        if len(targets) != 1 or not isinstance(targets[0], Ports):
            raise InputError(f"{where}: expected one port list")
        return targets[0]

    def delay(self, kind, arguments, where):
        clock = None
        bound = None
        add = False
        ports = None
        value = None
        for argument in arguments:
            if isinstance(argument, ClockArrival):
                clock = argument.clock
            elif isinstance(argument, Ports):
                ports = argument
            elif argument in ("-max", "-min"):
                bound = argument[1:]
            elif argument == "-add_delay":
                add = True
            elif isinstance(argument, str) and re.fullmatch(r"-?[\d.]+", argument):
                value = float(argument)
            else:
                raise InputError(f"{where}: cannot read set_{kind}_delay argument {argument}")
        if clock is None or ports is None or value is None or bound is None:
            raise InputError(f"{where}: set_{kind}_delay needs a clock, a bound, a value and ports")
        for name in ports.names:
            wanted = "INPUT" if kind == "input" else "OUTPUT"
            if self.directions[name] != wanted:
                raise InputError(f"{where}: {kind} delay on {self.directions[name].lower()} pin {name}")
            entry = self.entry(name)
            if not add:
                entry[kind] = [item for item in entry[kind] if item[0] != clock or item[1] != bound]
            entry[kind].append((clock, bound, value))


def number(value):
    return f"{value:g}"


def budget_text(name, entry):
    parts = []
    for kind in ("input", "output"):
        for clock in sorted({item[0] for item in entry[kind]}):
            bounds = {item[1]: item[2] for item in entry[kind] if item[0] == clock}
            if set(bounds) != {"min", "max"}:
                raise InputError(f"pin {name}: {kind} delay on {clock} lacks a min or a max bound")
            parts.append((f"{number(bounds['min'])} to {number(bounds['max'])}", clock))
    return parts


def special_text(entry):
    parts = []
    if entry["clock"]:
        parts.append(f"clock {entry['clock'][0]}, period {number(entry['clock'][1])} ps")
    for value, end in entry["max_delay"]:
        parts.append(f"max delay {number(value)} ps to {end}")
    if entry["no_hold"]:
        parts.append("no hold check")
    if entry["case"] is not None:
        parts.append(f"held at {entry['case']}")
    return ", ".join(parts)


# PIN TABLE
def pin_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_pins(pins, budgets):
    """Runs of bus bits with consecutive indices on one side at one depth, in step along it."""
    buses = {}
    for name, pin in pins.items():
        base, bit = pin_key(name)
        buses.setdefault(base, []).append((bit, name))
    groups = []
    for base, bits in buses.items():
        bits.sort(key=lambda item: -1 if item[0] is None else item[0])
        run = []
        for bit, name in bits:
            if run:
                last_bit, last_name = run[-1]
                same = (bit is not None and last_bit is not None and bit == last_bit + 1
                        and pins[name]["side"] == pins[last_name]["side"]
                        and pins[name]["x"] == pins[last_name]["x"]
                        and budgets[name] == budgets[last_name])
                if same and len(run) > 1:
                    step = pins[run[-1][1]]["y"] - pins[run[-2][1]]["y"]
                    same = (pins[name]["y"] - pins[last_name]["y"]) * step > 0
                if not same:
                    groups.append((base, run))
                    run = []
            run.append((bit, name))
        groups.append((base, run))
    side_order = {"north": 0, "west": 1, "east": 2, "south": 3}
    groups.sort(key=lambda group: (side_order[pins[group[1][0][1]]["side"]],
                                   -max(pins[name]["y"] for _, name in group[1])))
    return groups


def group_name(base, run):
    if run[0][0] is None:
        return base
    if len(run) == 1:
        return f"{base}[{run[0][0]}]"
    return f"{base}[{run[0][0]}:{run[-1][0]}]"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + cell).rstrip())
    lines.append("")
    return lines


def read_modes(specs, pins, directions, sdc_folder):
    modes = {}
    files = set()
    for spec in specs:
        if "=" not in spec:
            raise InputError(f"--sdc takes MODE=FILE, not {spec}")
        mode, path = spec.split("=", 1)
        reader = SdcReader(sorted(pins), directions)
        reader.read(path)
        modes[mode] = reader
        files.update(reader.files)
    if sdc_folder:
        for name in sorted(os.listdir(sdc_folder)):
            path = os.path.abspath(os.path.join(sdc_folder, name))
            if name.endswith(".sdc") and path not in files:
                raise InputError(f"{path} is read by no mode")
    return modes


def write_table(arguments):
    design = read_def(arguments.def_file, {"PINS"})
    if design["name"] != PARTITION:
        raise InputError(f"{arguments.def_file}: design {design['name']}, expected {PARTITION}")
    units = design["units"]
    pins, supplies = partition_pins(design)
    directions = {name: pin["direction"] for name, pin in pins.items()}
    modes = read_modes(arguments.sdc, pins, directions, arguments.sdc_folder)
    mode_names = list(modes)

    # BUDGETS
    budgets = {}
    specials = {}
    uncovered = []
    for name in pins:
        texts = {}
        for mode, reader in modes.items():
            entry = reader.budgets.get(name)
            texts[mode] = budget_text(name, entry) if entry else []
        first = texts[mode_names[0]]
        if any(texts[mode] != first for mode in mode_names):
            raise InputError(f"pin {name}: port budget differs between modes {mode_names}")
        treatment = {mode: special_text(reader.entry(name)) for mode, reader in modes.items()}
        if first:
            extra = [f"{text} in {mode}" for mode, text in treatment.items() if text]
            budgets[name] = tuple(first) + (((" and ".join(extra)), ""),) * bool(extra)
            continue

        # Only clock, reset and scan control pins may go without a budget, and every mode
        # must then give them a clock, a bound or a constant.
        if all(reader.entry(name)["clock"] for reader in modes.values()):
            kind = "clock"
        elif re.search(r"rst|reset", name):
            kind = "reset"
        elif name.startswith("scan"):
            kind = "scan control"
        else:
            kind = None
        if kind is None or not all(treatment.values()):
            uncovered.append(name)
            continue
        budgets[name] = ()
        specials[name] = (kind, treatment)
    if uncovered:
        for name in sorted(uncovered):
            print(f"pin {name}: no budget, and not a clock, reset or scan control pin that every mode "
                  "constrains otherwise", file=sys.stderr)
        return 1

    # MAIN TABLE
    groups = group_pins(pins, budgets)
    side_x = {}
    rows = []
    for base, run in groups:
        names = [name for _, name in run]
        first = pins[names[0]]
        side_x.setdefault(first["side"], set()).add(first["x"])
        ys = [pins[name]["y"] for name in names]
        layers = sorted({pins[name]["layer"] for name in names})
        position = microns(ys[0], units) if len(ys) == 1 else \
            f"{microns(ys[0], units)} to {microns(ys[-1], units)}"
        budget = budgets[names[0]]
        if budget:
            budget_cell = ", ".join(text for text, _ in budget)
            clock_cell = ", ".join(clock for _, clock in budget if clock)
        else:
            budget_cell = "see below"
            clock_cell = modes[mode_names[0]].entry(names[0])["clock"][0] if modes[mode_names[0]].entry(names[0])["clock"] else ""
        rows.append([f"``{group_name(base, run)}``", first["direction"].lower(), first["side"],
                     ", ".join(layers), position, budget_cell, clock_cell])
    for name, (pin, rects) in sorted(supplies.items()):
        layers = sorted({layer for layer, _ in rects})
        ys = sorted((centre(rect)[1] for _, rect in rects), reverse=True)
        steps = {round(ys[i] - ys[i + 1]) for i in range(len(ys) - 1)}
        if len(steps) > 1:
            raise InputError(f"supply pin {name}: straps at uneven pitch")
        xs = sorted({rect[0] for _, rect in rects}), sorted({rect[2] for _, rect in rects})
        position = f"{microns(ys[0], units)} to {microns(ys[-1], units)}, {len(ys)} straps"
        if steps:
            position += f" at {microns(steps.pop(), units)}"
        span = f"straps, x {microns(min(xs[0]), units)} to {microns(max(xs[1]), units)}"
        rows.append([f"``{name}``", pin["use"].lower(), span, ", ".join(layers), position, "see below", ""])
        specials[name] = ("supply", {mode: "not timed" for mode in mode_names})

    command = ["python3", relative(__file__), "table", "--def", relative(arguments.def_file)]
    for spec in arguments.sdc:
        mode, path = spec.split("=", 1)
        command += ["--sdc", f"{mode}={relative(path)}"]
    if arguments.sdc_folder:
        command += ["--sdc-folder", relative(arguments.sdc_folder)]
    command += ["--out", relative(arguments.out)]
    width, height = design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]
    lines = [
        f".. Generated by {relative(__file__)} from the final DEF of {PARTITION} and its mode SDC files.",
        "   Do not edit. Remake it with make pin-table, which runs:",
        "   " + " ".join(command),
        "",
        f"The partition is {microns(width, units)} x {microns(height, units)} um and has "
        f"{len(pins) + len(supplies):,} pins: {len(pins):,} signal pins "
        f"({sum(p['side'] == 'west' for p in pins.values()):,} on the west edge, "
        f"{sum(p['side'] == 'east' for p in pins.values()):,} on the east edge) and "
        f"{len(supplies)} supply pins. Positions are pin centres in the partition's own frame "
        "(R0, origin at the lower left corner), in um. "
        + " ".join(f"Every {side} pin is centred at x = {microns(min(side_x[side]), units)}."
                   for side in ("west", "east", "south", "north") if len(side_x.get(side, ())) == 1)
        + " Budgets are input or output delays in ps, counted from the mean clock arrival at the "
        f"partition's own registers, and are the same in the {' and '.join(mode_names)} modes.",
        "",
    ]
    lines += list_table("Partition pins", ["pin", "direction", "side", "layer", "y (um)",
                                           "budget (ps)", "clock"], rows, [22, 9, 9, 7, 20, 12, 10])

    # PINS WITHOUT A BUDGET
    special_rows = []
    for name in sorted(specials, key=lambda n: (n in supplies, n)):
        kind, treatment = specials[name]
        special_rows.append([f"``{name}``", kind] + [treatment[mode] for mode in mode_names])
    lines += list_table("Pins without a port budget", ["pin", "kind"] + [f"{mode} mode" for mode in mode_names],
                        special_rows)

    # BIT POSITIONS
    bit_rows = []
    for base, run in groups:
        if len(run) < 2:
            continue
        for start in range(0, len(run), BITS_PER_ROW):
            chunk = run[start:start + BITS_PER_ROW]
            cells = [f"{microns(pins[name]['y'], units)} {pins[name]['layer']}" for _, name in chunk]
            label = group_name(base, chunk)
            bit_rows.append([f"``{label}``"] + cells + [""] * (BITS_PER_ROW - len(cells)))
    lines += [
        "Each row below gives the y position and layer of up to eight bits of a bus, from the "
        "lowest bit of the row.",
        "",
    ]
    lines += list_table("Bus bit positions (um)", ["bits"] + [f"+{i}" for i in range(BITS_PER_ROW)], bit_rows)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"pin table: {len(pins) + len(supplies)} pins ({len(pins)} signal, {len(supplies)} supply) "
          f"in {len(rows)} rows, {len(specials)} without a port budget, written to {relative(arguments.out)}")
    return 0


# PIN CHECK
def trace(top, start_net, pass_through):
    """Partition pins reached from a top net through buffers and inverters."""
    reached = set()
    seen = {start_net}
    queue = [start_net]
    while queue:
        net = queue.pop()
        for instance, pin in top["nets"].get(net, []):
            if instance == "PIN":
                continue
            master = top["components"].get(instance, {}).get("master", "")
            if master == PARTITION:
                reached.add((instance, pin))
            elif PASS_CELLS.match(master) and pin in PASS_PINS:
                for other in pass_through.get(instance, []):
                    if other not in seen:
                        seen.add(other)
                        queue.append(other)
    return reached


def check(arguments):
    tolerance = arguments.tolerance
    port = read_def(arguments.port_def, {"PINS"})
    top = read_def(arguments.top_def, {"PINS", "COMPONENTS", "NETS"})
    lef = read_lef(arguments.port_lef, PARTITION)
    if port["name"] != PARTITION:
        raise InputError(f"{arguments.port_def}: design {port['name']}, expected {PARTITION}")
    if port["units"] != top["units"] or lef["units"] != top["units"]:
        raise InputError("the partition DEF, its LEF and the top DEF use different units")
    units = top["units"]
    misses = []
    pins, _ = partition_pins(port)
    width, height = port["die"][2] - port["die"][0], port["die"][3] - port["die"][1]

    # ABSTRACT AGAINST DEF
    # The top was built against the LEF, so the two must agree before the DEF is trusted.
    if lef["size"] != (width, height):
        misses.append(f"abstract: LEF size {lef['size']} differs from the DEF die {(width, height)}")
    for name, pin in port["pins"].items():
        lef_pin = lef["pins"].get(name)
        if lef_pin is None:
            misses.append(f"abstract: {name} is in the DEF but not in the LEF")
            continue
        if sorted(pin_rects(pin)) != sorted(lef_pin["shapes"]):
            misses.append(f"abstract: {name} differs, DEF {shapes_text(pin_rects(pin), units)}, "
                          f"LEF {shapes_text(lef_pin['shapes'], units)}")
    for name in sorted(set(lef["pins"]) - set(port["pins"])):
        misses.append(f"abstract: {name} is in the LEF but not in the DEF")

    # INSTANCES
    instances = {name: component for name, component in top["components"].items()
                 if component["master"] == PARTITION}
    expected = {name for pair in PAIRS for name in pair}
    if set(instances) != expected:
        raise InputError(f"{arguments.top_def}: {PARTITION} instances {sorted(instances)}, "
                         f"expected {sorted(expected)}")
    for name, component in instances.items():
        if component["place"] is None:
            raise InputError(f"{arguments.top_def}: {name} is not placed")

    def placed(instance, pin_name):
        x0, y0, orientation = instances[instance]["place"]
        pin = pins[pin_name]
        x, y = orient_point(pin["x"], pin["y"], orientation, width, height)
        return x0 + x, y0 + y

    # MIRRORED PAIRS
    spine = sorted(name for name, pin in pins.items() if pin["side"] == "east")
    pair_misses = 0
    for west, east in PAIRS:
        for instance, wanted in ((west, WEST_ORIENT), (east, EAST_ORIENT)):
            if instances[instance]["place"][2] != wanted:
                misses.append(f"pair {west}/{east}: {instance} placed {instances[instance]['place'][2]}, "
                              f"expected {wanted}")
        for name in spine:
            west_y = placed(west, name)[1]
            east_y = placed(east, name)[1]
            if west_y != east_y:
                pair_misses += 1
                misses.append(f"spine {name}: {west} y {microns(west_y, units)}, {east} y "
                              f"{microns(east_y, units)}, off {microns(east_y - west_y, units)}")

    # LANE PORTS
    pass_through = {}
    for net, connections in top["nets"].items():
        for instance, pin in connections:
            if pin in PASS_PINS and instance != "PIN":
                pass_through.setdefault(instance, []).append(net)
    reached_pins = set()
    level_checked = 0
    worst = 0
    edge_only = []
    for name, top_pin in sorted(top["pins"].items()):
        match = LANE_PORT.match(name) or LANE_CONTROL.match(name)
        if not match:
            continue
        instance = f"u_port{match.group(1)}"
        wanted = ("phy_" if name.startswith("phy") else "lane_") + match.group(2)
        if instance not in instances or wanted not in pins:
            misses.append(f"lane {name}: no partition pin {instance} {wanted}")
            continue
        reached = trace(top, top_pin["net"], pass_through)
        if reached != {(instance, wanted)}:
            found = ", ".join(f"{i} {p}" for i, p in sorted(reached)) or "no partition pin"
            misses.append(f"lane {name}: reaches {found}, expected {instance} {wanted}")
            continue
        reached_pins.add((instance, wanted))
        rects = pin_rects(top_pin)
        side = side_of(rects[0][1], top["die"])
        if side not in ("west", "east"):
            edge_only.append(f"{name} ({side or 'inside'})")
            continue
        level_checked += 1
        top_y = centre(rects[0][1])[1]
        port_y = placed(instance, wanted)[1]
        worst = max(worst, abs(top_y - port_y))
        if abs(top_y - port_y) > tolerance:
            misses.append(f"lane {name}: top y {microns(top_y, units)}, {instance} {wanted} y "
                          f"{microns(port_y, units)}, off {microns(port_y - top_y, units)}")
    outward = [name for name, pin in pins.items() if pin["side"] == "west"]
    for instance in sorted(instances):
        for name in sorted(outward):
            if (instance, name) not in reached_pins:
                misses.append(f"lane {instance} {name}: reached by no top lane port")

    for line in misses:
        print(line)
    print(f"abstract: {len(port['pins'])} DEF pins against {len(lef['pins'])} LEF pins")
    print(f"pairs: {len(spine)} spine pins in each of {len(PAIRS)} pairs, {pair_misses} off level")
    print(f"lane ports: {level_checked} on the west and east die edges, worst offset "
          f"{microns(worst, units)} um against a tolerance of {microns(tolerance, units)} um")
    if edge_only:
        print(f"lane ports off the west and east edges, connection checked only: {', '.join(edge_only)}")
    print(f"pin check: FAIL, {len(misses)} {'miss' if len(misses) == 1 else 'misses'}" if misses else "pin check: PASS")
    return 1 if misses else 0


# Exit status 1 for a miss, 2 for an input that cannot be read
def main():
    parser = argparse.ArgumentParser(description="Pin table of the partition, and pin alignment in the top.")
    modes = parser.add_subparsers(dest="mode", required=True)
    table = modes.add_parser("table")
    table.add_argument("--def", dest="def_file", required=True)
    table.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    table.add_argument("--sdc-folder", help="every SDC file here must be read by some mode")
    table.add_argument("--out", required=True)
    pin_check = modes.add_parser("check")
    pin_check.add_argument("--port-def", required=True)
    pin_check.add_argument("--port-lef", required=True)
    pin_check.add_argument("--top-def", required=True)
    pin_check.add_argument("--tolerance", type=int, default=0, help="level tolerance in database units")
    arguments = parser.parse_args()
    try:
        return write_table(arguments) if arguments.mode == "table" else check(arguments)
    except InputError as error:
        print(f"pin {arguments.mode}: cannot run: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
