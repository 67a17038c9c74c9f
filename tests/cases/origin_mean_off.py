#!/usr/bin/env python3
import sys
from pathlib import Path

path, clock, shift = Path(sys.argv[1]), sys.argv[2], float(sys.argv[3])
lines = path.read_text().splitlines()
changed = 0
for index, line in enumerate(lines):
    fields = line.split("\t")
    if fields[0] == clock:
        fields[1] = f"{float(fields[1]) + shift:.3f}"
        lines[index] = "\t".join(fields)
        changed += 1
if changed != 1:
    sys.exit(f"{path} holds {changed} rows of {clock}")
path.write_text("\n".join(lines) + "\n")
