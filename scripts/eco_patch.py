#!/usr/bin/env python3
"""Functional ECO of release 1.1 on a routed netlist: finds the nets to change by their
logic function, applies the edits to a model of the netlist, checks by random simulation
that every register input, macro input and output port then equals the resynthesized
netlist's, and writes the edits as an odb script for the layout database."""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_logic import Library, Netlist  # noqa: E402

WIDTH = 64
MASK = (1 << WIDTH) - 1
SKIPPED_PINS = {"SE", "SI", "CLK"}
HELD = {("port", "scan_en")}  # held as the sign-off configuration holds it for the equivalence check


def base(name):
    """A register's name without the suffix that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


# LOGIC MODEL
class Model:
    """A netlist with its edits, simulated from leaf values keyed by register and port."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.edits = []

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("port", net)
        name, pin = driver
        return ("register", base(name), pin)

    def values(self, seed):
        leaves = {}
        cache = {}
        for net in sorted(self.netlist.leaves()):
            key = self.leaf_key(net)
            if key not in cache:
                cache[key] = 0 if key in HELD else random.Random(f"{seed}:{key}").getrandbits(WIDTH)
            leaves[net] = cache[key]
        return self.netlist.simulate(leaves, WIDTH)

    def register(self, name):
        """The instance whose base name is NAME."""
        if getattr(self, "_registers", None) is None:
            self._registers = {}
            for instance, (cell, pins) in self.netlist.instances.items():
                if "QN" in pins:
                    self._registers.setdefault(base(instance), []).append(instance)
        found = self._registers.get(name, [])
        if len(found) != 1:
            raise SystemExit(f"eco: register {name} matches {len(found)} instances")
        return found[0]

    def state(self, values, name):
        """A register's value (its QN inverted)."""
        cell, pins = self.netlist.instances[self.register(name)]
        return ~values[pins["QN"]] & MASK

    def find(self, values, signature, what):
        """Nets that carry SIGNATURE, the synthesized (underscore) ones first."""
        nets = sorted((net for net, value in values.items() if value == signature and net in self.netlist.driver),
                      key=lambda net: (not net.startswith("_"), net))
        if not nets:
            raise SystemExit(f"eco: no net carries {what}")
        return nets

    # edits on the model and in the script
    def add(self, name, cell, pins):
        self._registers = None
        self.netlist.instances[name] = (cell, dict(pins))
        self.edits.append(("add", name, cell, dict(pins)))
        self._link(name, +1)

    def connect(self, instance, pin, net):
        self._link(instance, -1)
        cell, pins = self.netlist.instances[instance]
        self.edits.append(("connect", instance, pin, net, pins.get(pin)))
        pins[pin] = net
        self._link(instance, +1)

    def remove(self, instance):
        self._registers = None
        self._link(instance, -1)
        del self.netlist.instances[instance]
        self.edits.append(("remove", instance))

    def rename(self, instance, name):
        self._registers = None
        self._link(instance, -1)
        self.netlist.instances[name] = self.netlist.instances.pop(instance)
        self.edits.append(("rename", instance, name))
        self._link(name, +1)

    def _link(self, name, direction):
        """Adds (+1) or drops (-1) an instance's pins in the driver and load maps."""
        netlist = self.netlist
        cell, pins = netlist.instances[name]
        for pin, net in pins.items():
            if pin in netlist.library.outputs.get(cell, ()) or (cell not in netlist.library.inputs and pin in ("Y", "QN", "Q", "GCLK")):
                if direction > 0:
                    netlist.driver[net] = (name, pin)
                elif netlist.driver.get(net) == (name, pin):
                    del netlist.driver[net]
            elif direction > 0:
                netlist.loads.setdefault(net, []).append((name, pin))
            else:
                netlist.loads[net] = [load for load in netlist.loads.get(net, []) if load != (name, pin)]


# NEW REGISTERS
SCAN_TWIN = re.compile(r"DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$")


def add_register(model, name, cell, pins, reference, places, drive=None):
    """A register that the ECO adds, as the flow swaps every flop: the scan twin of the
    synthesized cell (same edge and flavour, and its drive unless DRIVE is given), on the scan
    enable of REFERENCE, placed beside REFERENCE and stitched into its chain just ahead of it,
    so that its scan input takes the bit that REFERENCE took and REFERENCE's scan input takes
    the new register's output."""
    match = SCAN_TWIN.match(cell)
    if not match:
        raise SystemExit(f"eco: new register {name} is a {cell}, which has no scan twin")
    edge, synthesized_drive, flavour = match.groups()
    drive = drive or synthesized_drive
    reference_cell, reference_pins = model.netlist.instances[reference]
    if not reference_cell.startswith(f"SDF{edge}x") or "SI" not in reference_pins or "SE" not in reference_pins:
        raise SystemExit(f"eco: new register {name} cannot join the chain at {reference} ({reference_cell})")
    if reference_pins["CLK"] != pins["CLK"]:
        raise SystemExit(f"eco: new register {name} is not on the clock net of {reference}")
    model.add(name, f"SDF{edge}x{drive}_ASAP7_75t_{flavour}",
              {**pins, "SE": reference_pins["SE"], "SI": reference_pins["SI"]})
    model.connect(reference, "SI", pins["QN"])
    places[name] = reference
    print(f"eco: {name} stitched ahead of {reference}")


def clock_gates(netlist, clock_net):
    """The clock gates on a register's clock path, nearest first, through buffers and inverters."""
    found, net, seen = [], clock_net, set()
    while net in netlist.driver and net not in seen:
        seen.add(net)
        name, pin = netlist.driver[net]
        cell, pins = netlist.instances[name]
        if cell.startswith("ICG"):
            found.append(name)
            net = pins["CLK"]
        elif len(netlist.library.inputs.get(cell, ())) == 1 and not netlist.is_leaf_cell(cell):
            net = pins[netlist.library.inputs[cell][0]]
        else:
            break
    return found


def gate_enable(netlist, values, clock_net):
    """The product of the clock gates' enables on a register's clock path."""
    enable = MASK
    for name in clock_gates(netlist, clock_net):
        pins = netlist.instances[name][1]
        enable &= values.get(pins["ENA"], 0) | values.get(pins.get("SE", "1'b0"), 0)
    return enable


def endpoints(netlist, values):
    """Next state of every register (through its clock gates), macro inputs, and output ports."""
    result = {}
    for name, (cell, pins) in netlist.instances.items():
        if not netlist.is_leaf_cell(cell) or cell.startswith("ICG"):
            continue
        if "D" in pins and "QN" in pins and "CLK" in pins:
            enable = gate_enable(netlist, values, pins["CLK"])
            held = ~values.get(pins["QN"], 0) & MASK
            result[(base(name), "next")] = (enable & values.get(pins["D"], 0) | ~enable & held) & MASK
            continue
        for pin, net in pins.items():
            if pin in netlist.library.inputs.get(cell, ()) and pin not in SKIPPED_PINS:
                result[(base(name), pin)] = values.get(net, 0)
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            result[("port", port)] = values.get(port, 0)
    return result


def compare(model, synthesized, seeds):
    """Endpoints whose signatures differ, and those that only one netlist has."""
    differing, missing = set(), set()
    for seed in seeds:
        left = endpoints(model.netlist, model.values(seed))
        right = endpoints(synthesized.netlist, synthesized.values(seed))
        missing |= set(left) ^ set(right)
        differing |= {key for key in set(left) & set(right) if left[key] != right[key]}
    return differing, missing


# EDITS OF EACH LEVEL
def edit_port(model, synthesized):
    """The core sees the link level ORed with a registered copy of "a row is held"."""
    values = model.values(1)
    q = lambda name: model.state(values, name)
    scan_mode, reset_pin = values["scan_mode"], values["core_rst_n"]
    core_reset = (scan_mode & ~reset_pin | ~scan_mode & ~q("u_core_reset.stage2_n")) & MASK
    side_reset = (core_reset | ~q("u_lane_to_core.stage2[0]")) & MASK
    equal = MASK
    for bit in range(4):
        equal &= ~(q(f"u_rx_fifo.read_gray[{bit}]") ^ q(f"u_rx_fifo.u_write_pointer_sync.stage2[{bit}]"))
    empty = self_check(equal & MASK | side_reset, "empty")
    empty_net = model.find(values, empty, "rx_row_empty")[0]

    sync = model.register("u_lane_to_core.stage2[1]")
    sync_n = model.netlist.instances[sync][1]["QN"]
    inverters = [name for name, pin in model.netlist.loads.get(sync_n, [])]
    if len(inverters) != 1 or not model.netlist.instances[inverters[0]][0].startswith("INV"):
        raise SystemExit(f"eco: the link synchronizer's output feeds {inverters}, not one inverter")
    inverter = inverters[0]
    link = model.netlist.instances[inverter][1]["Y"]
    scan_inputs = scan_inputs_after(model.netlist, sync_n)
    model.remove(inverter)
    model.add("eco_rows_held_d", "INVx1_ASAP7_75t_R", {"A": empty_net, "Y": "eco_rows_held_next"})
    places = {"eco_link_up_core": inverter, "eco_rows_held_d": inverter}
    # rows_held starts the link level's path into the reframer, and its output now loads the
    # synchronizer's scan input as well (about 3.4 fF). At that load the kit's SDFHx4 switches
    # about 28 ps sooner than SDFHx1 at SS, which this path needs (-3.43 ps with SDFHx1).
    add_register(model, "rows_held$_DFF_P_", "DFFHQNx1_ASAP7_75t_R",
                 {"CLK": model.netlist.instances[sync][1]["CLK"], "D": "eco_rows_held_next", "QN": "eco_rows_held_n"},
                 sync, places, drive="4")
    model.add("eco_link_up_core", "NAND2x2_ASAP7_75t_L", {"A": sync_n, "B": "eco_rows_held_n", "Y": link})
    # The scan chain leaves the synchronizer through the gates that now take the row FIFO's
    # state too: its scan inputs take the synchronizer's own output through a buffer instead.
    if not scan_inputs:
        raise SystemExit("eco: no scan input follows the link synchronizer")
    model.add("eco_scan_link", "BUFx2_ASAP7_75t_R", {"A": sync_n, "Y": "eco_scan_link_y"})
    places["eco_scan_link"] = scan_inputs[0][0]
    for instance, pin in scan_inputs:
        model.connect(instance, pin, "eco_scan_link_y")
    return edit_by_cones(model, synthesized, places)


def scan_inputs_after(netlist, net):
    """Scan inputs that NET reaches through buffers and inverters, each of which must see the
    value of NET itself (an even number of inversions)."""
    found, queue, seen = [], [(net, False)], set()
    while queue:
        current, inverted = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in sorted(netlist.loads.get(current, [])):
            cell, pins = netlist.instances[name]
            if pin == "SI":
                if inverted:
                    raise SystemExit(f"eco: scan input of {name} sees the link level inverted")
                found.append((name, pin))
            elif cell.startswith(("BUF", "INV")):
                queue.append((pins["Y"], inverted ^ cell.startswith("INV")))
    return found


def self_check(value, what):
    if value in (0, MASK):
        raise SystemExit(f"eco: {what} is constant in simulation")
    return value


def edit_top(model, synthesized):
    """The bus response takes the reset at an hclk edge; a core reset alone keeps the lane counts."""
    return edit_by_cones(model, synthesized, {})


def edit_by_cones(model, synthesized, places):
    """New registers are added, and each register or output that differs takes the fan-in cone
    of the resynthesized netlist, reusing every net whose function the layout already has."""
    target, source = model.netlist, synthesized.netlist
    counter = [0]
    registers = {base(name) for name, (cell, pins) in target.instances.items() if "QN" in pins}

    # new registers, on the clock net of a register that shares their clock, in its chain
    added = []
    for name, (cell, pins) in sorted(source.instances.items()):
        if "QN" not in pins or base(name) in registers:
            continue
        peer = next(other for other, (_, other_pins) in sorted(source.instances.items())
                    if other_pins.get("CLK") == pins["CLK"] and base(other) in registers)
        reference = model.register(base(peer))
        add_register(model, name, cell, {"CLK": target.instances[reference][1]["CLK"], "QN": f"eco_{len(added)}_qn"},
                     reference, places)
        added.append(name)

    seeds = tuple(range(1, 13))
    target_values = [model.values(seed) for seed in seeds]
    source_values = [synthesized.values(seed) for seed in seeds]
    # Only register, macro and input-port nets of the layout are reused: a net of its logic
    # that matches by random signature can still differ where the random states never go
    # (a first top round that reused them failed the sign-off equivalence check).
    def reusable(net):
        name, _ = target.driver[net]
        cell, pins = target.instances[name]
        return target.is_leaf_cell(cell) or (cell.startswith("BUF") and pins.get("A") in target.ports)

    index, key_of = {}, {}
    for net in target.driver:
        key_of[net] = tuple(values.get(net, 0) for values in target_values)
        if reusable(net):
            index.setdefault(key_of[net], net)
    signature = lambda net: tuple(values.get(net, 0) for values in source_values)

    copied, inverters, taps = {}, {}, {}

    def tap(net):
        """A register's output as a new cone reads it: through a buffer beside the register, so
        that the register's own paths gain one pin of load and no wire to a distant cone."""
        name, _ = target.driver[net]
        if "QN" not in target.instances[name][1]:
            return net
        if net not in taps:
            counter[0] += 1
            instance, output = f"eco_cone_{counter[0]}", f"eco_cone_{counter[0]}_y"
            model.add(instance, "BUFx2_ASAP7_75t_R", {"A": net, "Y": output})
            places[instance] = name
            taps[net] = output
        return taps[net]

    def copy(net, anchor):
        if net in copied:
            return copied[net]
        key = signature(net)
        if key in index:
            return tap(index[key])
        if net not in source.driver and net in target.ports:
            return net
        name, pin = source.driver[net]
        cell, pins = source.instances[name]
        if source.is_leaf_cell(cell):
            raise SystemExit(f"eco: {net} comes from {name}, which the layout lacks")
        inputs = {input_pin: copy(pins[input_pin], anchor) for input_pin in source.library.inputs[cell] if input_pin in pins}
        counter[0] += 1
        instance, output = f"eco_cone_{counter[0]}", f"eco_cone_{counter[0]}_y"
        model.add(instance, cell, {**inputs, pin: output})
        places[instance] = anchor
        copied[net] = output
        return output

    def enable_of(netlist, values_list, clock):
        return tuple(gate_enable(netlist, values, clock) for values in values_list)

    gates = clock_gates

    def gate_net(clock):
        """The enable net of the one clock gate on a clock path of the resynthesized netlist."""
        found = gates(source, clock)
        if len(found) != 1:
            raise SystemExit(f"eco: {len(found)} clock gates on the path of {clock}")
        return source.instances[found[0]][1]["ENA"]

    gated, members = {}, {}   # layout clock gate -> the enables that synthesis now gives its registers
    for name, (cell, pins) in source.instances.items():
        if "QN" in pins and "CLK" in pins and base(name) in registers:
            target_gates = gates(target, target.instances[model.register(base(name))][1]["CLK"])
            if len(target_gates) == 1:
                gated.setdefault(target_gates[0], set()).add(enable_of(source, source_values, pins["CLK"]))
                members.setdefault(target_gates[0], set()).add(name)

    def inverted(net, anchor):
        if net in inverters:
            return inverters[net]
        counter[0] += 1
        instance, output = f"eco_cone_{counter[0]}", f"eco_cone_{counter[0]}_y"
        model.add(instance, "INVx1_ASAP7_75t_R", {"A": net, "Y": output})
        places[instance] = anchor
        inverters[net] = output
        return output

    # registers whose next state differs, then new registers, then outputs
    differing, _ = compare(model, synthesized, seeds)
    chosen = {name for name, (cell, pins) in source.instances.items()
              if "QN" in pins and "D" in pins and ((base(name), "next") in differing or name in added)}
    for name in sorted(chosen):
        clock = source.instances[name][1]["CLK"]
        target_gates = gates(target, target.instances[model.register(base(name))][1]["CLK"])
        if len(target_gates) == 1 and enable_of(source, source_values, clock) != \
                enable_of(target, target_values, target.instances[model.register(base(name))][1]["CLK"]):
            chosen |= members.get(target_gates[0], set())   # a new enable on the gate: all its registers take new data
    for name, (cell, pins) in sorted(source.instances.items()):
        if "QN" not in pins or "D" not in pins:
            continue
        if name in chosen:
            register = model.register(base(name))
            data = copy(pins["D"], register)
            target_pins = target.instances[register][1]
            target_gates = gates(target, target_pins["CLK"])
            source_enable = enable_of(source, source_values, pins["CLK"])
            if source_enable != enable_of(target, target_values, target_pins["CLK"]) and len(target_gates) == 1 \
                    and gated[target_gates[0]] == {source_enable}:
                # every register behind the layout's clock gate takes the new enable
                enable = copy(gate_net(pins["CLK"]), target_gates[0])
                if target.instances[target_gates[0]][1]["ENA"] != enable:
                    model.connect(target_gates[0], "ENA", enable)
            elif source_enable != enable_of(target, target_values, target_pins["CLK"]):
                if target_gates:
                    raise SystemExit(f"eco: {register} is behind clock gates {target_gates} whose registers now differ in enable")
                # the layout clocks this register more often: hold it where synthesis gates the clock
                enable = copy(gate_net(pins["CLK"]), register)
                held = inverted(target_pins["QN"], register)
                counter[0] += 1
                mux = f"eco_cone_{counter[0]}"
                model.add(mux, "AO22x1_ASAP7_75t_R", {"A1": enable, "A2": data, "B1": inverted(enable, register), "B2": held, "Y": f"{mux}_y"})
                places[mux] = register
                data = f"{mux}_y"
            if target_pins.get("D") != data:
                model.connect(register, "D", data)
    for key in sorted(differing):
        if key[0] != "port":
            continue
        port = key[1]
        # the new cone drives the buffer chain from where it serves the port alone
        first = target.driver[port][0]
        while True:
            cell, pins = target.instances[first]
            upstream = target.driver.get(pins.get("A", ""))
            if not cell.startswith("BUF") or upstream is None or not target.instances[upstream[0]][0].startswith("BUF") \
                    or len(target.loads.get(pins["A"], [])) != 1:
                break
            first = upstream[0]
        model.connect(first, "A", copy(port, first))
        print(f"eco: {port} now driven from {target.instances[first][1]['A']} through {first}")

    # gates left without loads
    queue = [target.driver[edit[4]][0] for edit in model.edits if edit[0] == "connect" and edit[4] in target.driver]
    while queue:
        name = queue.pop()
        if name not in target.instances:
            continue
        cell, pins = target.instances[name]
        if target.is_leaf_cell(cell) or name.startswith("eco_"):
            continue
        outputs = [net for pin, net in pins.items() if pin in target.library.outputs.get(cell, ())]
        if outputs and all(not target.loads.get(net) and net not in target.ports for net in outputs):
            inputs = [net for pin, net in pins.items() if pin not in target.library.outputs.get(cell, ())]
            model.remove(name)
            queue.extend(target.driver[net][0] for net in inputs if net in target.driver)

    # register names as synthesis now gives them
    for name, (cell, pins) in sorted(source.instances.items()):
        if "QN" in pins and name not in target.instances:
            model.rename(model.register(base(name)), name)
    return places


# ODB SCRIPT
def tcl_name(name):
    return "{" + name + "}"


def db_name(name):
    """A new instance name as the database keeps names from the netlist, with its brackets
    escaped; an unescaped one reaches the DEF as a bus index and matches no parasitics."""
    return tcl_name(name.replace("[", "\\[").replace("]", "\\]"))


def write_script(path, edits, places):
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", "set touched {}", "set location [dict create]", ""]
    for name, reference in sorted(places.items()):
        while reference in places:   # a new cell placed by another new cell takes that one's place
            reference = places[reference]
        lines.append(f"dict set location {tcl_name(name)} [[$block findInst {tcl_name(reference)}] getLocation]")
    lines.append("")
    for edit in edits:
        if edit[0] == "remove":
            lines += [f"set inst [$block findInst {tcl_name(edit[1])}]",
                      "foreach iterm [$inst getITerms] { set net [$iterm getNet]; if {$net ne \"NULL\"} { lappend touched [$net getName] } }",
                      "odb::dbInst_destroy $inst", ""]
    for edit in edits:
        if edit[0] == "add":
            _, name, cell, pins = edit
            if name not in places:
                raise SystemExit(f"eco: {name} has no place")
            lines += [f"set master [$db findMaster {cell}]",
                      f"set inst [odb::dbInst_create $block $master {db_name(name)}]",
                      f"$inst setLocation {{*}}[dict get $location {tcl_name(name)}]",
                      "$inst setPlacementStatus PLACED"]
            for pin, net in pins.items():
                lines += [f"set net [$block findNet {tcl_name(net)}]",
                          f"if {{$net eq \"NULL\"}} {{ set net [odb::dbNet_create $block {tcl_name(net)}] }}",
                          f"[$inst findITerm {pin}] connect $net", f"lappend touched {tcl_name(net)}"]
            lines.append("")
        elif edit[0] == "connect":
            _, instance, pin, net, old = edit
            lines += [f"set iterm [[$block findInst {tcl_name(instance)}] findITerm {pin}]",
                      "$iterm disconnect",
                      f"set net [$block findNet {tcl_name(net)}]",
                      f"if {{$net eq \"NULL\"}} {{ set net [odb::dbNet_create $block {tcl_name(net)}] }}",
                      "$iterm connect $net", f"lappend touched {tcl_name(net)}" + (f" {tcl_name(old)}" if old else ""), ""]
        elif edit[0] == "rename":
            lines += [f"[$block findInst {tcl_name(edit[1])}] rename {db_name(edit[2])}", ""]
    lines.append("set ::eco_touched [lsort -unique $touched]")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["lsw_port", "loden_lsw"])
    parser.add_argument("--netlist", required=True, help="the released layout's netlist")
    parser.add_argument("--synth", required=True, help="the netlist synthesized from the mended RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--script", required=True, help="odb edits, written for the layout tool")
    parser.add_argument("--seeds", type=int, default=16)
    arguments = parser.parse_args()

    library = Library(arguments.lib)
    model = Model(Netlist(arguments.netlist, library))
    synthesized = Model(Netlist(arguments.synth, library))
    seeds = range(101, 101 + arguments.seeds)   # others than the ones that the edits were found with

    before, missing_before = compare(model, synthesized, seeds[:2])
    print(f"eco {arguments.level}: before the edits {len(before)} endpoints differ, {len(missing_before)} in one netlist only")
    places = (edit_port if arguments.level == "lsw_port" else edit_top)(model, synthesized)
    after, missing = compare(model, synthesized, seeds)
    for kind, *rest in model.edits:
        print(f"eco {arguments.level}: {kind} {' '.join(str(item) for item in rest)}")
    for key in sorted(after)[:20]:
        print(f"eco {arguments.level}: differs {key}")
    for key in sorted(missing)[:20]:
        print(f"eco {arguments.level}: only in one netlist {key}")
    if after or missing:
        print(f"eco {arguments.level}: FAIL, {len(after)} endpoints differ and {len(missing)} are in one netlist only after the edits")
        return 1
    write_script(arguments.script, model.edits, places)
    print(f"eco {arguments.level}: PASS, every endpoint equals the resynthesized netlist over {len(seeds)} x {WIDTH} random states")
    return 0


if __name__ == "__main__":
    sys.exit(main())
