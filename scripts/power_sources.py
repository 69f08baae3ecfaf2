#!/usr/bin/env python3
"""Write the top's bump points into the [power] sources of its sign-off configuration."""
import re
import sys

report_path, config_path = sys.argv[1], sys.argv[2]
check_only = len(sys.argv) > 3 and sys.argv[3] == "--check"

points = {"VDD": [], "VSS": []}
with open(report_path) as report:
    for line in report:
        fields = line.split()
        if len(fields) != 4 or fields[0] not in points:
            sys.exit(f"unreadable line in {report_path}: {line.rstrip()}")
        net, x, _, ys = fields
        for y in ys.split(","):
            points[net].append((float(x), float(y)))
for net, net_points in points.items():
    if not net_points:
        sys.exit(f"no bump of {net} in {report_path}")

lines = []
for net in ("VDD", "VSS"):
    lines.append(f"sources.{net} = [")
    entries = [f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net]]
    for start in range(0, len(entries), 4):
        lines.append("  " + ", ".join(entries[start:start + 4]) + ",")
    lines.append("]")
block = "\n".join(lines) + "\n"

with open(config_path) as config:
    text = config.read()
pattern = re.compile(r"sources\.VDD = \[\n.*?\]\nsources\.VSS = \[\n.*?\]\n", re.S)
if len(pattern.findall(text)) != 1:
    sys.exit(f"{config_path} has no single pair of sources.VDD and sources.VSS lists")
updated = pattern.sub(lambda match: block, text)

if check_only:
    if updated != text:
        sys.exit(f"the sources in {config_path} differ from the bumps in {report_path}")
    print(f"sources in {config_path} match {report_path}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points")
else:
    with open(config_path, "w") as config:
        config.write(updated)
    print(f"wrote {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points into {config_path}")
