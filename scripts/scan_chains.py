#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF")
SPARE = re.compile(r"^spare_")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
MAX_DEPTH = 64


class ChainError(Exception):
    pass


class Level:
    def __init__(self, modules, name):
        self.modules = modules
        self.module = modules[name]
        self.loads = defaultdict(list)      # net bit: [(cell, instance, pin bit, pins)]
        self.aliases = defaultdict(list)    # net bit: [net bits assigned from it]
        self.scan_flops = {}                # instance: its QN net
        self.spare_flops = set()            # spare cells, kept off the chains
        for cell, instance, connections in self.module.instances:
            pins = netlist.pin_bits(modules, cell, connections)
            for pin, net in pins.items():
                self.loads[net].append((cell, instance, pin, pins))
            if SCAN_FLOP.match(cell) and SPARE.match(instance):
                self.spare_flops.add(instance)
            elif SCAN_FLOP.match(cell):
                self.scan_flops[instance] = pins.get("QN")
        for target, source in self.module.assigns:
            self.aliases[source].append(target)
        self.outputs = {name for port in self.module.ports if self.module.directions[port] == "output"
                        for name in self.module.bits(port)}

    # A QN also feeds functional logic, so only SI pins, partition scan
    # inputs and scan_out ports count as the next stage, reached through
    # buffers, inverters and assigns.
    def next_stage(self, net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        for _ in range(MAX_DEPTH):
            further = []
            for current, inversions in frontier:
                if current in seen or current.startswith("const:"):
                    continue
                seen.add(current)
                if current in self.outputs and current.startswith("scan_out["):
                    found.append(("port", current, inversions))
                for alias in self.aliases.get(current, []):
                    further.append((alias, inversions))
                for cell, instance, pin, pins in self.loads.get(current, []):
                    if SCAN_FLOP.match(cell) and pin == "SI" and instance in self.spare_flops:
                        raise ChainError(f"the spare flop {instance} is on a chain")
                    if SCAN_FLOP.match(cell) and pin == "SI":
                        found.append(("flop", instance, inversions))
                    elif cell in self.modules and pin.startswith("scan_in["):
                        found.append(("block", (cell, instance, pin, pins), inversions))
                    elif BUFFER.match(cell) and pin == "A":
                        further.append((pins["Y"], inversions))
                    elif INVERTER.match(cell) and pin == "A":
                        further.append((pins["Y"], inversions + 1))
            frontier = further
            if not frontier:
                break
        return found

    def trace(self, start, blocks):
        net = start
        length = 0
        inversions = 0
        members = []
        while True:
            targets = self.next_stage(net)
            if len(targets) != 1:
                names = [str(target[1]) if target[0] != "block" else target[1][1] for target in targets]
                raise ChainError(f"after {length} flops the chain from {start} reaches "
                                 f"{len(targets)} scan targets {names[:4]}")
            kind, target, stage_inversions = targets[0]
            inversions += stage_inversions
            if kind == "port":
                return length, inversions % 2, target, members
            if kind == "flop":
                if target in members:
                    raise ChainError(f"the chain from {start} loops at {target}")
                members.append(target)
                length += 1
                inversions += 1             # SI in, QN out
                net = self.scan_flops[target]
                if net is None:
                    raise ChainError(f"scan flop {target} has no QN connected")
                continue
            cell, instance, pin, pins = target
            inner_length, inner_inversions, out_pin, _ = blocks[cell][pin]
            if out_pin not in pins:
                raise ChainError(f"{instance}/{out_pin} is not connected")
            members.append(f"{instance}/{pin}")
            length += inner_length
            inversions += inner_inversions
            net = pins[out_pin]


def chains_of(level, blocks):
    result = {}
    for port in level.module.ports:
        if port != "scan_in" or level.module.directions[port] != "input":
            continue
        for bit in level.module.bits(port):
            result[bit] = level.trace(bit, blocks)
    if not result:
        raise ChainError(f"{level.module.name} has no scan_in port")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block")
    parser.add_argument("--include", required=True, help="chain table for the testbench")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        blocks = {}
        modules = netlist.parse(arguments.netlist)
        block_flops = 0
        for item in arguments.block:
            name, path = item.split("=", 1)
            block_modules = netlist.parse(path)
            inner = Level(block_modules, name)
            blocks[name] = chains_of(inner, {})
            modules[name] = block_modules[name]
            copies = sum(1 for cell, _, _ in modules[arguments.top].instances if cell == name)
            block_flops += copies * len(inner.scan_flops)
        level = Level(modules, arguments.top)
        chains = chains_of(level, blocks)
    except OSError as error:
        print(f"FAIL scan chains {arguments.top}: {error.filename}: {error.strerror}")
        return 1
    except (netlist.NetlistError, ChainError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL scan chains {arguments.top}: {error}")
        return 1

    # CHAIN TABLE
    covered = set()
    lines = []
    ordered = sorted(chains, key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1)))
    for bit in ordered:
        length, inversion, end, members = chains[bit]
        covered.update(member for member in members if "/" not in member)
        lines.append(f"{bit:14s} {length:5d} flops  {'inverting' if inversion else 'true':9s}  to {end}")
    uncovered = sorted(set(level.scan_flops) - covered)
    mismatched = [bit for bit in ordered if re.sub(r"scan_in", "scan_out", bit) != chains[bit][2]]
    total = sum(chains[bit][0] for bit in ordered)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.write(f"{total} flops on {len(ordered)} chains, {len(level.scan_flops)} scan flops in "
                     f"{arguments.top} itself and {block_flops} in its blocks\n")
    with open(arguments.include, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(ordered)};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                     + ", ".join(str(chains[bit][0]) for bit in ordered) + "};\n")
        handle.write("localparam bit CHAIN_INVERTS [CHAINS] = '{"
                     + ", ".join(str(chains[bit][1]) for bit in ordered) + "};\n")
        handle.write(f"localparam int LONGEST_CHAIN = {max(chains[bit][0] for bit in ordered)};\n")
    print("\n".join(lines))

    if uncovered or mismatched:
        print(f"FAIL scan chains {arguments.top}: {len(uncovered)} scan flops on no chain {uncovered[:4]}, "
              f"chains ending on another port {mismatched[:4]}")
        return 1
    print(f"scan chains {arguments.top}: {len(ordered)} chains, {total} flops, every scan flop on one chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
