#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets.

Reads the level's DEF (written from the placed database), the LEF files for cell sizes,
the flow settings and the synthesis report, and exits 1 on any miss, on a missing file
and on any DEF or settings line that it cannot parse.
"""

import argparse
import fnmatch
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_FILES = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/fakeregfile_128x64.lef",
    "lef/fakeregfile_64x64.lef",
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class CheckError(Exception):
    pass


# DEF READER
# Every statement must be one that the reader knows. Sections whose contents are not
# judged are skipped whole, but only between their own header and END line.
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                    "BLOCKAGES", "SPECIALNETS", "STYLES", "FILLS", "SCANCHAINS"}
SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
                     "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY"}


def read_statements(path):
    """Yield (line number, tokens) for each ';'-terminated statement, and section ends."""
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    tokens = []
    start = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.split("#", 1)[0].strip() if not line.lstrip().startswith('"') else line.strip()
            if not stripped:
                continue
            words = stripped.split()
            if not tokens and words[0] == "END":
                yield number, words
                continue
            if start is None:
                start = number
            for word in words:
                if word == ";":
                    yield start, tokens
                    tokens = []
                    start = None
                elif word.endswith(";") and not word.startswith('"'):
                    tokens.append(word[:-1])
                    yield start, tokens
                    tokens = []
                    start = None
                else:
                    tokens.append(word)
    if tokens:
        raise CheckError(f"{path}:{start}: statement without ';'")


def parse_def(path):
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}, "wire_layers": set()}
    section = None
    for number, tokens in read_statements(path):
        where = f"{path}:{number}"
        head = tokens[0]
        if section in SKIPPED_SECTIONS:
            if head == "END" and len(tokens) == 2 and tokens[1] == section:
                section = None
            continue
        if head == "END":
            if len(tokens) == 2 and tokens[1] == section:
                section = None
                continue
            if tokens == ["END", "DESIGN"] and section is None:
                continue
            raise CheckError(f"{where}: unexpected {' '.join(tokens)}")
        if section == "COMPONENTS":
            parse_component(tokens, design, where)
        elif section == "PINS":
            parse_pin(tokens, design, where)
        elif section == "NETS":
            parse_net(tokens, design, where)
        elif head in SKIPPED_SECTIONS or head in ("COMPONENTS", "PINS", "NETS"):
            if head not in SKIPPED_SECTIONS and (len(tokens) != 2 or not tokens[1].isdigit()):
                raise CheckError(f"{where}: cannot parse section header {' '.join(tokens)}")
            section = head
        elif head in SIMPLE_STATEMENTS:
            if head == "UNITS":
                design["units"] = int(tokens[3])
            elif head == "DIEAREA":
                numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                if len(numbers) != 4:
                    raise CheckError(f"{where}: DIEAREA is not a rectangle")
                design["die"] = numbers
        else:
            raise CheckError(f"{where}: cannot parse statement {head}")
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    return design


def parse_component(tokens, design, where):
    if tokens[0] != "-" or len(tokens) < 3:
        raise CheckError(f"{where}: cannot parse component {' '.join(tokens[:4])}")
    name, master = tokens[1], tokens[2]
    place = None
    index = 3
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                raise CheckError(f"{where}: cannot parse placement of {name}")
            place = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6], tokens[index + 1])
            index += 7
        elif token == "+" and tokens[index + 1] in ("SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO"):
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        elif token == "+" and tokens[index + 1] == "UNPLACED":
            index += 2
        else:
            raise CheckError(f"{where}: cannot parse component option {token} {tokens[index + 1:index + 2]}")
    design["components"][name] = {"master": master, "place": place}


def parse_pin(tokens, design, where):
    if tokens[0] != "-" or len(tokens) < 2:
        raise CheckError(f"{where}: cannot parse pin")
    name = tokens[1]
    pin = {"net": None, "direction": None, "layer": None, "place": None, "use": None}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise CheckError(f"{where}: cannot parse pin {name} at {tokens[index]}")
        key = tokens[index + 1]
        if key == "NET":
            pin["net"] = tokens[index + 2]
            index += 3
        elif key == "DIRECTION":
            pin["direction"] = tokens[index + 2]
            index += 3
        elif key == "USE":
            pin["use"] = tokens[index + 2]
            index += 3
        elif key == "SPECIAL":
            index += 2
        elif key == "PORT":
            index += 2
        elif key == "LAYER":
            pin["layer"] = tokens[index + 2]
            index += 3
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        elif key in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                raise CheckError(f"{where}: cannot parse placement of pin {name}")
            pin["place"] = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
            index += 7
        else:
            raise CheckError(f"{where}: cannot parse pin option {key}")
    design["pins"][name] = pin


def parse_net(tokens, design, where):
    if tokens[0] != "-" or len(tokens) < 2:
        raise CheckError(f"{where}: cannot parse net")
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        if close - index < 3:
            raise CheckError(f"{where}: cannot parse connection of net {name}")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(tokens):
            if tokens[index + 1] in LAYER_ORDER:
                design["wire_layers"].add(tokens[index + 1])
        index += 1
    design["nets"][name] = connections


# LEF SIZES
def read_sizes():
    sizes = {}
    for relative in LEF_FILES:
        path = os.path.join(PLATFORM, relative)
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


# SETTINGS
def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].rstrip()
            if not text.strip():
                continue
            match = re.fullmatch(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*(\?=|\+=|:=|=)\s*(.*?)\s*\\?", text)
            if match:
                name, operator, value = match.groups()
                settings[name] = (settings.get(name, "") + " " + value).strip() if operator == "+=" else value
            elif re.fullmatch(r"\s+\S.*", text) and line.rstrip().endswith("\\") is False:
                continue
            elif re.fullmatch(r"\s+\S.*", text):
                continue
            else:
                raise CheckError(f"{path}:{number}: cannot parse setting {text.strip()}")
    return settings


def read_synthesized_area(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "area":
                return float(words[1])
    raise CheckError(f"{path}: no area line")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def layer_rank(layer):
    if layer not in LAYER_ORDER:
        raise CheckError(f"unknown layer {layer}")
    return LAYER_ORDER.index(layer)


def clock_port(net, design, drivers):
    """The port behind a clock net, through clock gates, buffers and inverters."""
    for _ in range(64):
        connections = design["nets"].get(net, [])
        for instance, pin in connections:
            if instance == "PIN":
                return pin
        driver = drivers.get(net)
        if driver is None:
            return None
        master = design["components"][driver]["master"]
        if master.startswith("ICG"):
            net = pin_net(design, driver, "CLK")
        elif re.match(r"(BUF|INV|HB)", master):
            net = pin_net(design, driver, "A")
        else:
            return None
        if net is None:
            return None
    return None


def pin_net(design, instance, pin):
    return design["pin_index"].get((instance, pin))


def index_pins(design):
    design["pin_index"] = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            design["pin_index"][(instance, pin)] = net
            if instance == "PIN":
                continue
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                drivers[net] = instance
    return drivers


def check_scan(design, settings, report, top=False):
    drivers = index_pins(design)
    scan_flops = {name for name, component in design["components"].items()
                  if re.match(r"SDF[HL]x", component["master"])}
    chains = {}
    index = 0
    for item in settings.get("SCAN_CHAINS", "").split():
        fields = item.split(":")
        if len(fields) == 3:
            index = int(fields[2])
        elif len(fields) != 2:
            raise CheckError(f"cannot parse SCAN_CHAINS entry {item}")
        for _ in range(int(fields[1])):
            chains[index] = fields[0]
            index += 1
    report.check(bool(chains), f"scan chains listed in the settings: {len(chains)}")
    first_stages = settings.get("SCAN_SYNC_FIRST_STAGE", "*stage1*").split()
    readers = {}
    buffers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = design["components"][instance]["master"]
            if pin == "SI" and instance in scan_flops:
                readers.setdefault(net, []).append(instance)
            elif pin == "A" and master.startswith(("BUF", "HB", "INV")):
                buffers.setdefault(net, []).append(pin_net(design, instance, "Y"))

    # Repair may put buffers or inverter pairs into a link, so a link is followed through them.
    def reach(net):
        found, nets, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current is None or current in nets:
                continue
            nets.add(current)
            found += readers.get(current, [])
            todo += buffers.get(current, [])
        return found, nets

    seen = set()
    for index, clock in chains.items():
        # At the top, a core chain follows the partition's own chains out of port k.
        net = pin_net(design, f"u_port{index}", "scan_out[3]") if top and index < 8 \
            else pin_net(design, "PIN", f"scan_in[{index}]")
        members = []
        ends_at_port = False
        while net is not None:
            following, nets = reach(net)
            following = [flop for flop in following if flop not in seen]
            if any(("PIN", f"scan_out[{index}]") in design["nets"].get(each, []) for each in nets):
                ends_at_port = not following
            if len(following) != 1:
                break
            flop = following[0]
            seen.add(flop)
            members.append(flop)
            net = pin_net(design, flop, "QN")
        if not members:
            ends = sorted(each for each in reach(net)[1] if len(design["nets"].get(each, [])) <= 1) \
                if net is not None else []
            report.check(False, f"chain {index} reaches no scan flop from its start"
                         + (f" (its wire ends on {', '.join(ends[:3])} with no reader)" if ends else ""))
        report.check(bool(members) and ends_at_port,
                     f"chain {index} runs from scan_in[{index}] to scan_out[{index}] through {len(members)} flops")
        clocks = {clock_port(pin_net(design, flop, "CLK"), design, drivers) for flop in members}
        report.check(clocks == {clock}, f"chain {index} stays on {clock} (found {sorted(map(str, clocks))})")
        if members:
            report.check(not any(fnmatch.fnmatchcase(members[-1], stage) for stage in first_stages),
                         f"chain {index} does not end on a synchronizer's first stage ({members[-1]})")
            # A falling-edge flop behind a rising-edge one on the same clock shifts a bit twice.
            falling = [design["components"][flop]["master"].startswith("SDFL") for flop in members]
            late = sum(1 for position, edge in enumerate(falling) if edge and not all(falling[:position]))
            report.check(late == 0, f"chain {index} has its falling-edge flops ahead of its rising-edge ones"
                         f" ({sum(falling)} falling, {late} out of place)")
    report.check(seen == scan_flops, f"every scan flop is on a chain ({len(seen)} of {len(scan_flops)})")
    plain = [name for name, component in design["components"].items()
             if re.match(r"DFF[HL]QN", component["master"])]
    report.check(not plain, f"no plain flop without an asynchronous reset is left ({len(plain)})")


def check_partition(design, settings, sizes, synthesized_area, report):
    unit = design["units"]
    x0, y0, x1, y1 = (value / unit for value in design["die"])
    width, height = x1 - x0, y1 - y0
    core = [float(value) for value in settings["CORE_AREA"].split()] if "CORE_AREA" in settings and \
        "$" not in settings["CORE_AREA"] else [x0 + 1.08, y0 + 1.08, x1 - 1.08, y1 - 1.08]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    report.check(abs(height / width - 1.5) <= 0.03, f"outline {width:.2f} x {height:.2f} um stands on its short edge at 1.5:1")

    macros = {name: component for name, component in design["components"].items()
              if component["master"].startswith("fakeregfile")}
    macro_area = sum(sizes[component["master"]][0] * sizes[component["master"]][1] for component in macros.values())
    # The synthesized area already counts the register files.
    start = synthesized_area / core_area
    report.check(abs(start - 0.62) <= 0.02, f"starting utilization {100 * start:.1f}% (synthesized cells and macros)")
    cells = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values()
                if c["master"] in sizes and not c["master"].startswith(("fakeregfile", "TAPCELL", "FILLER", "DECAP")))
    placed = (cells + macro_area) / core_area
    report.check(placed <= 0.80, f"placed utilization {100 * placed:.1f}%")

    # MACROS
    report.check(len(macros) == 8, f"eight register files ({len(macros)})")
    columns = set()
    boxes = []
    for name, component in sorted(macros.items()):
        if component["place"] is None:
            report.check(False, f"{name} is placed")
            continue
        mx, my, orient, status = component["place"]
        mw, mh = sizes[component["master"]]
        mx, my = mx / unit, my / unit
        columns.add(round(mx, 3))
        boxes.append((mx, my, mx + mw, my + mh))
        report.check(orient == "N", f"{name} in R0, pin edge facing the core logic ({orient})")
        report.check(mx >= x0 + width / 2, f"{name} in the east half (x {mx:.2f})")
        report.check(x1 - (mx + mw) >= 15.0, f"{name} leaves {x1 - (mx + mw):.2f} um to the east edge")
        report.check(mx >= core[0] and my >= core[1] and mx + mw <= core[2] and my + mh <= core[3], f"{name} inside the core")
    report.check(len(columns) == 2, f"register files in two columns ({len(columns)})")
    halo = 2.0
    intruders = 0
    for name, component in design["components"].items():
        if component["place"] is None or name in macros or component["master"] not in sizes:
            continue
        cx, cy = component["place"][0] / unit, component["place"][1] / unit
        cw, ch = sizes[component["master"]]
        for bx0, by0, bx1, by1 in boxes:
            if cx < bx1 + halo and cx + cw > bx0 - halo and cy < by1 + halo and cy + ch > by0 - halo:
                intruders += 1
    report.check(intruders == 0, f"no cell within the {halo} um keep-out of a register file ({intruders})")

    # PINS
    lane_pins = {name: pin for name, pin in design["pins"].items() if name.startswith("phy_")}
    lane_clock_pins = {name: pin for name, pin in design["pins"].items() if name in ("lane_clk", "lane_rst_n")}
    spine_pins = {name: pin for name, pin in design["pins"].items()
                  if not name.startswith("phy_") and name not in lane_clock_pins and pin["use"] not in ("POWER", "GROUND")}
    report.check(len(lane_pins) == 1072, f"1072 lane pins ({len(lane_pins)})")
    west = [n for n, p in lane_pins.items() if p["place"] and p["place"][0] / unit <= x0 + 0.5]
    report.check(len(west) == len(lane_pins), f"lane pins on the west edge ({len(west)} of {len(lane_pins)})")
    east = [n for n, p in spine_pins.items() if p["place"] and p["place"][0] / unit >= x1 - 0.5]
    report.check(len(east) == len(spine_pins), f"spine pins on the east edge ({len(east)} of {len(spine_pins)})")
    layers = {p["layer"] for p in design["pins"].values() if p["layer"]}
    report.check(layers <= {"M4", "M6"}, f"pins on M4 and M6 ({sorted(layers)})")
    # Receive pins fill the upper 60% in eight lane bands grouped by reframer window slot
    # (lanes 0 3 6 1 4 7 2 5 from the top), transmit pins the rest in lane order, and the
    # lane clock and reset take the micron between.
    middle = y0 + 0.4 * (y1 - y0)
    receive_band = (y1 - 1.0 - middle - 0.5) / 8
    transmit_band = (middle - 0.5 - y0 - 1.0) / 8
    receive_order = [0, 3, 6, 1, 4, 7, 2, 5]
    misplaced = 0
    for name, pin in lane_pins.items():
        bit = int(re.search(r"\[(\d+)\]", name).group(1))
        lane = bit if name.startswith(("phy_rx_ready", "phy_rx_slip")) else bit // 66
        y = pin["place"][1] / unit if pin["place"] else -1
        if name.startswith("phy_rx_"):
            band = receive_band
            top = y1 - 1.0 - receive_order.index(lane) * band
        else:
            band = transmit_band
            top = middle - 0.5 - lane * band
        if not top - band - 0.1 <= y <= top + 0.1:
            misplaced += 1
    report.check(misplaced == 0, f"lane pins in their lane's band, receive above transmit ({misplaced} outside)")
    lowest = min((p["place"][1] / unit for p in spine_pins.values() if p["place"]), default=y1)
    below = [name for name, pin in lane_clock_pins.items() if pin["place"] and pin["place"][0] / unit >= x1 - 0.5
             and pin["place"][1] / unit < lowest]
    report.check(len(below) == 2, f"lane clock and reset on the east edge below the spine pins ({len(below)} of 2)")
    order = sorted(((p["place"][1], n) for n, p in spine_pins.items() if p["place"]), reverse=True)
    slices = [n for _, n in order if n.startswith(("ing_data[", "egr_data["))]
    expected = []
    bits = len(slices) // 2
    for bit in range(bits - 1, -1, -1):
        expected += [f"egr_data[{bit}]", f"ing_data[{bit}]"]
    report.check(slices == expected, "spine data pins in crossbar bit-slice order, highest bit at the top")


def check_top(design, settings, sizes, report):
    unit = design["units"]
    x0, y0, x1, y1 = (value / unit for value in design["die"])
    ports = {name: component for name, component in design["components"].items() if component["master"] == "lsw_port"}
    report.check(len(ports) == 8, f"eight partitions ({len(ports)})")
    boxes = {}
    for name, component in ports.items():
        if component["place"] is None:
            report.check(False, f"{name} is placed")
            continue
        match = re.search(r"(\d+)", name)
        index = int(match.group(1))
        px, py, orient, status = component["place"]
        pw, ph = sizes["lsw_port"]
        boxes[index] = (px / unit, py / unit, px / unit + pw, py / unit + ph)
        report.check(orient == ("N" if index < 4 else "FN"),
                     f"{name} in {'R0' if index < 4 else 'MY'} ({orient})")
    if len(boxes) == 8:
        for k in range(4):
            west, east = boxes[k], boxes[k + 4]
            report.check(abs(west[1] - east[1]) < 0.01, f"pair {k} side by side")
            spine = east[0] - west[2]
            report.check(60.0 <= spine <= 100.0, f"spine between pair {k} is {spine:.2f} um")
            if k < 3:
                below = boxes[k + 1]
                channel = west[1] - below[3]
                report.check(0.0 <= channel <= 12.0, f"channel between ports {k} and {k + 1} is {channel:.2f} um")
        report.check(all(boxes[k][1] > boxes[k + 1][1] for k in range(3)), "pairs stacked from port 0 at the top")
    sides = {"left": 0, "right": 0, "bottom": 0, "other": 0}
    wrong = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["place"] is None:
            continue
        x, y = pin["place"][0] / unit, pin["place"][1] / unit
        match = re.match(r"phy(\d)_", name)
        if match:
            want = "left" if int(match.group(1)) < 4 else "right"
            side = "left" if x <= x0 + 0.5 else "right" if x >= x1 - 0.5 else "other"
        else:
            want = "bottom"
            side = "bottom" if y <= y0 + 0.5 else "other"
        wrong += side != want
    report.check(wrong == 0, f"lane data ports on the left and right edges, clocks, resets and the rest on the bottom ({wrong} misplaced)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["lsw_port", "loden_lsw"])
    parser.add_argument("--build", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--port-lef", help="abstract of the partition, for the top")
    arguments = parser.parse_args()
    report = Report()
    try:
        settings = read_settings(arguments.config)
        def_file = arguments.def_file or os.path.join(arguments.build, "check", "3_place.def")
        design = parse_def(def_file)
        sizes = read_sizes()
        limit = "M6" if arguments.level == "lsw_port" else "M7"
        top_layer = settings.get("MAX_ROUTING_LAYER", "")
        report.check(top_layer in LAYER_ORDER and layer_rank(top_layer) <= layer_rank(limit),
                     f"routing stops at {top_layer or 'unset'} (limit {limit})")
        wire_layers = design["wire_layers"] | {p["layer"] for p in design["pins"].values() if p["layer"]}
        report.check(all(layer_rank(layer) <= layer_rank(limit) for layer in wire_layers),
                     f"signal wires and pins up to {limit} ({sorted(wire_layers)})")
        if arguments.level == "lsw_port":
            area = read_synthesized_area(os.path.join(arguments.build, "synth", "synth_results.txt"))
            check_partition(design, settings, sizes, area, report)
        else:
            lef = arguments.port_lef or os.path.join(arguments.build, "..", "lsw_port", "views", "lsw_port.lef")
            if not os.path.isfile(lef):
                raise CheckError(f"missing file {lef}")
            with open(lef) as handle:
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
            sizes["lsw_port"] = (float(size.group(1)), float(size.group(2)))
            check_top(design, settings, sizes, report)
        check_scan(design, settings, report, top=arguments.level == "loden_lsw")
    except (CheckError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  {arguments.level}: {error}")
        return 1
    print(f"{arguments.level}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
