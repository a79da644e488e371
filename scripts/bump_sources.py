#!/usr/bin/env python3
"""Prints the [power] sources of signoff/hpu.toml from a top DEF."""
import re
import sys

PAD = 16.0            # bump footprint along the strap, um
STEP = 2.0            # source points along the footprint, um


def stripes(def_file, layer):
    """Stripe centres of M9 (x) or M8 (y) in um, by supply net."""
    found = {"VDD": set(), "VSS": set()}
    net = None
    units = 1000.0
    in_special = False
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            if not in_special:
                continue
            head = re.match(r"\s*- (\S+)", line)
            if head:
                net = head.group(1)
            if layer == "M9":
                stripe = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) 0 \)", line)
            else:
                stripe = re.search(r"M8 \d+ \+ SHAPE STRIPE \( 0 (\d+) \)", line)
            if stripe and net in found:
                found[net].add(int(stripe.group(1)) / units)
    return {name: sorted(values) for name, values in found.items()}, units


def main(def_file):
    columns, _ = stripes(def_file, "M9")
    rows, _ = stripes(def_file, "M8")
    sources = {"VDD": [], "VSS": []}
    # Each VDD stripe has its VSS partner beside it, and a bump sits on the
    # middle of each M9 pair and M8 pair. Its points lie on the M9 stripe of
    # its own net, over the length of its footprint.
    for column, (vdd_x, vss_x) in enumerate(zip(columns["VDD"], columns["VSS"])):
        for row, (vdd_y, vss_y) in enumerate(zip(rows["VDD"], rows["VSS"])):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = vdd_x if net == "VDD" else vss_x
            middle_y = (vdd_y + vss_y) / 2
            for index in range(int(PAD / STEP) + 1):
                y = middle_y - PAD / 2 + index * STEP
                sources[net].append('["M9", %.3f, %.3f]' % (x, y))
    for net in ("VDD", "VSS"):
        print("sources.%s = [" % net)
        for index in range(0, len(sources[net]), 4):
            print("  " + ", ".join(sources[net][index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main(sys.argv[1])
