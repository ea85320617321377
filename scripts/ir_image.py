#!/usr/bin/env python3
# IR drop map of one level

import argparse
import os
import struct
import sys
import zlib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_current_density as layout
import ir_report

try:
    import numpy
except ImportError:
    sys.exit("FAIL: ir_image needs numpy in this python")

RAMP = [(0.0, (20, 30, 110)), (0.25, (30, 120, 200)), (0.5, (60, 190, 110)), (0.75, (240, 210, 40)),
        (1.0, (210, 40, 30))]
EMPTY = (225, 225, 225)
OUTLINE = (255, 255, 255)
PAD_FILL = (255, 255, 255)
PAD_EDGE = (0, 0, 0)
INK = (0, 0, 0)
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
}


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return RAMP[-1][1]


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def text(image, x, y, words, scale=2):
    for character in words:
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = INK
        x += 6 * scale


def rectangle(image, box, fill=None, edge=None):
    x0, y0, x1, y1 = (int(round(value)) for value in box)
    height, width, _ = image.shape
    x0, x1 = max(x0, 0), min(x1, width - 1)
    y0, y1 = max(y0, 0), min(y1, height - 1)
    if fill is not None:
        image[y0:y1 + 1, x0:x1 + 1] = fill
    if edge is not None:
        image[y0, x0:x1 + 1] = edge
        image[y1, x0:x1 + 1] = edge
        image[y0:y1 + 1, x0] = edge
        image[y0:y1 + 1, x1] = edge


def main():
    parser = argparse.ArgumentParser(description="IR drop map of one level from its sign-off voltage files")
    parser.add_argument("run", help="a sign-off run folder, holding ir/, layout/ and report.json")
    parser.add_argument("image", help="PNG file to write")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of pads and blocks in the layout")
    parser.add_argument("--block", help="hardened block whose instances are outlined")
    parser.add_argument("--bins", type=int, default=140, help="bins along the longer side of the die")
    parser.add_argument("--zoom", type=int, default=2, help="pixels per bin")
    args = parser.parse_args()

    try:
        name, _, _, _ = ir_report.read_run(args.run)
        level = ir_report.read_layout(args.run, args.macro_lef)
        supply = ir_report.read_solver_log(os.path.join(args.run, "ir", "VDD.log"), "VDD")[0]["Supply voltage"]
        points = {net: ir_report.read_voltages(os.path.join(args.run, "ir", f"{net}.voltage.csv"), net, supply)
                  for net in ir_report.NETS}
        blocks = []
        if args.block:
            if args.block not in level["macros"]:
                raise ir_report.ReportError(f"no --macro-lef gives {args.block}")
            blocks = ir_report.block_instances(level, args.block, level["macros"][args.block]["size"])
            if not blocks:
                raise ir_report.ReportError(f"{level['def']} places no {args.block}")
    except (ir_report.ReportError, layout.CheckError) as error:
        print(f"FAIL: {error}")
        return 1
    print(f"ir_image: {name}, {sum(len(entries) for entries in points.values())} terminals", flush=True)

    # Bin the worst drop of each area
    die = level["die"]
    span = max(die[2] - die[0], die[3] - die[1])
    bin_um = span / args.bins
    columns = int((die[2] - die[0]) / bin_um + 0.999)
    rows = int((die[3] - die[1]) / bin_um + 0.999)
    maps = {}
    for net, entries in points.items():
        drops = numpy.full((rows, columns), -1.0)
        for _, _, x, y, drop in entries:
            column = min(max(int((x - die[0]) / bin_um), 0), columns - 1)
            row = min(max(int((die[3] - y) / bin_um), 0), rows - 1)
            drops[row, column] = max(drops[row, column], drop)
        maps[net] = drops
    top_mv = max(float(drops.max()) for drops in maps.values()) * 1000.0
    if top_mv <= 0:
        print(f"FAIL: {args.run} shows no drop at all")
        return 1

    # Draw both rails side by side, with a colour bar under them
    zoom = args.zoom
    gap, margin, label, bar = 12, 8, 20, 14
    panel_width, panel_height = columns * zoom, rows * zoom
    width = 2 * panel_width + gap + 2 * margin
    height = label + panel_height + margin + bar + label + margin
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    to_pixel = lambda x, y, left: (left + (x - die[0]) / bin_um * zoom, label + (die[3] - y) / bin_um * zoom)
    for index, net in enumerate(ir_report.NETS):
        left = margin + index * (panel_width + gap)
        text(image, left, 3, net)
        drops = maps[net]
        for row in range(rows):
            for column in range(columns):
                value = drops[row, column]
                shade = EMPTY if value < 0 else colour(value * 1000.0 / top_mv)
                y0, x0 = label + row * zoom, left + column * zoom
                image[y0:y0 + zoom, x0:x0 + zoom] = shade
        for _, rect, _, _ in blocks:
            x0, y1 = to_pixel(rect[0], rect[1], left)
            x1, y0 = to_pixel(rect[2], rect[3], left)
            rectangle(image, (x0, y0, x1, y1), edge=OUTLINE)
        for feed in level["feeds"][net]:
            rect = feed["rect"]
            x0, y1 = to_pixel(rect[0], rect[1], left)
            x1, y0 = to_pixel(rect[2], rect[3], left)
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            size = max(3.0, (x1 - x0) / 2, (y1 - y0) / 2)
            if feed["name"] != "pin":
                rectangle(image, (centre[0] - size, centre[1] - size, centre[0] + size, centre[1] + size),
                          fill=PAD_FILL, edge=PAD_EDGE)
        worst = max(points[net], key=lambda point: point[4])
        x, y = to_pixel(worst[2], worst[3], left)
        rectangle(image, (x - 3, y - 3, x + 3, y + 3), edge=INK)

    # Label the colour bar in mV
    top = label + panel_height + margin
    for column in range(width - 2 * margin):
        image[top:top + bar, margin + column] = colour(column / (width - 2 * margin - 1))
    text(image, margin, top + bar + 4, "0")
    words = f"{top_mv:.2f} mV"
    text(image, width - margin - len(words) * 12, top + bar + 4, words)

    write_png(args.image, image)
    for net in ir_report.NETS:
        worst = max(points[net], key=lambda point: point[4])
        print(f"ir_image: {net} worst {worst[4] * 1000:.3f} mV at ({worst[2]:.1f}, {worst[3]:.1f})")
    print(f"ir_image: wrote {args.image}, {width} x {height} pixels, {bin_um:.1f} um bins, scale 0 to {top_mv:.2f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
