#!/usr/bin/env python3
"""Power at the power virus by cause, from the power split of a whole sign-off run."""

import argparse
import collections
import csv
import re
import sys

BUFFER = re.compile(r"^(BUF|INV|HB)")
FLOP = re.compile(r"^(SDF|DFF|S?DFF|DHL|DLL)")
CLOCK_NAME = re.compile(r"^(clkbuf|clock|bank_clock|clockgate)")

# REGISTER GROUPS
# The first pattern that matches a register's name gives its group.
GROUPS = {
    "hpu": [
        (r"^g_lane\.u_lane\.bc_", "broadcast registers"),
        (r"^g_lane\.u_lane\.response_", "response registers"),
        (r"^g_lane\.u_lane\.", "lane entries and scheduler"),
        (r"^u_input\.", "input stage"),
        (r"^u_key_queue\.", "key queues"),
        (r"^u_reorder_queue\.", "reorder queues"),
        (r"^u_output\.", "output stage"),
        (r"^u_part\d", "partitions"),
        (r".", "registers, TAP, MBIST and resets"),
    ],
    "hpu_part": [
        (r"^g_lane_capture\.|^valid_q", "lane capture registers"),
        (r"^g_bank\.u_bank\.u_queue\.", "bank request queues"),
        (r"^g_bank\.u_bank\.u_result_queue\.", "bank result queues"),
        (r"^g_bank\.u_bank\.u_ram\.|^g_bank\.u_bank\.u_macro", "bank SRAM wrapper"),
        (r"^g_bank\.u_bank\.u_arbiter\.", "bank arbiters"),
        (r"^g_bank\.u_bank\.", "bank compare and write stage"),
        (r"^u_steer\.rsp_", "answer registers"),
        (r"^u_steer\.", "response steering"),
        (r".", "clear, MBIST and port registers"),
    ],
}


def group_of(level, name):
    plain = re.sub(r"\[\d+\]", "", name.replace("\\", ""))
    for pattern, group in GROUPS[level]:
        if re.search(pattern, plain):
            return group
    raise ValueError(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(GROUPS))
    parser.add_argument("split_dir")
    parser.add_argument("--csv", help="write the rows here as well")
    args = parser.parse_args()

    # CONNECTIVITY
    master = {}
    pins = {}
    driver = {}
    sinks = collections.defaultdict(list)
    ports = {}
    with open(f"{args.split_dir}/connections.txt") as handle:
        for line in handle:
            # Tcl list elements, braced where they hold brackets
            words = [word[1:-1] if word.startswith("{") and word.endswith("}") else word for word in line.split()]
            if len(words) < 2 or (len(words) - 2) % 3:
                sys.exit(f"power breakdown: unparsed line: {line.strip()}")
            name, cell = words[0].replace("\\", ""), words[1]
            words = [word.replace("\\", "") for word in words]
            triples = [(words[i], words[i + 1], words[i + 2]) for i in range(2, len(words), 3)]
            if cell == "PORT":
                pin, direction, net = triples[0]
                ports[name] = direction
                if direction == "INPUT":
                    driver[net] = ("PORT", name)
                else:
                    sinks[net].append(("PORT", name))
                continue
            master[name] = cell
            pins[name] = triples
            for pin, direction, net in triples:
                if direction == "OUTPUT":
                    driver[net] = (name, pin)
                else:
                    sinks[net].append((name, pin))

    # POWER
    power = {}
    with open(f"{args.split_dir}/power.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (float(row["total_w"]), float(row["switching_w"]), float(row["clock_pin_w"]))
    missing = [name for name in master if name not in power]
    if missing:
        sys.exit(f"power breakdown: {len(missing)} cells have no power, first {missing[0]}")

    def is_macro(name):
        return not master[name].endswith(("_R", "_L", "_SL"))

    def is_flop(name):
        return bool(FLOP.match(master[name])) and not is_macro(name)

    def is_buffer(name):
        return bool(BUFFER.match(master[name])) and not is_macro(name)

    def output_nets(name):
        return [net for pin, direction, net in pins[name] if direction == "OUTPUT"]

    def input_nets(name):
        return [net for pin, direction, net in pins[name] if direction == "INPUT"]

    # CLOCK NETWORK
    # Forward from the clock ports through buffers, clock multiplexers and
    # clock gates, up to the clock pins of registers and macros.
    clock_cells = set()
    gated = set()
    frontier = [(net, False) for net, source in driver.items()
                if source[0] == "PORT" and source[1] in ("core_clk", "reg_clk", "tck")]
    seen = set()
    while frontier:
        net, behind_gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in sinks[net]:
            if cell == "PORT" or is_flop(cell) or is_macro(cell):
                continue
            cell_master = master[cell]
            through = (is_buffer(cell) or cell_master.startswith("ICG")
                       or (cell.startswith("u_clock_mux") and pin in ("A1", "A2", "B1", "B2")))
            if not through or (cell_master.startswith("ICG") and pin != "CLK"):
                continue
            clock_cells.add(cell)
            now_gated = behind_gate or cell_master.startswith("ICG")
            if now_gated:
                gated.add(cell)
            for out in output_nets(cell):
                frontier.append((out, now_gated))

    # ROOTS OF BUFFER TREES
    def root(net, depth=0):
        source = driver.get(net)
        if source is None or source[0] == "PORT" or depth > 200:
            return source
        cell = source[0]
        if is_buffer(cell) and cell not in clock_cells:
            inputs = input_nets(cell)
            if len(inputs) == 1:
                return root(inputs[0], depth + 1)
        return source

    # GROUPS OF LOGIC CELLS
    # A logic cell belongs to the nearest register, macro or port that it
    # feeds, found by a backward walk from every endpoint at once.
    label = {}
    queue = collections.deque()
    for name in master:
        if name in clock_cells:
            continue
        if is_flop(name) or is_macro(name):
            group = group_of(args.level, name)
            for pin, direction, net in pins[name]:
                if direction == "INPUT":
                    queue.append((net, group))
    for net, readers in sinks.items():
        for cell, pin in readers:
            if cell == "PORT":
                queue.append((net, "output ports"))
    visited = set()
    while queue:
        net, group = queue.popleft()
        if net in visited:
            continue
        visited.add(net)
        source = driver.get(net)
        if source is None or source[0] == "PORT":
            continue
        cell = source[0]
        if cell in clock_cells or is_flop(cell) or is_macro(cell) or cell in label:
            continue
        label[cell] = group
        for net_in in input_nets(cell):
            queue.append((net_in, group))

    # CRC AND HOME BUCKET
    # Logic driven by the key queues' read data that feeds a bucket register.
    crc_cells = set()
    if args.level == "hpu":
        frontier = [net for name in master if name.startswith("u_key_queue") and is_macro(name)
                    for net in output_nets(name)]
        reached = set()
        while frontier:
            net = frontier.pop()
            for cell, pin in sinks[net]:
                if cell == "PORT" or cell in reached or is_flop(cell) or is_macro(cell) or cell in clock_cells:
                    continue
                reached.add(cell)
                frontier.extend(output_nets(cell))
        for cell in reached:
            if not is_buffer(cell) and label.get(cell) in ("broadcast registers", "lane entries and scheduler"):
                crc_cells.add(cell)

    # ROWS
    rows = collections.OrderedDict()

    # A flop counts once, in its clock pin row.
    def add(row, name, value, count=1):
        entry = rows.setdefault(row, [0, 0.0])
        entry[0] += count
        entry[1] += value

    for name in master:
        total, switching, clock_pin = power[name]
        cell_master = master[name]
        if cell_master.startswith(("TAPCELL", "FILLER", "DECAP", "FILL")) or name.startswith(("FILLER", "TAP", "PHY")):
            add("fill, tap and decap cells", name, total)
        elif is_macro(name):
            add(f"macros ({cell_master}, kit view)", name, total)
        elif name in clock_cells:
            if cell_master.startswith("ICG"):
                add("clock gates", name, total)
            elif name in gated:
                add("clock tree behind clock gates", name, total)
            else:
                add("clock tree, ungated", name, total)
        elif is_flop(name):
            group = group_of(args.level, name)
            add(f"{group}: clock pins", name, clock_pin)
            add(f"{group}: internal and leakage", name, total - clock_pin - switching, 0)
            add(f"{group}: output nets", name, switching, 0)
        elif name.startswith("hold"):
            add("hold buffers", name, total)
        elif is_buffer(name):
            source = root(input_nets(name)[0]) if input_nets(name) else None
            if source is None:
                add("buffers without a driver (spares)", name, total)
            elif source[0] == "PORT":
                add(f"buffers on input ports", name, total)
            elif master.get(source[0]) == "hpu_part":
                add("merge nets from the partitions: buffers", name, total)
            elif is_flop(source[0]):
                add(f"{group_of(args.level, source[0])}: output nets", name, total)
            elif is_macro(source[0]):
                add(f"{group_of(args.level, source[0])}: macro output buffers", name, total)
            elif source[0] in crc_cells:
                add("CRC and home bucket", name, total)
            elif source[0] in label:
                add(f"{label[source[0]]}: logic", name, total)
            else:
                add("other buffers", name, total)
        elif name in crc_cells:
            add("CRC and home bucket", name, total)
        elif name in label:
            add(f"{label[name]}: logic", name, total)
        elif total == 0.0:
            add("cells without power (spares, ties)", name, total)
        else:
            add("logic feeding no register", name, total)

    grand = sum(value for count, value in rows.values())
    width = max(len(row) for row in rows)
    print(f"{'row':<{width}}  {'cells':>6}  {'mW':>7}")
    for row, (count, value) in sorted(rows.items(), key=lambda item: -item[1][1]):
        print(f"{row:<{width}}  {count:>6}  {value * 1e3:7.3f}")
    print(f"{'total':<{width}}  {sum(count for count, value in rows.values()):>6}  {grand * 1e3:7.3f}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["row", "cells", "mw"])
            for row, (count, value) in rows.items():
                writer.writerow([row, count, f"{value * 1e3:.4f}"])


if __name__ == "__main__":
    main()
