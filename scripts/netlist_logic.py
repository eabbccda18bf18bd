"""Gate-level netlists as logic: structural Verilog read with each cell's function from
Liberty, and bit-parallel random simulation of the combinational part, with register
outputs, macro outputs and input ports as free inputs."""

import gzip
import random
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w\[\]\.$]+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;]+);", re.M)


def clean(name):
    """A net or instance name without the escape and its trailing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Library:
    """Cell pins and output functions from Liberty files."""

    def __init__(self, paths):
        self.functions = {}   # cell -> {output pin: function text}
        self.inputs = {}      # cell -> [input pins]
        self.outputs = {}     # cell -> [output pins]
        self.sequential = set()
        for path in paths:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as handle:
                self._read(handle.read())

    def _read(self, text):
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            cell, start = match[1], match.end()
            depth, index = 1, start
            while depth and index < len(text):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            body = text[start:index]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                self.sequential.add(cell)
            functions, inputs, outputs = {}, [], []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start, depth, pin_index = pin.end(), 1, pin.end()
                while depth and pin_index < len(body):
                    depth += {"{": 1, "}": -1}.get(body[pin_index], 0)
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction[1] == "input":
                    inputs.append(pin[1])
                elif direction and direction[1] == "output":
                    outputs.append(pin[1])
                    if function:
                        functions[pin[1]] = function[1]
            self.functions[cell], self.inputs[cell], self.outputs[cell] = functions, inputs, outputs


def compile_function(text):
    """Liberty function text to a Python expression over pin names, on integers as bit vectors."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b(\w+)\b", lambda match: f"v['{match[1]}']" if not match[1].isdigit() else match[1], expression)
    return compile(expression.strip(), "<liberty>", "eval")


class Netlist:
    """One flat module: instances with their pin-to-net maps, and the ports."""

    def __init__(self, path, library):
        text = Path(path).read_text()
        module = re.search(r"\bmodule\s+(\w+)", text)
        self.name = module[1]
        self.library = library
        self.ports = {}
        for direction, width, names in PORT.findall(text):
            for name in names.split(","):
                name = clean(name)
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.instances = {}
        body = text[module.end():]
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            self.instances[clean(name)] = (cell, {pin: clean(net) for pin, net in PIN.findall(pins) if net})
        self.assigns = [(clean(left), clean(right)) for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)]
        self.driver, self.loads = {}, {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in library.outputs.get(cell, ()) or (cell not in library.inputs and pin in ("Y", "QN", "Q", "GCLK")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_leaf_cell(self, cell):
        return cell in self.library.sequential or cell not in self.library.functions or not self.library.functions[cell]

    def simulate(self, leaf_values, width):
        """Values of every net, given values for leaf nets (register and macro outputs, inputs)."""
        values = dict(leaf_values)
        mask = (1 << width) - 1
        values.setdefault("1'b0", 0)
        values.setdefault("1'b1", mask)
        order, state = [], {}
        compiled = {}

        def visit(net):
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if current in values or state.get(current) == 2:
                    continue
                driver = self.driver.get(current)
                if driver is None:
                    values[current] = 0
                    continue
                name, pin = driver
                cell, pins = self.instances[name]
                if self.is_leaf_cell(cell):
                    values[current] = 0
                    continue
                if done:
                    function = self.library.functions[cell][pin]
                    key = (cell, pin)
                    if key not in compiled:
                        compiled[key] = compile_function(function)
                    inputs = {input_pin: values.get(pins.get(input_pin, "1'b0"), 0) for input_pin in self.library.inputs[cell]}
                    values[current] = eval(compiled[key], {}, {"v": inputs}) & mask
                    state[current] = 2
                    continue
                if state.get(current) == 1:
                    raise ValueError(f"combinational loop at {current}")
                state[current] = 1
                stack.append((current, True))
                for input_pin in self.library.inputs[cell]:
                    source = pins.get(input_pin)
                    if source is not None and source not in values:
                        stack.append((source, False))

        for net in list(self.driver) + list(self.loads):
            visit(net)
        for left, right in self.assigns:
            values.setdefault(left, values.get(right, 0))
        return values

    def leaves(self):
        """Nets that the simulation takes as free: input ports and outputs of sequential cells and macros."""
        nets = {name for name, direction in self.ports.items() if direction == "input"}
        for name, (cell, pins) in self.instances.items():
            if self.is_leaf_cell(cell):
                nets.update(net for pin, net in pins.items() if self.driver.get(net, (None,))[0] == name)
        return nets


def random_leaves(nets, width, seed):
    generator = random.Random(seed)
    return {net: generator.getrandbits(width) for net in sorted(nets)}
