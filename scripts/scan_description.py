#!/usr/bin/env python3
"""Describe the scan chains of a routed netlist for DFT integration.

The chains are traced through the netlist itself: from each scan_in port
through buffers and inverters to the SI pin of a scan flop, from its output to
the next SI pin, and so on to a scan_out port. Cell functions come from the
Liberty files, so an inverting flop output or an inverter on a link is counted
wherever it is.

The description is plain text. Lines starting with # are comments. Each chain
starts with "chain N" and ends with "end chain N". Its header lines are

    scan_in PORT          the port that feeds the chain
    scan_out PORT         the port that the chain drives
    clock PORT EDGE       the clock port and the edge of it that shifts
    scan_enable PORT LEVEL  the port and the level (high or low) that shifts
    length N              number of flops
    link_inverters N      inverting cells on the links between the flops
    inversion P           0 or 1, the inversion from scan_in to scan_out

followed by one line per flop, scan_in side first:

    POSITION INVERSION INSTANCE

where INVERSION is 0 or 1, the inversion from the scan_in port to the flop's
scan input, so that after a load the flop holds the scan_in bit inverted
INVERSION times.
"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

from liberty_to_verilog import LibertyError, evaluate, read_cells


class TraceError(Exception):
    pass


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def liberty_paths(netlist_cells, directory):
    flavors = set()
    for cell in netlist_cells:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if match:
            flavors.add({"L": "LVT", "R": "RVT", "SL": "SLVT"}[match.group(1)])
    paths = []
    for flavor in sorted(flavors):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{flavor}_TT_nldm_2*.lib*")))
            if not found:
                raise TraceError(f"no {group} {flavor} TT Liberty file in {directory}")
            paths.append(found[0])
    for cell in netlist_cells:
        if "_ASAP7_" not in cell:
            path = os.path.join(directory, cell + ".lib")
            if os.path.exists(path):
                paths.append(path)
    return paths


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if re.search(r"^\s*assign\b", text, re.M):
        raise TraceError(f"{path}: assign statements are not traced")
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\(", text)
    if len(modules) != 1:
        raise TraceError(f"{path}: expected one flat module, found {len(modules)}")

    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = unescape(name)
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, net in connection.findall(body):
            if net:
                pins[pin] = unescape(net)
        instances[unescape(name)] = (cell, pins)
    if not instances:
        raise TraceError(f"{path}: no instances")
    return modules[0], ports, instances


class Netlist:
    def __init__(self, path, liberty_dir):
        self.top, self.ports, self.instances = read_netlist(path)
        cells = {cell for cell, _ in self.instances.values()}
        self.library = {}
        for liberty in liberty_paths(cells, liberty_dir):
            self.library.update(read_cells(liberty))
        missing = sorted(cells - set(self.library) - {c for c in cells if c.startswith(("TAP", "FILL", "DECAP"))})
        if missing:
            raise TraceError(f"no Liberty cell for {', '.join(missing[:10])}")

        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name].append(("port", name))
            elif direction == "output":
                self.loads[name].append(("port", name))
        for name, (cell, pins) in self.instances.items():
            library_pins = self.library.get(cell, {"pins": {}})["pins"]
            for pin, net in pins.items():
                direction = library_pins.get(pin, {}).get("direction")
                if direction == "output":
                    self.drivers[net].append((name, pin))
                elif direction == "input":
                    self.loads[net].append((name, pin))

    def cell_of(self, instance):
        return self.library[self.instances[instance][0]]

    def net_of(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        if net is None:
            raise TraceError(f"{instance} has no net on {pin}")
        return net

    def link_sense(self, instance):
        """(input pin, output pin, inverting) of a buffer or inverter, else None."""
        pins = self.cell_of(instance)["pins"]
        inputs = [p for p, a in pins.items() if a.get("direction") == "input"]
        outputs = [p for p, a in pins.items() if a.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or "function" not in pins[outputs[0]]:
            return None
        function = pins[outputs[0]]["function"]
        try:
            low, high = (evaluate(function, {inputs[0]: bit}) for bit in (0, 1))
        except (LibertyError, NameError, SyntaxError):
            return None
        if (low, high) == (0, 1):
            return inputs[0], outputs[0], 0
        if (low, high) == (1, 0):
            return inputs[0], outputs[0], 1
        return None

    def scan_flop(self, instance):
        """(output pin, inverting) of a mux-scan flop, else None."""
        cell = self.cell_of(instance)
        pins = cell["pins"]
        if len(cell["ff"]) != 1 or "SI" not in pins or "SE" not in pins:
            return None
        flop = cell["ff"][0]
        state, inverse = flop["variables"]
        outputs = [p for p, a in pins.items() if a.get("direction") == "output"]
        if len(outputs) != 1:
            raise TraceError(f"{instance}: scan flop with {len(outputs)} outputs")
        inputs = {p: 0 for p, a in pins.items() if a.get("direction") == "input"}
        sense = []
        for bit in (0, 1):
            values = dict(inputs, SE=1, SI=bit)
            stored = evaluate(flop["next_state"], values)
            sense.append(evaluate(pins[outputs[0]]["function"], {state: stored, inverse: 1 - stored}))
        if sense == [0, 1]:
            return outputs[0], 0
        if sense == [1, 0]:
            return outputs[0], 1
        raise TraceError(f"{instance}: output does not follow SI in shift")

    def forward(self, net):
        """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
        reached = []
        inverters = {}
        pending = [(net, 0, 0)]
        while pending:
            net, parity, count = pending.pop()
            for instance, pin in self.loads.get(net, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        reached.append(("port", pin, parity, count))
                    continue
                if pin == "SI" and self.scan_flop(instance):
                    reached.append((instance, pin, parity, count))
                    continue
                sense = self.link_sense(instance)
                if sense and pin == sense[0]:
                    input_pin, output_pin, inverting = sense
                    output = self.instances[instance][1].get(output_pin)
                    if output:
                        pending.append((output, parity ^ inverting, count + inverting))
        return reached

    def backward(self, net):
        """The input port behind a net through buffers, inverters and clock gates."""
        parity = 0
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"loop through {net}")
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise TraceError(f"net {net} has {len(drivers)} drivers")
            instance, pin = drivers[0]
            if instance == "port":
                return pin, parity
            sense = self.link_sense(instance)
            if sense:
                net = self.net_of(instance, sense[0])
                parity ^= sense[2]
                continue
            gate = [p for p, a in self.cell_of(instance)["pins"].items()
                    if a.get("clock_gate_clock_pin") == "true"]
            if len(gate) == 1:
                net = self.net_of(instance, gate[0])
                continue
            raise TraceError(f"net {net} is driven by {self.instances[instance][0]} {instance}")


def trace_chain(netlist, index):
    scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
    flops = []
    link_inverters = 0
    net, parity = scan_in, 0
    seen = set()
    while True:
        reached = netlist.forward(net)
        if len(reached) != 1:
            names = ", ".join(f"{i}/{p}" for i, p, _, _ in reached) or "nothing"
            source = flops[-1][0] if flops else scan_in
            raise TraceError(f"chain {index}: {source} reaches {names}")
        instance, pin, link_parity, count = reached[0]
        parity ^= link_parity
        link_inverters += count
        if instance == "port":
            if pin != scan_out:
                raise TraceError(f"chain {index} ends at {pin}")
            return flops, parity, link_inverters
        if instance in seen:
            raise TraceError(f"chain {index} loops at {instance}")
        seen.add(instance)
        flops.append((instance, parity))
        output, inverting = netlist.scan_flop(instance)
        net = netlist.net_of(instance, output)
        parity ^= inverting


def read_stitched(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 3:
                raise TraceError(f"{path}: bad line '{line.strip()}'")
            chain, position, instance = int(fields[0]), int(fields[1]), unescape(fields[2])
            if position != len(chains[chain]):
                raise TraceError(f"{path}: chain {chain} position {position} out of order")
            chains[chain].append(instance)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    parser.add_argument("--stitched", help="the stitch list to compare the traced order with")
    parser.add_argument("--liberty-dir",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms/asap7/lib/NLDM"))
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.liberty_dir)
        count = 0
        while f"scan_in[{count}]" in netlist.ports:
            count += 1
        if count == 0:
            raise TraceError(f"{arguments.netlist}: no scan_in ports")

        scan_flops = {name for name in netlist.instances if netlist.scan_flop(name)}
        chains = []
        for index in range(count):
            flops, inversion, link_inverters = trace_chain(netlist, index)
            clocks = set()
            for name, _ in flops:
                port, parity = netlist.backward(netlist.net_of(name, "CLK"))
                falling = netlist.cell_of(name)["ff"][0]["clocked_on"].startswith("!")
                clocks.add((port, parity ^ falling))
            enables = {netlist.backward(netlist.net_of(name, "SE")) for name, _ in flops}
            if len(clocks) != 1 or len(enables) != 1:
                raise TraceError(f"chain {index}: clocks {sorted(clocks)}, scan enables {sorted(enables)}")
            chains.append((index, flops, inversion, link_inverters, clocks.pop(), enables.pop()))

        chained = [name for chain in chains for name, _ in chain[1]]
        unchained = sorted(scan_flops - set(chained))
        if unchained:
            raise TraceError(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")

        if arguments.stitched:
            stitched = read_stitched(arguments.stitched)
            if sorted(stitched) != list(range(count)):
                raise TraceError(f"{arguments.stitched}: chains {sorted(stitched)}, netlist has {count}")
            for index, flops, *_ in chains:
                traced = [name for name, _ in flops]
                if traced != stitched[index]:
                    position = next((p for p, (a, b) in enumerate(zip(traced, stitched[index])) if a != b),
                                    min(len(traced), len(stitched[index])))
                    raise TraceError(f"chain {index} differs from {arguments.stitched} at position {position}")
    except (TraceError, LibertyError, OSError) as error:
        print(f"scan_description: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write(f"# scan chains of {netlist.top}, traced in {os.path.basename(arguments.netlist)}"
                     " by scripts/scan_description.py\n")
        handle.write("# per flop: position, inversion from scan_in to its SI pin, instance\n")
        for index, flops, inversion, link_inverters, (clock, clock_parity), (enable, enable_parity) in chains:
            handle.write(f"chain {index}\n")
            handle.write(f"scan_in scan_in[{index}]\n")
            handle.write(f"scan_out scan_out[{index}]\n")
            handle.write(f"clock {clock} {'fall' if clock_parity else 'rise'}\n")
            handle.write(f"scan_enable {enable} {'low' if enable_parity else 'high'}\n")
            handle.write(f"length {len(flops)}\n")
            handle.write(f"link_inverters {link_inverters}\n")
            handle.write(f"inversion {inversion}\n")
            for position, (name, parity) in enumerate(flops):
                handle.write(f"{position} {parity} {name}\n")
            handle.write(f"end chain {index}\n")

    for index, flops, inversion, link_inverters, (clock, _), _ in chains:
        print(f"chain {index:2d} {clock:8s} {len(flops):4d} flops, {link_inverters} link inverters, inversion {inversion}")
    compared = f", order as in {arguments.stitched}" if arguments.stitched else ""
    print(f"SCAN {len(chains)} chains, {len(chained)} flops{compared}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
