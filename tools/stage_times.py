#!/usr/bin/env python3
"""Run time and peak memory of each flow stage, from the stage logs."""

import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1])
total = 0.0
print(f"{'stage':28} {'seconds':>8} {'peak MB':>8}")
for log in sorted(folder.glob("[0-9]_*.log")):
    text = log.read_text(errors="replace")
    found = re.search(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec.*?Peak memory: (\d+)KB", text)
    if not found:
        continue
    hours, minutes, seconds, memory = found.groups()
    elapsed = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
    total += elapsed
    print(f"{log.stem:28} {elapsed:8.1f} {int(memory) / 1024:8.0f}")
print(f"{'total':28} {total:8.1f}")
