#!/usr/bin/env python3
# usage: scripts/power_sources.py SOURCES_TSV CONFIG
# Rewrites the [power] feed points at the end of a sign-off configuration from the power grid stage's list of
# points under the bumps (net, layer, x, y).
import csv
import sys

MARK = "# supply feed points under the bumps, written by scripts/power_sources.py from the power grid stage\n"

sources_path, config_path = sys.argv[1:3]
with open(sources_path) as stream:
    rows = list(csv.DictReader(stream, delimiter="\t"))
points = {}
for row in rows:
    points.setdefault(row["net"], []).append((row["layer"], float(row["x"]), float(row["y"])))
if sorted(points) != ["VDD", "VSS"] or min(len(p) for p in points.values()) == 0:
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
print(f"{config_path}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points")
