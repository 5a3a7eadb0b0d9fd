#!/usr/bin/env python3
# usage: scripts/power_sources.py SOURCES_TSV STRAPS_TSV CONFIG
# Rewrites the [power] feed points at the end of a sign-off configuration from the power grid stage's list of
# points under the bumps (net, layer, x, y) and its M9 straps (net, layer, x0, y0, x1, y1).
import csv
import sys

MARK = "# supply feed points under the bumps, written by scripts/power_sources.py from the power grid stage\n"

sources_path, straps_path, config_path = sys.argv[1:4]
with open(sources_path) as stream:
    rows = list(csv.DictReader(stream, delimiter="\t"))
with open(straps_path) as stream:
    straps = [
        (row["net"], row["layer"], *(float(row[key]) for key in ("x0", "y0", "x1", "y1")))
        for row in csv.DictReader(stream, delimiter="\t")
    ]

# A bump's points lie on the edge of its strap, where a point is on no wire, and its end rows reach past the
# straps' ends. Each point moves to the centre line of the strap that it touches, and a point beyond the
# strap's length is dropped.
points = {}
dropped = 0
for row in rows:
    net, layer, x, y = row["net"], row["layer"], float(row["x"]), float(row["y"])
    touching = [s for s in straps if s[0] == net and s[1] == layer and s[2] <= x <= s[4]]
    if len(touching) != 1:
        sys.exit(f"{sources_path}: the point {net} {layer} ({x}, {y}) touches {len(touching)} straps, not one")
    _, _, x0, y0, x1, y1 = touching[0]
    if not y0 < y < y1:
        dropped += 1
        continue
    points.setdefault(net, []).append((layer, (x0 + x1) / 2, y))
if sorted(points) != ["VDD", "VSS"]:
    sys.exit(f"{sources_path}: expected feed points of VDD and VSS, found {sorted(points)}")

with open(config_path) as stream:
    text = stream.read()
if MARK in text:
    text = text[: text.index(MARK)]
lines = [MARK, "[power]\n"]
for net in ("VDD", "VSS"):
    lines.append(f"sources.{net} = [\n")
    lines.extend(f'  ["{layer}", {x:.3f}, {y:.3f}],\n' for layer, x, y in points[net])
    lines.append("]\n")
with open(config_path, "w") as stream:
    stream.write(text.rstrip("\n") + "\n\n" + "".join(lines))
print(f"{config_path}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points, {dropped} beyond the straps")
