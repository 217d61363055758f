#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py : static drop map of one supply net
# ----------------------------------------------------------------------------
# Reads the voltage of every pin from the sign-off command's NET.voltage.csv
# and draws the worst drop in each tile as a PNG, from white (no drop) through
# yellow to red (the scale's top). It also prints the worst drop of each band
# of rows, and fails on a file that it cannot read whole.

import argparse
import csv
import struct
import sys
import zlib


def fail(message):
    sys.exit(f"FAIL ir_map: {message}")


def read_drops(path, supply):
    drops = []
    try:
        with open(path, newline="") as source:
            reader = csv.reader(source)
            header = next(reader, None)
            if header is None or [name.strip() for name in header[-3:]] != ["X location", "Y location", "Voltage"]:
                fail(f"{path} has no header of pins with X, Y and Voltage")
            for number, row in enumerate(reader, start=2):
                try:
                    x, y, volts = float(row[-3]), float(row[-2]), float(row[-1])
                except (ValueError, IndexError):
                    fail(f"{path} line {number} cannot be read: {row}")
                drops.append((x, y, supply - volts))
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if not drops:
        fail(f"{path} holds no pin")
    return drops


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    if fraction < 0.5:
        step = fraction / 0.5
        return (255, 255, int(255 * (1 - step)))
    step = (fraction - 0.5) / 0.5
    return (255, int(255 * (1 - step)), 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of the sign-off run")
    parser.add_argument("--supply", type=float, required=True, help="supply of the net in V; 0 for ground")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage")
    parser.add_argument("--scale-mv", type=float, default=20.0, help="drop drawn in red")
    parser.add_argument("--tile-um", type=float, default=1.08)
    parser.add_argument("--pixels", type=int, default=4, help="pixels per tile")
    parser.add_argument("--bands", type=int, default=8, help="bands of rows in the printed table")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    drops = read_drops(args.voltage, args.supply)
    if args.ground:
        drops = [(x, y, -drop) for x, y, drop in drops]
    width_um = max(x for x, _, _ in drops)
    height_um = max(y for _, y, _ in drops)
    columns = int(width_um / args.tile_um) + 1
    rows = int(height_um / args.tile_um) + 1

    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in drops:
        column, row = int(x / args.tile_um), int(y / args.tile_um)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            drop = worst[row][column]
            pixel = (64, 64, 64) if drop is None else colour(drop * 1000 / args.scale_mv)
            line.extend([pixel] * args.pixels)
        pixels.extend([line] * args.pixels)
    write_png(args.output, pixels, columns * args.pixels, rows * args.pixels)

    peak = max(drops, key=lambda pin: pin[2])
    print(f"worst drop {peak[2] * 1000:.2f} mV at ({peak[0]:.2f}, {peak[1]:.2f}) um, {len(drops)} pins")
    print(f"{'band (y in um)':<18} {'worst mV':>9} {'mean mV':>8}")
    band_height = height_um / args.bands
    for band in reversed(range(args.bands)):
        low, high = band * band_height, (band + 1) * band_height
        inside = [drop for _, y, drop in drops if low <= y < high or (band == args.bands - 1 and y == high)]
        if not inside:
            fail(f"no pin between y = {low:.1f} and {high:.1f} um")
        print(f"{low:6.1f} to {high:6.1f}   {max(inside) * 1000:9.2f} {sum(inside) / len(inside) * 1000:8.2f}")
    print(f"map in {args.output}: {columns} x {rows} tiles of {args.tile_um} um, red at {args.scale_mv} mV")


if __name__ == "__main__":
    main()
