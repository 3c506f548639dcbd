#!/usr/bin/env python3
"""Overflow left by the last global route of a flow log; exits 1 if any.

laypnr reports tracks over its adjusted capacity (GRT-9010), which keeps a
share of each layer in hand, and says whether free tracks remain; where they
do not, or where detailed routing cannot follow (GRT-9012), that is overflow.
"""

import re
import sys

lines = open(sys.argv[1], errors="replace").read().splitlines()
starts = [index for index, line in enumerate(lines) if line.startswith("global_route")]
if not starts:
    print("global route: no global_route command in the log")
    sys.exit(1)
block = lines[starts[-1]:]
for index, line in enumerate(block[1:], 1):
    if line.startswith("Took ") or line.startswith("global_route"):
        block = block[:index]
        break

tracks = 0
edges = 0
short = False
crowded = ""
for line in block:
    found = re.search(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", line)
    if found:
        edges, tracks = int(found.group(1)), int(found.group(2))
        short = "all have free tracks" not in line
    if "GRT-9012" in line:
        crowded = line.split("] ", 1)[-1]
print(f"over the adjusted capacity: {tracks} tracks on {edges} gcell edges"
      + (", some without free tracks" if short else ""))
if crowded:
    print(f"crowded: {crowded}")
overflow = short or bool(crowded)
print(f"overflow: {'yes' if overflow else 'none'}")
sys.exit(1 if overflow else 0)
