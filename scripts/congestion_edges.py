#!/usr/bin/env python3
"""Gcell edges over the global router's reserve, and over the full capacity, from its report.

The report gives each edge's capacity after the layer adjustment, rounded down. An edge counts
as over capacity only where its usage exceeds the largest full capacity that rounds down to the
reported one, so the count of edges over capacity is a lower bound.
"""
import argparse
import math
import collections
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("report")
parser.add_argument("--adjustment", type=float, default=0.25)
parser.add_argument("--cell", type=float, default=10.0, help="size of the squares that edges are grouped by, um")
args = parser.parse_args()

try:
    text = open(args.report).read()
except OSError as error:
    sys.exit(f"congestion_edges: FAIL: {error}")
entries = text.split("violation type:")[1:]
edges = []
for entry in entries:
    kind = entry.split("\n", 1)[0].strip()
    comment = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", entry)
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
    if not comment or not box:
        sys.exit(f"congestion_edges: FAIL: unparsed entry: {entry.strip()[:80]}")
    capacity, usage, over = map(int, comment.groups())
    x0, y0, x1, y1 = map(float, box.groups())
    full = math.ceil((capacity + 1) / (1.0 - args.adjustment)) - 1
    edges.append((kind, capacity, usage, over, usage > full + 1e-9, (x0 + x1) / 2, (y0 + y1) / 2))
if text.strip() and not edges:
    sys.exit("congestion_edges: FAIL: the report holds text but no edge")

over_capacity = sum(1 for edge in edges if edge[4])
print(f"{len(edges)} gcell edges over the reserve, {over_capacity} over capacity, "
      f"largest excess {max((edge[3] for edge in edges), default=0)} tracks")
by_kind = collections.Counter(edge[0] for edge in edges)
for kind, count in by_kind.most_common():
    print(f"  {kind}: {count}")
squares = collections.Counter((int(edge[5] // args.cell), int(edge[6] // args.cell)) for edge in edges)
for (column, row), count in squares.most_common(12):
    print(f"  x {column * args.cell:.0f}-{(column + 1) * args.cell:.0f} um, y {row * args.cell:.0f}-{(row + 1) * args.cell:.0f} um: {count}")
