#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py : static drop map of one supply net
# ----------------------------------------------------------------------------
# Reads the voltage of every pin from the sign-off command's NET.voltage.csv
# and draws the worst drop in each tile as a PNG, from white (no drop) through
# yellow to red (the scale's top), with the net and run in a title line and a
# colour bar in mV on which the scale's top is marked as the block's share. It
# also prints the worst drop of each band of rows, and fails on a file that it
# cannot read whole.

import argparse
import csv
import os
import struct
import sys
import zlib

# 5 x 7 glyphs, one hex byte per row from the top, high bit on the left
GLYPHS = {
    "A": "0e11111f111111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a", "X": "11110a040a1111",
    "Y": "11110a04040404", "Z": "1f01020408101f", "a": "00000e010f110f", "b": "1010161911111e",
    "c": "00000e1010110e", "d": "01010d1311110f", "e": "00000e111f100e", "f": "0609081c080808",
    "g": "000f11110f010e", "h": "10101619111111", "i": "04000c0404040e", "j": "0200060202120c",
    "k": "10101214181412", "l": "0c04040404040e", "m": "00001a15151111", "n": "00001619111111",
    "o": "00000e1111110e", "p": "00001e11111e10", "q": "00000f11110f01", "r": "00001619101010",
    "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d", "v": "00001111110a04",
    "w": "0000111115150a", "x": "0000110a040a11", "y": "000011110f010e", "z": "00001f0204081f",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", ".": "00000000000c0c", ",": "000000000c0408",
    ":": "000c0c000c0c00", "(": "02040808080402", ")": "08040202020408", "%": "18190204081303",
    "-": "0000001f000000", "_": "0000000000001f", "/": "00010204081000", "=": "00001f001f0000",
    "+": "0004041f040400", "[": "0e08080808080e", "]": "0e02020202020e", " ": "00000000000000",
}

# Drawing sizes in pixels
TEXT_SCALE = 2
CHARACTER_WIDTH = 6 * TEXT_SCALE
TEXT_HEIGHT = 7 * TEXT_SCALE
MARGIN = 12
BAR_WIDTH = 24
BAR_LABEL_CHARACTERS = 18
BAR_MIN_HEIGHT = 240

BLACK = (0, 0, 0)
WHITE = (255, 255, 255)
NO_PIN = (64, 64, 64)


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


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(bytes(WHITE) * width) for _ in range(height)]

    def fill(self, left, top, width, height, rgb):
        right, bottom = min(left + width, self.width), min(top + height, self.height)
        left, top = max(left, 0), max(top, 0)
        if right <= left:
            return
        span = bytes(rgb) * (right - left)
        for y in range(top, bottom):
            self.rows[y][3 * left:3 * right] = span

    def text(self, left, top, string, rgb=BLACK):
        for index, character in enumerate(string):
            bits = bytes.fromhex(GLYPHS[character])
            for row, value in enumerate(bits):
                for column in range(5):
                    if value & (0x10 >> column):
                        self.fill(left + (6 * index + column) * TEXT_SCALE, top + row * TEXT_SCALE,
                                  TEXT_SCALE, TEXT_SCALE, rgb)

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            block = kind + data
            return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

        with open(path, "wb") as output:
            output.write(b"\x89PNG\r\n\x1a\n")
            output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            output.write(chunk(b"IEND", b""))


def text_width(string):
    return len(string) * CHARACTER_WIDTH - TEXT_SCALE


def tick_step(top_mv):
    for step in (0.5, 1, 2, 2.5, 5, 10, 20, 25, 50, 100):
        if top_mv / step <= 8:
            return step
    return top_mv / 8


def draw_colour_bar(canvas, left, top, height, scale_mv, share_label):
    # The bar runs a fifth past the share, so that the share is a line on it
    # and the colour above it shows that every larger drop is drawn red.
    top_mv = 1.2 * scale_mv
    canvas.text(left, top - TEXT_HEIGHT - 10, "drop, mV")
    for offset in range(height):
        drop_mv = top_mv * (1 - offset / (height - 1))
        canvas.fill(left, top + offset, BAR_WIDTH, 1, colour(drop_mv / scale_mv))
    canvas.fill(left - 1, top - 1, BAR_WIDTH + 2, 1, BLACK)
    canvas.fill(left - 1, top + height, BAR_WIDTH + 2, 1, BLACK)
    canvas.fill(left - 1, top, 1, height, BLACK)
    canvas.fill(left + BAR_WIDTH, top, 1, height, BLACK)

    def height_of(drop_mv):
        return top + round((1 - drop_mv / top_mv) * (height - 1))

    # Share line and its label
    share_y = height_of(scale_mv)
    canvas.fill(left - 6, share_y - 1, BAR_WIDTH + 12, 3, BLACK)
    label_left = left + BAR_WIDTH + 12
    canvas.text(label_left, share_y - TEXT_HEIGHT // 2, f"{scale_mv:g} share")
    if share_label:
        canvas.text(label_left, share_y + TEXT_HEIGHT, share_label)

    # Ticks, leaving out those whose label would touch the share's
    step = tick_step(top_mv)
    count = int(top_mv / step + 1e-9)
    for index in range(count + 1):
        drop_mv = index * step
        y = height_of(drop_mv)
        if abs(y - share_y) < TEXT_HEIGHT + 4 or (share_label and 0 < y - share_y < 2 * TEXT_HEIGHT + 8):
            continue
        canvas.fill(left + BAR_WIDTH, y, 6, 1, BLACK)
        canvas.text(label_left, y - TEXT_HEIGHT // 2, f"{drop_mv:g}")

    # Tiles without a pin
    swatch_top = top + height + 14
    canvas.fill(left, swatch_top, TEXT_HEIGHT, TEXT_HEIGHT, NO_PIN)
    canvas.text(left + TEXT_HEIGHT + 8, swatch_top, "no pin")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of the sign-off run")
    parser.add_argument("--supply", type=float, required=True, help="supply of the net in V; 0 for ground")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage")
    parser.add_argument("--scale-mv", type=float, default=20.0, help="drop drawn in red, marked as the share")
    parser.add_argument("--run", required=True, help="name of the sign-off run, shown in the title")
    parser.add_argument("--net", help="net name in the title; by default from the file name")
    parser.add_argument("--nominal-v", type=float,
                        help="supply that the share is a percentage of; by default --supply")
    parser.add_argument("--tile-um", type=float, default=1.08)
    parser.add_argument("--pixels", type=int, default=4, help="pixels per tile")
    parser.add_argument("--bands", type=int, default=8, help="bands of rows in the printed table")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if args.scale_mv <= 0 or args.tile_um <= 0 or args.pixels < 1:
        fail("--scale-mv, --tile-um and --pixels must be positive")
    net = args.net or os.path.basename(args.voltage).split(".")[0]
    for label, value in (("run", args.run), ("net", net)):
        unknown = sorted(set(value) - set(GLYPHS))
        if not value or unknown:
            fail(f"{label} name '{value}' is empty or has characters the title cannot draw: {''.join(unknown)}")
    nominal = args.nominal_v if args.nominal_v is not None else args.supply
    share_label = f"({100 * args.scale_mv / 1000 / nominal:.1f} % of {nominal:g} V)" if nominal > 0 else ""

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

    # Worst drop by band of rows, before anything is drawn
    band_lines = []
    band_height = height_um / args.bands
    for band in reversed(range(args.bands)):
        low, high = band * band_height, (band + 1) * band_height
        inside = [drop for _, y, drop in drops if low <= y < high or (band == args.bands - 1 and y == high)]
        if not inside:
            fail(f"no pin between y = {low:.1f} and {high:.1f} um")
        mean = sum(inside) / len(inside)
        band_lines.append(f"{low:6.1f} to {high:6.1f}   {max(inside) * 1000:9.2f} {mean * 1000:8.2f}")

    # Layout of the picture
    peak = max(drops, key=lambda pin: pin[2])
    title = (f"{net} static drop, run {args.run}: worst {peak[2] * 1000:.2f} mV "
             f"at ({peak[0]:.1f}, {peak[1]:.1f}) um")
    map_width, map_height = columns * args.pixels, rows * args.pixels
    map_top = MARGIN + TEXT_HEIGHT + MARGIN
    body_height = max(map_height, BAR_MIN_HEIGHT)
    bar_left = MARGIN + map_width + 2 * MARGIN
    bar_top = map_top + TEXT_HEIGHT + 10
    bar_height = body_height - (bar_top - map_top) - TEXT_HEIGHT - 14
    width = max(bar_left + BAR_WIDTH + 12 + BAR_LABEL_CHARACTERS * CHARACTER_WIDTH, text_width(title) + 2 * MARGIN)
    canvas = Canvas(width, map_top + body_height + MARGIN)
    canvas.text(MARGIN, MARGIN, title)

    # Map, north up
    for row in range(rows):
        top = map_top + (rows - 1 - row) * args.pixels
        for column in range(columns):
            drop = worst[row][column]
            pixel = NO_PIN if drop is None else colour(drop * 1000 / args.scale_mv)
            canvas.fill(MARGIN + column * args.pixels, top, args.pixels, args.pixels, pixel)

    draw_colour_bar(canvas, bar_left, bar_top, bar_height, args.scale_mv, share_label)
    canvas.write_png(args.output)

    print(f"worst drop {peak[2] * 1000:.2f} mV at ({peak[0]:.2f}, {peak[1]:.2f}) um, {len(drops)} pins")
    print(f"{'band (y in um)':<18} {'worst mV':>9} {'mean mV':>8}")
    for line in band_lines:
        print(line)
    print(f"map in {args.output}: {columns} x {rows} tiles of {args.tile_um} um, red at {args.scale_mv} mV, "
          f"colour bar to {1.2 * args.scale_mv:g} mV with the share marked, run {args.run}")


if __name__ == "__main__":
    main()
