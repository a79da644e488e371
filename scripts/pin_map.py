#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bump_sources import FOOTPRINT, PITCH, array  # noqa: E402

FINAL_DEF = "build/hpu/final/hpu.def"
PLACED_DEF = "build/hpu/place/hpu.def"
CLOCKS = ("core_clk", "reg_clk", "tck")
EDGES = ("west", "south", "east", "north")
SUPPLIES = ("VDD", "VSS")


# DEF READING
def transform(rect, origin, orient):
    """A pin shape in die coordinates, for the orientations DEF allows."""
    (x1, y1), (x2, y2) = rect
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    corners = [turn(x1, y1), turn(x2, y2)]
    xs = sorted(point[0] + origin[0] for point in corners)
    ys = sorted(point[1] + origin[1] for point in corners)
    return xs[0], ys[0], xs[1], ys[1]


def read_def(path):
    units = 1000.0
    die = None
    pins = []
    in_pins = False
    pin = None
    shapes = []

    def close_port():
        for layer, rect in shapes:
            pin["shapes"].append((layer, transform(rect, pin["origin"], pin["orient"])))
        shapes.clear()

    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            if not in_pins:
                continue

            if words[0] == "-":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": [],
                       "origin": None, "orient": "N"}
                pins.append(pin)
            if pin is None:
                continue
            for key in ("DIRECTION", "USE"):
                if key in words:
                    pin[key.lower()] = words[words.index(key) + 1]
            if "LAYER" in words:
                numbers = [int(value) for point in re.findall(r"\( *(-?\d+) +(-?\d+) *\)", line) for value in point]
                layer = words[words.index("LAYER") + 1]
                shapes.append((layer, ((numbers[0], numbers[1]), (numbers[2], numbers[3]))))
            for key in ("PLACED", "FIXED", "COVER"):
                if key in words:
                    place = re.search(key + r" \( *(-?\d+) +(-?\d+) *\) +(\S+)", line)
                    pin["origin"] = (int(place.group(1)), int(place.group(2)))
                    pin["orient"] = place.group(3)
                    close_port()

    if die is None:
        sys.exit("pin_map: no DIEAREA in %s" % path)
    if not pins:
        sys.exit("pin_map: no PINS in %s" % path)
    for pin in pins:
        pin["shapes"] = [(layer, tuple(value / units for value in rect)) for layer, rect in pin["shapes"]]
    return die, pins


# EDGES AND GROUPS
def group_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def edge_of(rect, die):
    centre_x = (rect[0] + rect[2]) / 2
    centre_y = (rect[1] + rect[3]) / 2
    distance = {"west": centre_x - die[0], "east": die[2] - centre_x,
                "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(EDGES, key=lambda edge: distance[edge])


def along(rect, edge):
    """Position of a pin's centre along its edge: x on south and north, y on west and east."""
    if edge in ("south", "north"):
        return (rect[0] + rect[2]) / 2
    return (rect[1] + rect[3]) / 2


def signal_pins(pins, die):
    placed = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        layer, rect = pin["shapes"][0]
        edge = edge_of(rect, die)
        placed.append({"name": pin["name"], "group": group_name(pin["name"]), "direction": pin["direction"],
                       "layer": layer, "rect": rect, "edge": edge, "along": along(rect, edge)})
    return placed


def closest_pitch(positions):
    positions = sorted(positions)
    steps = [high - low for low, high in zip(positions, positions[1:]) if high > low]
    return min(steps) if steps else None


# RST OUTPUT
def table(title, header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(value.ljust(width) for value, width in zip(row, widths))).rstrip()

    text = [".. table:: " + title, "", rule, line(cells[0]), rule]
    text += [line(row) for row in cells[1:]]
    text += [rule, ""]
    return "\n".join(text)


def um(value):
    return "%.3f" % value


def span(values):
    if max(values) - min(values) < 0.0005:
        return um(values[0])
    return "%s to %s" % (um(min(values)), um(max(values)))


def outline_table(die):
    width = die[2] - die[0]
    height = die[3] - die[1]
    rows = [("width", um(width)), ("height", um(height)), ("area", "%.0f um2" % (width * height))]
    return table("Die outline", ["quantity", "value"], rows)


def edge_table(placed, layers):
    rows = []
    for edge in EDGES:
        on_edge = [pin for pin in placed if pin["edge"] == edge and pin["name"] not in CLOCKS]
        for layer in layers:
            here = [pin["along"] for pin in on_edge if pin["layer"] == layer]
            if not here:
                continue
            pitch = closest_pitch(here)
            sizes = Counter((round(pin["rect"][2] - pin["rect"][0], 3), round(pin["rect"][3] - pin["rect"][1], 3))
                            for pin in on_edge if pin["layer"] == layer)
            size = sizes.most_common(1)[0][0]
            rows.append((edge, layer, len(here), span(here), um(pitch) if pitch else "-",
                         "%s x %s" % (um(size[0]), um(size[1]))))
    return table("Signal pins by edge and layer without the clock pins (um along the edge)",
                 ["edge", "layer", "pins", "span", "closest pitch", "pin shape, x by y"], rows)


def group_table(placed, layers):
    groups = defaultdict(list)
    for pin in placed:
        groups[(pin["edge"], pin["group"])].append(pin)
    order = sorted(groups, key=lambda key: (EDGES.index(key[0]), min(pin["along"] for pin in groups[key]), key[1]))
    rows = []
    for edge, group in order:
        members = groups[(edge, group)]
        counts = [sum(1 for pin in members if pin["layer"] == layer) or "-" for layer in layers]
        direction = members[0]["direction"].lower().replace("input", "in").replace("output", "out")
        rows.append(["``%s``" % group, direction, edge, len(members)] + counts
                    + [span([pin["along"] for pin in members])])
    return table("Port groups", ["group", "dir", "edge", "pins"] + layers + ["span"], rows)


def clock_table(placed, die):
    rows = []
    for pin in placed:
        if pin["name"] not in CLOCKS:
            continue
        x = (pin["rect"][0] + pin["rect"][2]) / 2
        y = (pin["rect"][1] + pin["rect"][3]) / 2
        corner_x = "west" if x - die[0] <= die[2] - x else "east"
        corner_y = "south" if y - die[1] <= die[3] - y else "north"
        from_corner = min(x - die[0], die[2] - x) if pin["edge"] in ("south", "north") else min(y - die[1], die[3] - y)
        rows.append(("``%s``" % pin["name"], pin["edge"], pin["layer"], um(x), um(y),
                     "%s, %s%s" % (um(from_corner), corner_y, corner_x)))
    rows.sort(key=lambda row: CLOCKS.index(row[0].strip("`")))
    return table("Clock pins (pin centre)", ["pin", "edge", "layer", "x", "y", "from the nearest corner"], rows)


def supply_table(pins, die):
    rows = []
    for pin in pins:
        if pin["name"] not in SUPPLIES:
            continue
        shapes = defaultdict(set)
        for layer, rect in pin["shapes"]:
            shapes[layer].add(rect)
        for layer, rects in sorted(shapes.items()):
            tallest = max(rect[3] - rect[1] for rect in rects)
            if tallest >= 0.9 * (die[3] - die[1]):
                # A vertical strap's pin holds the strap and a short cap at each end,
                # so the long shapes are the straps.
                bands = sorted({(rect[0], rect[2]) for rect in rects if rect[3] - rect[1] >= 0.9 * tallest})
                kind = "vertical, die height, x"
            else:
                # Horizontal straps show as thin pins where they meet the west and east edges.
                bands = sorted({(rect[1], rect[3]) for rect in rects})
                kind = "horizontal, ends at the edges, y"
            centres = [(low + high) / 2 for low, high in bands]
            widths = sorted({round(high - low, 3) for low, high in bands})
            pitch = closest_pitch(centres)
            rows.append((pin["name"], layer, kind, len(bands), "/".join(um(width) for width in widths),
                         um(pitch) if pitch else "-", span(centres)))
    return table("Supply pins (strap centres)", ["net", "layer", "straps", "count", "width", "pitch", "span"], rows)


def bump_table(die):
    columns = array(die[0], die[2])
    rows = array(die[1], die[3])
    lines = [("array", "%d columns x %d rows, %d bumps" % (len(columns), len(rows), len(columns) * len(rows))),
             ("pitch, pad", "%.0f um, %.0f um square" % (PITCH, FOOTPRINT)),
             ("column x", ", ".join("%.3f" % x for x in columns)),
             ("row y", ", ".join("%.3f" % y for y in rows)),
             ("pad to die edge", "%s um west and east, %s um south and north"
              % (um(columns[0] - FOOTPRINT / 2 - die[0]), um(rows[0] - FOOTPRINT / 2 - die[1]))),
             ("nets", "VDD at the southwest bump, VSS and VDD alternating along rows and columns")]
    return table("Bump array by the rule of scripts/bump_sources.py", ["quantity", "value"], lines), columns, rows


def signoff_rows(config):
    """Bump rows that the [power] sources of a sign-off configuration imply, or None."""
    try:
        with open(config, "rb") as text:
            power = tomllib.load(text).get("power", {})
    except OSError:
        return None
    points = power.get("sources", {}).get("VDD", []) + power.get("sources", {}).get("VSS", [])
    if not points:
        return None
    lows = sorted({round(point[2], 3) for point in points})
    starts = [lows[0]] + [high for low, high in zip(lows, lows[1:]) if high - low > FOOTPRINT + 0.001]
    return [start + FOOTPRINT / 2 for start in starts]


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file",
                        help="top DEF; the final one if it exists, else the placed one")
    parser.add_argument("--layout", default="", help="run name of the layout, for the header")
    parser.add_argument("--signoff", default="signoff/hpu.toml", help="configuration whose bump sources are compared")
    parser.add_argument("--out", default="doc/integration_pins.rst")
    args = parser.parse_args()

    def_file = args.def_file or (FINAL_DEF if os.path.exists(FINAL_DEF) else PLACED_DEF)
    with open(def_file, "rb") as text:
        digest = hashlib.sha256(text.read()).hexdigest()[:12]
    die, pins = read_def(def_file)
    placed = signal_pins(pins, die)
    layers = sorted({pin["layer"] for pin in placed}, key=lambda name: int(re.sub(r"\D", "", name) or 0))

    source = "%s (%s)" % (def_file, "layout %s, sha256 %s" % (args.layout, digest) if args.layout else "sha256 " + digest)
    parts = [".. Written by scripts/pin_map.py from %s." % source,
             "   Run make integration-pins to write it again; do not edit by hand.", ""]
    parts.append(outline_table(die))
    parts.append(edge_table(placed, layers))
    parts.append(group_table(placed, layers))
    parts.append(clock_table(placed, die))
    parts.append(supply_table(pins, die))
    bumps, columns, rows = bump_table(die)
    parts.append(bumps)

    committed = signoff_rows(args.signoff)
    if committed is not None and [round(y, 2) for y in committed] != [round(y, 2) for y in rows]:
        parts.append("The ``[power]`` sources of ``%s`` imply %d bump rows at y = %s um, not the %d rows "
                     "above, so they were written for another outline and must be written again "
                     "for this one.\n" % (args.signoff, len(committed), ", ".join("%.3f" % y for y in committed),
                                          len(rows)))

    with open(args.out, "w") as out:
        out.write("\n".join(parts))
    print("pin_map: %d signal pins, die %.3f x %.3f um, from %s" % (len(placed), die[2] - die[0], die[3] - die[1],
                                                                    def_file))


if __name__ == "__main__":
    main()
