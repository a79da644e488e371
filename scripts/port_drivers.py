#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

GROUP = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;')
STATE = re.compile(r'^\s*(ff|latch|statetable)\s*\(|^\s*clock_gating_integrated_cell\s*:')
MAX_DEPTH = 64


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}            # pin: input, output or inout
        self.functions = {}             # output pin: Liberty function
        self.state = None               # ff, latch or clock_gate

    def kind(self):
        if self.state:
            return self.state
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        if len(outputs) != 1:
            return "macro" if not self.functions else "logic"
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        if not function:
            return "macro"
        if function in ("0", "1"):
            return "constant"
        if len(inputs) == 1 and function == inputs[0]:
            return "buffer"
        if len(inputs) == 1 and function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
        return "logic"


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    with opener(path, "rt") as handle:
        for line in handle:
            line = re.sub(r"/\*.*?\*/", "", line)
            group = GROUP.search(line)
            if group:
                kind, name = group.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                    cell_depth = depth + 1
                elif cell is not None:
                    pin = name
                    pin_depth = depth + 1
            elif cell is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute and pin is not None and depth == pin_depth:
                    key, value = attribute.groups()
                    if key == "direction":
                        cell.directions[pin] = value.strip()
                    else:
                        cell.functions[pin] = value.strip()
                state = STATE.match(line)
                if state and depth == cell_depth:
                    word = state.group(1)
                    if word is None or word == "statetable":
                        cell.state = "clock_gate"
                    elif cell.state != "clock_gate":
                        cell.state = word
            depth += line.count("{") - line.count("}")
            if pin is not None and depth < pin_depth:
                pin = None
            if cell is not None and depth < cell_depth:
                cell = None


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.nets = {}

    def connections(self, module_name):
        if module_name not in self.nets:
            module = self.modules[module_name]
            loads = defaultdict(list)
            for cell, instance, connected in module.instances:
                for pin, net in netlist.pin_bits(self.modules, cell, connected).items():
                    loads[net].append((cell, instance, pin, connected))
            sources = dict(module.assigns)
            self.nets[module_name] = (loads, sources)
        return self.nets[module_name]

    def direction(self, cell, pin):
        base = pin.split("[")[0]
        if cell in self.modules:
            return self.modules[cell].directions.get(base)
        if cell in self.cells:
            return self.cells[cell].directions.get(base) or self.cells[cell].directions.get(pin)
        return None

    # Follows one output bit back through assigns, buffers, inverters and
    # module boundaries to the cell that makes its value.
    def trace(self, module_name, net):
        scope = ""
        hops = []
        for _ in range(MAX_DEPTH):
            module = self.modules[module_name]
            loads, sources = self.connections(module_name)
            if net.startswith("const:"):
                return "constant", net[6:], hops
            if net in sources:
                net = sources[net]
                continue
            base = net.split("[")[0]
            if module.directions.get(base) == "input":
                return "input port", net, hops
            unknown = [entry for entry in loads.get(net, [])
                       if entry[0] not in self.modules and entry[0] not in self.cells]
            if unknown:
                return "unknown cell", f"{unknown[0][0]} {scope}{unknown[0][1]}", hops
            drivers = [entry for entry in loads.get(net, [])
                       if self.direction(entry[0], entry[2]) in ("output", "inout")]
            if not drivers:
                return "undriven", net, hops
            if len(drivers) > 1:
                names = ", ".join(f"{scope}{driver[1]}" for driver in drivers[:3])
                return "several drivers", names, hops
            cell, instance, pin, connected = drivers[0]
            if cell in self.modules:
                scope = f"{scope}{instance}/"
                module_name = cell
                net = pin
                continue
            kind = self.cells[cell].kind()
            if kind in ("buffer", "inverter"):
                hops.append(cell)
                pins = netlist.pin_bits(self.modules, cell, connected)
                inputs = [name for name, direction in self.cells[cell].directions.items() if direction == "input"]
                net = pins.get(inputs[0], "const:open")
                continue
            return kind, f"{cell} {scope}{instance}", hops
        return "loop", net, hops


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name.split("[")[0], pattern)
               for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description="Lists the cell behind every output port of a netlist "
                                                 "and fails where it is not a flop.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened block, traced through its output pins")
    parser.add_argument("--ports", nargs="+", default=["*"], help="output ports to check")
    parser.add_argument("--allow-constant", nargs="+", default=[], metavar="PORT",
                        help="ports that may be tied, such as scan outputs before stitching")
    parser.add_argument("--report", help="one line per output bit")
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        modules = netlist.parse(arguments.netlist)
        for path in arguments.block:
            for name, module in netlist.parse(path).items():
                if name in modules:
                    raise netlist.NetlistError(f"{path}: module {name} is defined twice")
                modules[name] = module
    except (OSError, netlist.NetlistError, ValueError, IndexError) as error:
        print(f"FAIL port drivers: cannot read the inputs: {error}")
        return 1
    if arguments.top not in modules:
        print(f"FAIL port drivers: no module {arguments.top} in {arguments.netlist}")
        return 1
    if not any(cell.state == "ff" for cell in cells.values()):
        print("FAIL port drivers: the Liberty files describe no flop")
        return 1

    design = Design(modules, cells)
    top = modules[arguments.top]
    lines = []
    summary = defaultdict(lambda: defaultdict(int))
    misses = []
    checked = 0
    for port in top.ports:
        if top.directions[port] != "output" or not matches(port, arguments.ports):
            continue
        for bit in top.bits(port):
            checked += 1
            try:
                kind, what, hops = design.trace(arguments.top, bit)
            except (netlist.NetlistError, KeyError, IndexError) as error:
                kind, what, hops = "unread", str(error), []
            allowed = kind == "ff" or (kind == "constant" and matches(bit, arguments.allow_constant))
            through = f" through {' '.join(hops)}" if hops else ""
            label = "flop" if kind == "ff" else kind
            lines.append(f"{'ok  ' if allowed else 'MISS'} {bit:24} {label:15} {what}{through}")
            summary[port][label if allowed else f"{label} (miss)"] += 1
            if not allowed:
                misses.append(f"{bit}: {label} {what}{through}")

    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for port, kinds in summary.items():
        counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        print(f"  {port:16} {counts}")
    if checked == 0:
        print(f"FAIL port drivers: no output port of {arguments.top} matches {' '.join(arguments.ports)}")
        return 1
    if misses:
        for miss in misses[:10]:
            print(f"  MISS {miss}")
        print(f"FAIL port drivers: {len(misses)} of {checked} output bits of {arguments.top} "
              f"are not driven by a flop ({arguments.netlist})")
        return 1
    print(f"PASS port drivers: all {checked} output bits of {arguments.top} come from flops "
          f"through buffers and inverters only ({arguments.netlist})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
