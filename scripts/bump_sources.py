#!/usr/bin/env python3
"""Prints the [power] sources of signoff/hpu.toml from a top DEF."""
import re
import sys

PITCH = 50.0          # bump array pitch, um
FOOTPRINT = 16.0      # bump pad, um square
STEP = 2.0            # source points along a strap, um


def read_def(def_file):
    """Die size and M9 stripes (centre, width) by supply net, in um."""
    stripes = {"VDD": set(), "VSS": set()}
    die = None
    net = None
    units = 1000.0
    in_special = False
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            area = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if area:
                die = [int(value) / units for value in area.groups()]
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            if not in_special:
                continue
            head = re.match(r"\s*- (\S+)", line)
            if head:
                net = head.group(1)
            stripe = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) -?\d+ \)", line)
            if stripe and net in stripes:
                stripes[net].add((int(stripe.group(2)) / units, int(stripe.group(1)) / units))
    if die is None:
        sys.exit("bump_sources: no DIEAREA in %s" % def_file)
    if not stripes["VDD"] or not stripes["VSS"]:
        sys.exit("bump_sources: no M9 stripes of VDD and VSS in %s" % def_file)
    return die, stripes


def array(low, high):
    """Bump centres along one axis: as many as fit whole, centred on the die."""
    count = int((high - low - FOOTPRINT) // PITCH) + 1
    first = (low + high - PITCH * (count - 1)) / 2
    return [first + index * PITCH for index in range(count)]


def main(def_file):
    die, stripes = read_def(def_file)
    columns = array(die[0], die[2])
    rows = array(die[1], die[3])
    sources = {"VDD": [], "VSS": []}

    # BUMPS
    # VDD and VSS alternate in a checkerboard, and each bump feeds the M9
    # stripes of its own net that lie wholly under its pad.
    for column, x in enumerate(columns):
        for row, y in enumerate(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            under = [centre for centre, width in sorted(stripes[net])
                     if centre - width / 2 >= x - FOOTPRINT / 2 and centre + width / 2 <= x + FOOTPRINT / 2]
            if not under:
                sys.exit("bump_sources: no %s stripe under the bump at (%.3f, %.3f)" % (net, x, y))
            for centre in under:
                for index in range(int(FOOTPRINT / STEP) + 1):
                    point_y = y - FOOTPRINT / 2 + index * STEP
                    sources[net].append('["M9", %.3f, %.3f]' % (centre, point_y))

    print("# %d x %d bumps on a %.0f um pitch, centred on the die" % (len(columns), len(rows), PITCH))
    for net in ("VDD", "VSS"):
        print("sources.%s = [" % net)
        for index in range(0, len(sources[net]), 4):
            print("  " + ", ".join(sources[net][index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main(sys.argv[1])
