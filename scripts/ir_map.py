#!/usr/bin/env python3
"""Draws a static IR-drop map from sign-off's NET.voltage.csv as a PNG."""
import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    """Blue through green and yellow to red, for 0 to 1."""
    stops = [(0.0, (20, 40, 140)), (0.35, (30, 160, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True, help="sign-off's ir/NET.voltage.csv")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True, help="supply voltage, V")
    parser.add_argument("--scale", type=float, default=1.0, help="power scale; static drop is linear in it")
    parser.add_argument("--full-scale", type=float, required=True, help="drop in percent at the top of the colour scale")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the die area")
    parser.add_argument("--bin", type=float, default=1.0, help="pixel size, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die = None
    with open(args.def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in line.replace("(", " ").replace(")", " ").split()[1:5]]
                die = [value / units for value in numbers]
                break
    if die is None:
        sys.exit("ir_map: no DIEAREA in %s" % args.def_file)
    columns = int(die[2] / args.bin) + 1
    rows = int(die[3] / args.bin) + 1
    worst = [[None] * columns for _ in range(rows)]
    count = 0
    peak = 0.0
    with open(args.csv) as text:
        for record in csv.DictReader(text):
            volts = float(record["Voltage"])
            drop = (args.supply - volts) if args.net == "VDD" else volts
            drop_pct = 100.0 * drop * args.scale / args.supply
            column = int(float(record["X location"]) / args.bin)
            row = int(float(record["Y location"]) / args.bin)
            if not (0 <= column < columns and 0 <= row < rows):
                sys.exit("ir_map: point outside the die: %s" % record)
            if worst[row][column] is None or drop_pct > worst[row][column]:
                worst[row][column] = drop_pct
            peak = max(peak, drop_pct)
            count += 1
    if count == 0:
        sys.exit("ir_map: no points in %s" % args.csv)

    # No point: dark grey, the partitions' inside and empty rows.
    pixels = []
    for row in reversed(range(rows)):
        pixels.append([(40, 40, 40) if value is None else colour(value / args.full_scale) for value in worst[row]])
    write_png(args.out, columns, rows, pixels)
    print("%s: %d points, worst %.3f%% at %.2f times the power, scale 0 to %.2f%%"
          % (args.out, count, peak, args.scale, args.full_scale))


if __name__ == "__main__":
    main()
