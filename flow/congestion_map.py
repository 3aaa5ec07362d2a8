"""Congestion map picture and figures from a dumped routing heat map"""

import argparse
import csv
import math
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--csv", required=True)
parser.add_argument("--picture", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--bin", type=float, default=1.71, help="side of a picture's square, um")
args = parser.parse_args()

# Read the gcells' usage in percent of their tracks
tiles = []
with open(args.csv) as source:
    for row in csv.DictReader(source):
        try:
            tiles.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), float(row["value (%)"])))
        except (KeyError, ValueError) as error:
            sys.exit(f"{args.csv}: unread row {row}: {error}\nFAIL")
if not tiles:
    sys.exit(f"{args.csv}: no gcell\nFAIL")

# Take the worst gcell in each square of the picture
width = max(tile[2] for tile in tiles)
height = max(tile[3] for tile in tiles)
columns = math.ceil(width / args.bin)
rows = math.ceil(height / args.bin)
worst = [[0.0] * columns for _ in range(rows)]
for x0, y0, x1, y1, value in tiles:
    column = min(columns - 1, int((x0 + x1) / 2 / args.bin))
    row = min(rows - 1, int((y0 + y1) / 2 / args.bin))
    worst[row][column] = max(worst[row][column], value)


# Blue at no use, through green and yellow, to red at 100% and above
def colour(value):
    share = max(0.0, min(1.0, value / 100.0))
    stops = [(0.0, (20, 40, 160)), (0.5, (40, 180, 80)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            fraction = (share - low) / (high - low)
            return tuple(round(a + (b - a) * fraction) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


# Write the picture, north up, four pixels a square
scale = 4
lines = []
for row in reversed(range(rows)):
    pixels = " ".join(" ".join(str(part) for part in colour(worst[row][column])) * 1 for column in range(columns)
                      for _ in range(scale))
    lines.extend([pixels] * scale)
ppm = f"P3\n{columns * scale} {rows * scale}\n255\n" + "\n".join(lines) + "\n"
subprocess.run(["convert", "ppm:-", args.picture], input=ppm.encode(), check=True)

# Count the gcells by usage
values = [tile[4] for tile in tiles]
bands = [(100.0, "at or over 100%"), (90.0, "at or over 90%"), (80.0, "at or over 80%")]
with open(args.report, "w") as report:
    for line in [f"{len(values)} gcells over {width:.1f} x {height:.1f} um, usage {min(values):.1f}% to {max(values):.1f}%, "
                 f"mean {sum(values) / len(values):.1f}%"] + \
                [f"{sum(value >= limit for value in values)} gcells {label}" for limit, label in bands]:
        print(line)
        report.write(line + "\n")
print(f"Wrote {args.picture} and {args.report}")
