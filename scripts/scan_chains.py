#!/usr/bin/env python3
import argparse
import re
import sys

from netlist_reader import NetlistError, elaborate, find_top, read_modules

# ASAP7 CELL KINDS
SCAN_FLOP = re.compile(r"SDF([HL])x\d+_ASAP7_75t_")
FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_")
LATCH = re.compile(r"(DHL|DLL)x\d+_ASAP7_75t_")
BUFFER = re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_")
PORT_BIT = re.compile(r"(\w+)\[(\d+)\]$")


class TraceError(Exception):
    pass


# PARTITION TABLES
class Partition:
    def __init__(self, path):
        self.design = None
        self.ports = {}
        self.chains = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                try:
                    if fields[0] == "design":
                        self.design = fields[1]
                    elif fields[0] == "port":
                        self.ports[fields[1]] = (int(fields[2]), int(fields[3]))
                    elif fields[0] == "chain":
                        index, clock, flops, inverted, falling = fields[1:6]
                        self.chains[int(index)] = (clock, int(flops), int(inverted), int(falling))
                    elif fields[0] not in ("segment", "expect", "fault"):
                        raise ValueError
                except (ValueError, IndexError):
                    raise TraceError(f"{path}:{number}: cannot read '{line.strip()}'")
        if self.design is None or not self.chains:
            raise TraceError(f"{path}: no design or no chains")
        for port in ("scan_in", "scan_out"):
            if port not in self.ports:
                raise TraceError(f"{path}: no {port} port line")

    def bit_index(self, port, position, width):
        msb, lsb = self.ports[port]
        if abs(msb - lsb) + 1 != width:
            raise TraceError(f"{self.design} pin {port} is connected with {width} bits, declared [{msb}:{lsb}]")
        return msb - position if msb >= lsb else msb + position


# A flop's name as the RTL gives it: without the netlist's escape and synthesis's suffix.
def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance.lstrip("\\"))


def read_plan(path):
    """Chains by index, and the flops that are to have no scan (lines 'unscanned NAME')."""
    plan = {}
    unscanned = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "unscanned":
                if len(fields) != 2:
                    raise TraceError(f"{path}:{number}: cannot read '{line.strip()}'")
                unscanned.add(fields[1])
                continue
            try:
                index = int(fields[0])
                clock = fields[1]
                segments = []
                for item in fields[2:]:
                    instance, chain = item.rsplit(":", 1)
                    segments.append((instance, int(chain)))
            except (ValueError, IndexError):
                raise TraceError(f"{path}:{number}: cannot read '{line.strip()}'")
            if index in plan:
                raise TraceError(f"{path}:{number}: chain {index} planned twice")
            plan[index] = (clock, segments)
    return plan, unscanned


# NETLIST
class Netlist:
    def __init__(self, paths, partition):
        modules = read_modules(paths)
        self.top = find_top(modules)
        self.design = design = elaborate(modules, self.top)
        self.partition = partition
        self.through = {}         # net -> [(kind, instance, output net)]
        self.sinks = {}           # net -> [sink]
        self.clock_driver = {}    # net -> (kind, instance, input net)
        self.flops = {}           # instance -> (edge, clock net, output net, inverts)
        self.blocks = {}          # partition instance -> pins
        self.other_flops = []     # flops without scan, by name
        self.clock_memo = {}

        for name, (direction, net) in design.ports.items():
            if direction == "input":
                self.clock_driver[design.find(net)] = ("port", name, None)
            match = PORT_BIT.match(name)
            if direction == "output" and match and match.group(1) == "scan_out":
                self.add_sink(net, ("port", int(match.group(2))))

        for cell, instance, pins in design.cells:
            if partition is not None and cell == partition.design:
                self.blocks[instance] = pins
                nets = pins.get("scan_in", [])
                for position, net in enumerate(nets):
                    chain = partition.bit_index("scan_in", position, len(nets))
                    self.add_sink(net, ("partition", instance, chain))
                continue
            match = SCAN_FLOP.match(cell)
            if match:
                output, inverts = ("QN", 1) if "QN" in pins else ("Q", 0)
                for pin in ("SI", "CLK", output):
                    if len(pins.get(pin, [])) != 1:
                        raise TraceError(f"scan flop {instance} ({cell}) has no single {pin} connection")
                self.flops[instance] = ("falling" if match.group(1) == "L" else "rising",
                                        design.find(pins["CLK"][0]), design.find(pins[output][0]), inverts)
                self.add_sink(pins["SI"][0], ("flop", instance))
                continue
            if FLOP.match(cell):
                self.other_flops.append(instance)
                continue
            for pattern, kind, source, output in ((BUFFER, "buffer", "A", "Y"), (INVERTER, "inverter", "A", "Y"),
                                                  (LATCH, "latch", "D", "Q"), (CLOCK_GATE, "gate", "CLK", "GCLK")):
                if pattern.match(cell) and len(pins.get(source, [])) == 1 and len(pins.get(output, [])) == 1:
                    upstream = design.find(pins[source][0])
                    downstream = design.find(pins[output][0])
                    if kind != "gate":
                        self.through.setdefault(upstream, []).append((kind, instance, downstream))
                    if kind != "latch":
                        self.clock_driver[downstream] = (kind, instance, upstream)
                    break

    def add_sink(self, net, sink):
        self.sinks.setdefault(self.design.find(net), []).append(sink)

    def block_pin(self, instance, port, index):
        nets = self.blocks[instance].get(port)
        if nets is None:
            raise TraceError(f"{instance} has no {port} connection")
        for position, net in enumerate(nets):
            if self.partition.bit_index(port, position, len(nets)) == index:
                return self.design.find(net)
        raise TraceError(f"{instance} pin {port}[{index}] is not connected")

    # The scan sinks that a net reaches through buffers, inverters and lockup latches.
    def reach(self, net):
        found = []
        stack = [(self.design.find(net), 0, 0)]
        visited = set()
        while stack:
            net, inverts, latches = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for sink in self.sinks.get(net, []):
                found.append((sink, inverts, latches))
            for kind, _, output in self.through.get(net, []):
                stack.append((output, inverts ^ (kind == "inverter"), latches + (kind == "latch")))
        return found

    # Port and polarity of a clock, back through buffers, inverters and clock gates.
    def clock_source(self, net):
        memo = self.clock_memo
        walked = []
        source = None
        while net not in memo:
            walked.append(net)
            driver = self.clock_driver.get(net)
            if driver is None or len(walked) > 256:
                source = ("undriven", 0)
                break
            kind, name, upstream = driver
            if kind == "port":
                source = (name, 0)
                break
            net = upstream
        if source is None:
            source = memo[net]
        port, tail = source
        for net in reversed(walked):
            driver = self.clock_driver.get(net)
            if driver is not None and driver[0] == "inverter":
                tail ^= 1
            memo[net] = (port, tail)
        return memo[walked[0]] if walked else source


# TRACE
def trace_chain(netlist, index, start):
    """Elements of one chain from scan_in[index] on, and the scan_out bit it ends at."""
    elements = []
    on_chain = set()
    net = start
    while True:
        found = netlist.reach(net)
        if not found:
            last = elements[-1][1] if elements else f"scan_in[{index}]"
            raise TraceError(f"chain {index} ends after {last}: no scan input or scan output follows")
        if len(found) > 1:
            names = ", ".join(str(sink[1]) for sink, _, _ in found[:4])
            raise TraceError(f"chain {index} forks after {elements[-1][1] if elements else 'its scan input'}: {names}")
        sink, inverts, latches = found[0]
        if inverts:
            elements.append(("inverter", None))
        elements.extend([("latch", None)] * latches)
        if sink[0] == "port":
            return elements, sink[1]
        if sink[1:] in on_chain:
            raise TraceError(f"chain {index} runs in a loop at {sink[1]}")
        on_chain.add(sink[1:])
        if sink[0] == "flop":
            edge, clock, output, flop_inverts = netlist.flops[sink[1]]
            port, clock_inverted = netlist.clock_source(clock)
            if clock_inverted:
                edge = "rising" if edge == "falling" else "falling"
            elements.append(("flop", sink[1], edge, port, flop_inverts))
            net = output
        else:
            _, instance, chain = sink
            if chain not in netlist.partition.chains:
                raise TraceError(f"chain {index} enters {instance} at scan_in[{chain}], which has no chain")
            clock_pin, flops, inverted, falling = netlist.partition.chains[chain]
            clock_nets = netlist.blocks[instance].get(clock_pin, [])
            if len(clock_nets) != 1:
                raise TraceError(f"{instance} has no single {clock_pin} connection")
            port, clock_inverted = netlist.clock_source(netlist.design.find(clock_nets[0]))
            elements.append(("segment", instance, chain, flops, inverted, falling, port, clock_inverted))
            net = netlist.block_pin(instance, "scan_out", chain)


def summarize(elements):
    flops = 0
    inverted = 0
    falling = 0
    clocks = set()
    segments = []
    order_fault = None
    rising_seen = None
    for element in elements:
        kind = element[0]
        if kind == "inverter":
            inverted ^= 1
        elif kind == "flop":
            _, name, edge, port, inverts = element
            flops += 1
            inverted ^= inverts
            clocks.add(port)
            if edge == "falling":
                falling += 1
                if rising_seen and order_fault is None:
                    order_fault = f"falling-edge flop {name} follows rising-edge {rising_seen}"
            else:
                rising_seen = rising_seen or name
        elif kind == "segment":
            _, instance, chain, length, segment_inverted, segment_falling, port, clock_inverted = element
            flops += length
            inverted ^= segment_inverted
            falling += segment_falling
            clocks.add(port)
            name = f"{instance}:{chain}"
            segments.append((instance, chain))
            if clock_inverted and order_fault is None:
                order_fault = f"{name} has an inverted clock"
            if segment_falling and rising_seen and order_fault is None:
                order_fault = f"falling-edge flops of {name} follow rising-edge {rising_seen}"
            if length > segment_falling:
                rising_seen = rising_seen or name
    return flops, inverted, falling, clocks, segments, order_fault


# Where each planned partition chain should sit in the scan-out stream. The traced chain
# keeps its own flops and inverters between segments; each segment place takes the chain
# that the plan puts there, so that a netlist in another order fails in simulation too.
def expected_places(elements, planned, partition):
    places = []
    downstream = 0
    inverted = 0
    slot = len(planned)
    for element in reversed(elements):
        kind = element[0]
        if kind == "inverter":
            inverted ^= 1
        elif kind == "flop":
            downstream += 1
            inverted ^= element[4]
        elif kind == "segment":
            slot -= 1
            instance, chain = planned[slot]
            _, length, segment_inverted, _ = partition.chains[chain]
            places.append((instance, chain, length, downstream, segment_inverted ^ inverted))
            downstream += length
            inverted ^= segment_inverted
    return list(reversed(places))


def main():
    parser = argparse.ArgumentParser(
        description="Trace every scan chain of a final netlist and compare it with the level's chain plan.")
    parser.add_argument("netlist", nargs="+", help="Verilog netlist")
    parser.add_argument("--plan", required=True,
                        help="chain plan: one line per chain, index, clock port, then INSTANCE:CHAIN for each partition chain")
    parser.add_argument("--partition", help="chain table of the partition, written by this script at its level")
    parser.add_argument("--out", required=True, help="chain table to write")
    args = parser.parse_args()

    try:
        partition = Partition(args.partition) if args.partition else None
        plan, unscanned = read_plan(args.plan)
        if partition is None and any(segments for _, segments in plan.values()):
            raise TraceError(f"{args.plan} names partition chains: give --partition")
        netlist = Netlist(args.netlist, partition)
        design = netlist.design

        scan_in = {}
        for name, (direction, net) in design.ports.items():
            match = PORT_BIT.match(name)
            if match and direction == "input" and match.group(1) == "scan_in":
                scan_in[int(match.group(2))] = net
        if not scan_in:
            raise TraceError(f"{netlist.top} has no scan_in port")
        widths = {}
        for port in ("scan_in", "scan_out"):
            bits = sorted(int(m.group(2)) for m in map(PORT_BIT.match, design.ports) if m and m.group(1) == port)
            widths[port] = (bits[-1], bits[0]) if bits else None
        if widths["scan_out"] is None:
            raise TraceError(f"{netlist.top} has no scan_out port")

        chains = {}
        for index in sorted(scan_in):
            chains[index] = trace_chain(netlist, index, scan_in[index])
    except (NetlistError, TraceError, OSError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2

    # CHECKS AGAINST THE PLAN
    faults = []
    used_flops = set()
    used_segments = set()
    lines = [f"design {netlist.top}"]
    lines += [f"port {port} {msb} {lsb}" for port, (msb, lsb) in widths.items()]
    rows = []
    for index, (elements, ends_at) in chains.items():
        flops, inverted, falling, clocks, segments, order_fault = summarize(elements)
        used_flops.update(e[1] for e in elements if e[0] == "flop")
        used_segments.update(segments)
        clock = "+".join(sorted(clocks)) or "none"
        planned_clock, planned = plan.get(index, (None, None))
        if ends_at != index:
            faults.append((index, f"scan_in[{index}] reaches scan_out[{ends_at}]"))
        if order_fault:
            faults.append((index, order_fault))
        if planned is None:
            faults.append((index, "chain not in the plan"))
        else:
            if clock != planned_clock:
                faults.append((index, f"clock {clock}, planned {planned_clock}"))
            if segments != planned:
                traced_text = " ".join(f"{i}:{c}" for i, c in segments) or "none"
                planned_text = " ".join(f"{i}:{c}" for i, c in planned) or "none"
                faults.append((index, f"partition chains {traced_text}, planned {planned_text}"))
        lines.append(f"chain {index} {clock} {flops} {inverted} {falling}")
        for instance, chain in segments:
            lines.append(f"segment {index} {instance} {chain} {partition.chains[chain][1]}")
        if planned is not None and len(planned) == len(segments) and all(
                chain in partition.chains for _, chain in planned):
            for instance, chain, length, place, place_inverted in expected_places(elements, planned, partition):
                lines.append(f"expect {index} {instance} {chain} {length} {place} {place_inverted}")
        elif planned:
            faults.append((index, "planned partition chains cannot be placed, no order check in simulation"))
        rows.append((index, clock, flops, inverted, falling, segments))
    for index in sorted(set(plan) - set(chains)):
        faults.append((index, "planned chain has no scan_in port"))

    spare = sorted(set(netlist.flops) - used_flops)
    if spare:
        faults.append((None, f"{len(spare)} scan flops on no chain, first {spare[0]}"))
    for instance in sorted(netlist.blocks):
        for chain in sorted(partition.chains):
            if (instance, chain) not in used_segments:
                faults.append((None, f"{instance}:{chain} on no chain"))
    # Only the flops that the plan lists may have no scan, and each of them must be there.
    plain = {register_name(instance) for instance in netlist.other_flops}
    for instance in sorted(netlist.other_flops):
        if register_name(instance) not in unscanned:
            faults.append((None, f"flop {instance} has no scan and is not listed as unscanned"))
    for name in sorted(unscanned - plain):
        faults.append((None, f"listed unscanned flop {name} is not a flop without scan"))
    for index, text in faults:
        lines.append(f"fault {'-' if index is None else index} {text}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # REPORT
    longest = max(row[2] for row in rows)
    print(f"{netlist.top}: {len(rows)} chains, {len(netlist.flops)} scan flops, longest chain {longest} flops, "
          f"{len(netlist.other_flops)} flops without scan ({len(unscanned)} listed as unscanned)")
    print(f"{'chain':>5}  {'clock':<10} {'flops':>6}  {'inverted':<8}  {'falling':>7}  partition chains")
    for index, clock, flops, inverted, falling, segments in rows:
        listed = " ".join(f"{instance}:{chain}" for instance, chain in segments)
        print(f"{index:>5}  {clock:<10} {flops:>6}  {'yes' if inverted else 'no':<8}  {falling:>7}  {listed}")
    for index, text in faults:
        print(f"FAULT {'level' if index is None else f'chain {index}'}: {text}")
    print(f"trace {'FAIL' if faults else 'PASS'}: {len(faults)} faults, table {args.out}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
