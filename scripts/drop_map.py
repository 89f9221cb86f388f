#!/usr/bin/env python3
"""Static IR drop map of one rail, from the voltage file that analyze_power_grid writes."""
import argparse
import csv
import struct
import sys
import zlib

SCALE_PCT = 3.5  # full scale of the colour map, so that maps of different runs compare


def colour(fraction):
    # dark blue through green and yellow to red
    stops = [(0.0, (20, 20, 90)), (0.35, (30, 140, 200)), (0.6, (60, 190, 80)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv from analyze_power_grid")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--die", type=float, nargs=2, default=[337.122, 226.8], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pixel", type=float, default=1.08, help="um per pixel, one cell row by default")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    width = int(args.die[0] / args.pixel) + 1
    height = int(args.die[1] / args.pixel) + 1
    worst = [[None] * width for _ in range(height)]
    peak = (-1.0, None)
    count = 0
    macros = {}
    with open(args.voltages) as text:
        reader = csv.reader(text)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit("drop_map: unexpected header %s in %s" % (header, args.voltages))
        for row in reader:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit("drop_map: unparsed line %d of %s: %s" % (reader.line_num, args.voltages, row))
            drop = args.supply - volts if args.net == "VDD" else volts
            column, line = int(x / args.pixel), int((args.die[1] - y) / args.pixel)
            if not (0 <= column < width and 0 <= line < height):
                sys.exit("drop_map: point (%.3f, %.3f) lies outside the die" % (x, y))
            if worst[line][column] is None or drop > worst[line][column]:
                worst[line][column] = drop
            if "_macro" in row[0] and (row[0] not in macros or drop > macros[row[0]][2]):
                macros[row[0]] = (x, y, drop)
            if drop > peak[0]:
                peak = (drop, (x, y, row[0]))
            count += 1
    if not count:
        sys.exit("drop_map: no points in %s" % args.voltages)

    rows = []
    for line in worst:
        row = []
        for drop in line:
            row.extend((235, 235, 235) if drop is None else colour(100.0 * drop / args.supply / SCALE_PCT))
        rows.append(row)
    # A macro reports a single node: draw it as a square, so that it shows.
    for name, (x, y, drop) in macros.items():
        column, line = int(x / args.pixel), int((args.die[1] - y) / args.pixel)
        for l in range(max(line - 3, 0), min(line + 4, height)):
            for c in range(max(column - 3, 0), min(column + 4, width)):
                rows[l][3 * c:3 * c + 3] = colour(100.0 * drop / args.supply / SCALE_PCT)
    x, y, name = peak[1]
    column, line = int(x / args.pixel), int((args.die[1] - y) / args.pixel)
    for offset in range(-6, 7):
        for c, l in ((column + offset, line), (column, line + offset)):
            if 0 <= c < width and 0 <= l < height:
                rows[l][3 * c:3 * c + 3] = [255, 255, 255]
    zoom = 3
    rows = [sum(([row[3 * c], row[3 * c + 1], row[3 * c + 2]] * zoom for c in range(width)), [])
            for row in rows for _ in range(zoom)]
    write_png(args.png, width * zoom, height * zoom, rows)
    print("%s: worst %.2f mV (%.3f%%) at %s (%.3f, %.3f), %d points, scale 0 to %.1f%%"
          % (args.net, 1000 * peak[0], 100 * peak[0] / args.supply, name, x, y, count, SCALE_PCT))


if __name__ == "__main__":
    main()
