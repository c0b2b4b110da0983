#!/usr/bin/env python3
"""Draw a global route congestion report as a grey map: overflow per bin, darker where higher."""
import argparse
import collections
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report")
parser.add_argument("png")
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--box", nargs=4, type=float, action="append", default=[], metavar=("X0", "Y0", "X1", "Y1"),
                    help="outline to draw, in microns")
parser.add_argument("--bin", type=float, default=2.0, help="bin size in microns")
parser.add_argument("--scale", type=int, default=2, help="pixels per bin")
parser.add_argument("--full", type=float, help="overflow drawn darkest, so that maps compare; default half the peak")
args = parser.parse_args()

entry = re.compile(r"violation type: \w+ congestion.*?overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)", re.S)
overflow = collections.Counter()
with open(args.report) as report:
    for match in entry.finditer(report.read()):
        x, y = float(match.group(2)), float(match.group(3))
        overflow[int(x // args.bin), int(y // args.bin)] += int(match.group(1))
if not overflow:
    sys.exit(f"{args.report}: no congestion entries")

columns = int(args.die[0] // args.bin) + 1
rows = int(args.die[1] // args.bin) + 1
peak = max(overflow.values())
pixels = [[255] * (columns * args.scale) for _ in range(rows * args.scale)]
for (column, row), value in overflow.items():
    shade = 255 - int(225 * min(1.0, value / (args.full or 0.5 * peak)))
    for dy in range(args.scale):
        for dx in range(args.scale):
            pixels[(rows - 1 - row) * args.scale + dy][column * args.scale + dx] = shade

# outlines in mid grey
for x0, y0, x1, y1 in args.box:
    left, right = int(x0 / args.bin * args.scale), int(x1 / args.bin * args.scale)
    top, bottom = int((args.die[1] - y1) / args.bin * args.scale), int((args.die[1] - y0) / args.bin * args.scale)
    for x in range(left, min(right + 1, columns * args.scale)):
        for y in (top, min(bottom, rows * args.scale - 1)):
            pixels[y][x] = min(pixels[y][x], 128)
    for y in range(top, min(bottom + 1, rows * args.scale)):
        for x in (left, min(right, columns * args.scale - 1)):
            pixels[y][x] = min(pixels[y][x], 128)

with tempfile.NamedTemporaryFile(suffix=".pgm") as image:
    image.write(f"P5\n{columns * args.scale} {rows * args.scale}\n255\n".encode())
    image.write(bytes(value for line in pixels for value in line))
    image.flush()
    subprocess.run(["convert", image.name, args.png], check=True)
print(f"{args.png}: {sum(overflow.values())} overflow in {len(overflow)} bins, peak {peak}")
